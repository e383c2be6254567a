# Placed vue_bank and its flow settings against the floorplan and scan targets

# Inputs, those of the base variant unless BANK_PLACED_DB, BANK_FLOORPLAN_DB,
# BANK_CONFIG or BANK_PACKAGE name others
set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/vue_bank/results/asap7/vue_bank/base
set inputs [dict create \
  placed [expr {[info exists ::env(BANK_PLACED_DB)] ? $::env(BANK_PLACED_DB) : "$results/3_place.odb"}] \
  floorplan [expr {[info exists ::env(BANK_FLOORPLAN_DB)] ? $::env(BANK_FLOORPLAN_DB) : "$results/2_floorplan.odb"}] \
  config [expr {[info exists ::env(BANK_CONFIG)] ? $::env(BANK_CONFIG) : "$root/flow/vue_bank/config.mk"}] \
  package [expr {[info exists ::env(BANK_PACKAGE)] ? $::env(BANK_PACKAGE) : "$root/rtl/vue_pkg.sv"}]]

set target_utilization 52.0
set utilization_tolerance 2.0
set aspect_range {1.9 2.1}
set channel_range {11.5 13.0}
set chain_limit 450
set misses 0

proc item {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

# Each check runs on its own, and one that stops with an error is a miss.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not be checked: $message"
  }
}

proc setting {text name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\[:?\]?=\[ \t\]*(\\S.*?)\\s*$" $text -> value]} {
    error "no value for $name in the configuration"
  }
  return $value
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Inputs
dict for {name path} $inputs {
  item "input $name" [file readable $path] $path
}
if {$misses} {
  puts "check_bank_floorplan: $misses misses"
  exit 1
}
set config [read [open [dict get $inputs config]]]
set package [read [open [dict get $inputs package]]]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [dict get $inputs floorplan]
read_db [dict get $inputs placed]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set srams {}
set taps 0
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization
check "floorplan utilization" {
  set fp_block [[$floorplan_db getChip] getBlock]
  set fp_core [$fp_block getCoreArea]
  set fp_area 0.0
  foreach inst [$fp_block getInsts] {
    set master [$inst getMaster]
    set fp_area [expr {$fp_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set fp_core_area [expr {[microns [$fp_core dx]] * [microns [$fp_core dy]]}]
  set utilization [expr {100.0 * $fp_area / $fp_core_area}]
  item "floorplan utilization" \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core with SRAMs and taps, target %.0f%% within %.0f points" \
      $utilization $target_utilization $utilization_tolerance]
}
puts [format "INFO placed utilization: %.1f%% (%.0f of %.0f um2)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

# Outline
# The floorplan step derives the die from the synthesized area, on a grid of
# 0.432 by 2.16 um that keeps the SRAM corners on track.
check "outline" {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set on_grid [expr {[$die xMin] == 0 && [$die yMin] == 0
    && abs($width / 0.432 - round($width / 0.432)) < 0.001
    && abs($height / 2.16 - round($height / 2.16)) < 0.001}]
  item "outline" $on_grid [format "die %.3f by %.3f um from %.3f %.3f, the origin and a 0.432 by 2.16 um grid wanted" \
    $width $height [microns [$die xMin]] [microns [$die yMin]]]
}
check "aspect" {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  lassign $aspect_range low high
  item "aspect" [expr {$aspect >= $low && $aspect <= $high}] \
    [format "height %.2f of width, %s to %s allowed" $aspect $low $high]
}

# SRAM cluster
check "sram cluster" {
  if {[llength $srams] != 4} {
    error "[llength $srams] macros, four SRAMs expected"
  }
  set west_x [tcl::mathfunc::min {*}[lmap sram $srams {expr {[[$sram getBBox] xMin]}}]]
  set east_x [tcl::mathfunc::max {*}[lmap sram $srams {expr {[[$sram getBBox] xMax]}}]]
  set orientation_misses {}
  set west {}
  set east {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] + [$box xMax] < $west_x + $east_x} {
      lappend west $sram
      set wanted MY
    } else {
      lappend east $sram
      set wanted R0
    }
    if {[$sram getOrient] ne $wanted} {
      lappend orientation_misses "[$sram getName] [$sram getOrient], $wanted wanted"
    }
  }
  item "sram columns" [expr {[llength $west] == 2 && [llength $east] == 2}] \
    "[llength $west] SRAMs in the west column and [llength $east] in the east"
  item "sram orientation" [expr {[llength $orientation_misses] == 0}] \
    [expr {[llength $orientation_misses] ? [join $orientation_misses "; "] : "west column MY, east column R0"}]
  item "sram west edge" [expr {$west_x == [$core xMin]}] \
    [format "west column at %.3f um, core edge at %.3f um" [microns $west_x] [microns [$core xMin]]]

  set low [tcl::mathfunc::min {*}[lmap sram $srams {expr {[[$sram getBBox] yMin]}}]]
  set high [tcl::mathfunc::max {*}[lmap sram $srams {expr {[[$sram getBBox] yMax]}}]]
  set offset [microns [expr {($low + $high - [$core yMin] - [$core yMax]) / 2}]]
  item "sram centring" [expr {abs($offset) <= 1.08}] \
    [format "cluster centre %.2f um from the core centre, 1.08 allowed" $offset]

  set west_edge [tcl::mathfunc::max {*}[lmap sram $west {expr {[[$sram getBBox] xMax]}}]]
  set east_edge [tcl::mathfunc::min {*}[lmap sram $east {expr {[[$sram getBBox] xMin]}}]]
  set channel [microns [expr {$east_edge - $west_edge}]]
  lassign $channel_range low high
  item "sram channel" [expr {$channel >= $low && $channel <= $high}] \
    [format "%.3f um between the columns, %s to %s allowed" $channel $low $high]
}

# Keep-outs
check "sram halo" {
  set halo_x [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_X]]
  set halo_y [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_Y]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
          && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        incr intruders
      }
    }
  }
  item "sram halo" [expr {$intruders == 0}] \
    "$intruders cells within [microns $halo_x] by [microns $halo_y] um of an SRAM"
}

# Pins
check "pins" {
  set off_edge {}
  set groups {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$bterm getName]
    set on_edge 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == [$die xMax] && [[$box getTechLayer] getName] in {M4 M5}} {
          set on_edge 1
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {!$on_edge || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend off_edge $name
      continue
    }
    switch -glob -- $name {
      req_* {set group requests}
      drn_* {set group drain}
      scan_* {set group test}
      clk {set group clock}
      default {set group control}
    }
    dict lappend groups $group $y
  }
  item "pins on the east edge" [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? "[llength $off_edge] of $pins elsewhere: [lrange $off_edge 0 9]" : "$pins signal pins on M4 or M5"}]

  set spans {}
  dict for {group ys} $groups {
    if {$group ne "clock"} {
      lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $group]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set overlaps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] - previous_high previous_group
    lassign [lindex $spans $i] low - group
    if {$low <= $previous_high} {
      lappend overlaps "$previous_group and $group"
    }
  }
  item "pin groups" [expr {[llength $overlaps] == 0}] \
    [expr {[llength $overlaps] ? "interleaved: [join $overlaps {, }]" : "south to north: [join [lmap span $spans {lindex $span 2}] {, }]"}]
}

# Reserved M6 bands
check "m6 reservation" {
  set m6 [[ord::get_db_tech] findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set tracks [[$block findTrackGrid $m6] getGridY]
  set blocked 0
  foreach y $tracks {
    foreach band $bands {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        incr blocked
        break
      }
    }
  }
  set share [expr {100.0 * $blocked / [llength $tracks]}]
  item "m6 reservation" [expr {$share >= 100.0 / 3}] \
    [format "%d of %d M6 tracks in %d full-width bands, %.1f%%, a third wanted" \
      $blocked [llength $tracks] [llength $bands] $share]

  set crossings 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
            incr crossings
          }
        }
      }
    }
  }
  item "m6 bands clear" [expr {$crossings == 0}] "$crossings M6 supply shapes inside a band"
}

# Routing layers
check "routing layers" {
  set top [setting $config MAX_ROUTING_LAYER]
  item "max routing layer" [expr {$top eq "M6"}] "MAX_ROUTING_LAYER $top, M6 wanted"
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 6} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
          lappend above [$net getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  item "layers above M6" [expr {[llength $above] == 0}] \
    [expr {[llength $above] ? "used by [join $above {, }]" : "no pin or supply shape above M6"}]
}

# Scan
check "scan" {
  if {![regexp {localparam\s+int\s+BANK_SCAN_CHAINS\s*=\s*(\d+)\s*;} $package -> chains]} {
    error "no BANK_SCAN_CHAINS in the package"
  }
  set plain {}
  set open {}
  foreach flop $flops {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      lappend plain [$flop getName]
    } elseif {[[$flop findITerm SE] getNet] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
      lappend open [$flop getName]
    }
  }
  item "scan flops" [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? "[llength $plain] of [llength $flops] flops without scan: [lrange $plain 0 4]" : "all [llength $flops] flops are SDFH"}]
  item "scan pins connected" [expr {[llength $open] == 0}] \
    "[llength $open] scan flops with an open SE or SI"
  set per_chain [expr {double([llength $flops]) / $chains}]
  item "scan chain length" [expr {$per_chain <= $chain_limit}] \
    [format "%d flops on %d chains, %.0f a chain, %d allowed" [llength $flops] $chains $per_chain $chain_limit]
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]] || [string match {scan_out\[*} [$bterm getName]]} {
      incr scan_ports
    }
  }
  item "scan ports" [expr {$scan_ports == 2 * $chains}] \
    "$scan_ports scan_in and scan_out bits for $chains chains"
}

puts "check_bank_floorplan: $misses misses"
exit [expr {$misses > 0}]
