# Bump feed points of the top for the sign-off configuration (power.sources)
#
# openroad -no_init -exit scripts/top_power_sources.tcl, with TOP_ODB naming a
# database with the power grid, TOP_BUMP_PITCH and TOP_BUMP_PAD the flow's
# bump pitch and pad size in um, and TOP_SOURCES the TOML file to write.
#
# Each rail's bumps stand on a square grid, VDD from half a pitch and VSS from
# a whole pitch off the die's corner, and only pads that lie wholly on the die
# count. A pad feeds its net's M9 straps where they pass under it, and we give
# that footprint as points every 2 um along each strap's middle. The file is a
# [power] table, to be included by the top's sign-off configuration.

read_db $::env(TOP_ODB)
set sources [open $::env(TOP_SOURCES) w]
puts $sources "\[power\]"
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch $::env(TOP_BUMP_PITCH)
set half_pad [expr {$::env(TOP_BUMP_PAD) / 2.0}]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

foreach {net first} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set x $first} {$x + $half_pad <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $half_pad <= $die_height} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap west east south north
        set middle [expr {($west + $east) / 2}]
        if {$middle < $x - $half_pad || $middle > $x + $half_pad} {
          continue
        }
        for {set along [expr {$y - $half_pad + 1}]} {$along < $y + $half_pad} {set along [expr {$along + 2}]} {
          if {$along >= $south && $along <= $north} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $along]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        puts "Bump of $net at ($x, $y) has no M9 strap of its net under it."
        close $sources
        file delete $::env(TOP_SOURCES)
        exit 1
      }
      incr bumps
    }
  }
  puts $sources "# $net: $bumps bumps, [llength $points] points"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
