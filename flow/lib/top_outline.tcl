# Top outline from the bank's abstract: die and core boxes in um
#
# Run as 'tclsh top_outline.tcl LEF SPINE SOUTH NORTH CHANNEL die|core' from
# make, or source it and call top_outline. The die is two banks and the spine
# wide, and the two strips, four banks and three channels tall. Both sides are
# rounded up to the site grid (0.054 by 0.270 um). The core leaves four rows
# free along the south and north edges, where a rail on the die's edge would
# lose its vias.

proc bank_size {lef_file} {
  set lef [open $lef_file]
  set macro ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro eq "vue_bank" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      close $lef
      return [list $width $height]
    }
  }
  close $lef
  error "no SIZE of MACRO vue_bank in $lef_file"
}

proc round_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc top_outline {lef_file spine south north channel} {
  lassign [bank_size $lef_file] width height
  set die_width [round_up [expr {2 * $width + $spine}] 0.054]
  set die_height [round_up [expr {$south + 4 * $height + 3 * $channel + $north}] 0.270]
  set margin 1.08
  return [dict create die [list 0 0 $die_width $die_height] \
    core [list 0 $margin $die_width [format %.3f [expr {$die_height - $margin}]]]]
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  lassign $::argv lef_file spine south north channel box
  puts [dict get [top_outline $lef_file $spine $south $north $channel] $box]
}
