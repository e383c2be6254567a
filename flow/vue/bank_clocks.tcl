# Bank clock trunk
#
# Each bank's registers sit behind its own tree, so its clock pin must see the
# edge earlier than the top's registers by the bank's insertion delay. The
# clock enters the west edge between rows 1 and 2, and a trunk of buffers runs
# from the port along that channel to the middle of the spine, and from there
# north and south to a driver for each row of two banks. The bank constraint
# set (revision 2) asks that each bank's mean register arrival lie between
# 20 ps before and 45 ps after the mean arrival at its link registers, at SS
# and at FF. Rows get delay stages toward the middle of that window, taking
# both corners alike. Where a row is late even without stages, the whole
# register tree is delayed at its root instead.

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set row_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Window of the bank's mean arrival after its link registers' mean, in seconds
set window_early -20e-12
set window_late 45e-12
set window_middle [expr {($window_early + $window_late) / 2}]

# Mean register arrival inside the bank at each corner, from its views
set insertion {}
foreach corner {slow fast} {
  set file [file join [file dirname $::env(BANK_SLOW_LIB)] vue_bank_$corner.arrival]
  if {![file readable $file]} {
    utl::error FLW 952 "No bank clock arrival $file."
  }
  set stream [open $file]
  dict set insertion $corner [expr {[string trim [read $stream]] * 1e-12}]
  close $stream
}
utl::info FLW 981 [format "Bank mean register arrival %.0f ps slow, %.0f ps fast." \
  [expr {[dict get $insertion slow] * 1e12}] [expr {[dict get $insertion fast] * 1e12}]]

# One buffer between a net and some of its loads
proc insert_stage {driver_net loads master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $driver_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc pin_xy {pin} {
  set box [$pin getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rows of banks, south to north
set rows {}
foreach inst $::bank_clocks {
  lassign [pin_xy [$inst findITerm clk]] x y
  lappend rows [list $y $x $inst]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] != 8} {
  utl::error FLW 953 "Expected eight detached bank clock pins, found [llength $rows]."
}

# Trunk and row drivers
# A straight run gets a buffer at least every 100 um. Each row driver feeds
# the two clock pins of its row.
proc run_trunk {net from_x from_y to_x to_y name} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil($length / 100.0)))}]
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set x [expr {$from_x + ($to_x - $from_x) * $segment / $segments}]
    set y [expr {$from_y + ($to_y - $from_y) * $segment / $segments}]
    set net [insert_stage $net {} $master ${name}_$segment $x $y]
  }
  return $net
}

lassign [pin_xy [lindex [$port_net getBTerms] 0]] port_x port_y
set die [$block getDieArea]
set spine_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set middle_y $port_y
set middle_net [run_trunk $port_net $port_x $port_y $spine_x $middle_y bank_clock_root]
set row_nets {}
foreach side {south north} rows_on_side {{1 0} {2 3}} {
  set trunk_net $middle_net
  set trunk_y $middle_y
  foreach row $rows_on_side {
    set pair [lrange $rows [expr {2 * $row}] [expr {2 * $row + 1}]]
    set row_y [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set trunk_net [run_trunk $trunk_net $spine_x $trunk_y $spine_x $row_y bank_clock_${side}_$row]
    set trunk_y $row_y
    set row_net [insert_stage $trunk_net {} $row_master bank_clock_row_$row $spine_x [expr {$row_y + 1.0}]]
    foreach bank $pair {
      [[lindex $bank 2] findITerm clk] connect $row_net
    }
    lappend row_nets [list $row $pair $row_net $row_y]
  }
}
set row_nets [lsort -integer -index 0 $row_nets]

# Offsets
# A row's offset at a corner is its banks' mean register arrival less the
# mean arrival at their link registers, averaged over the two banks.
proc link_means {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[regexp {^u_link([0-7])/} [sta::get_full_name [$pin instance]] -> bank]} {
      foreach corner {slow fast} {
        dict lappend times u_bank$bank,$corner [dict get $corners $corner]
      }
    }
  }
  return [dict map {key values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc pin_arrival {inst corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
}

proc row_offsets {pair links insertion} {
  set offsets {}
  foreach corner {slow fast} {
    set offset 0.0
    foreach bank $pair {
      set inst [lindex $bank 2]
      set bank_mean [expr {[pin_arrival $inst $corner] + [dict get $insertion $corner]}]
      set offset [expr {$offset + ($bank_mean - [dict get $links [$inst getName],$corner]) / 2}]
    }
    dict set offsets $corner $offset
  }
  return $offsets
}

proc all_offsets {row_nets insertion} {
  set links [link_means]
  return [lmap entry $row_nets {row_offsets [lindex $entry 1] $links $insertion}]
}

proc show {offsets} {
  return [join [lmap entry $offsets {format "%.0f/%.0f" [expr {[dict get $entry slow] * 1e12}] \
    [expr {[dict get $entry fast] * 1e12}]}] ", "]
}

estimate_parasitics -placement
set offsets [all_offsets $row_nets $insertion]
utl::info FLW 954 "Bank rows before delay stages, slow/fast offsets in ps: [show $offsets]."

# Register tree delay
# A row that is later than the window's middle at either corner, with no
# stage of its own, moves the whole register tree later, one stage at a time
# between the port and the tree's root.
proc latest {offsets} {
  set values {}
  foreach entry $offsets {
    lappend values [dict get $entry slow] [dict get $entry fast]
  }
  return [tcl::mathfunc::max {*}$values]
}

set root_loads {}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getName] ne "bank_clock_root_1"} {
    lappend root_loads $pin
  }
}
set root_net $port_net
set root_stages 0
while {[latest $offsets] > $window_middle && $root_stages < 16} {
  set root_net [insert_stage $root_net $root_loads $trunk_master register_clock_delay_$root_stages \
    [expr {$port_x + 4.0 + 2.0 * $root_stages}] $port_y]
  incr root_stages
  estimate_parasitics -placement
  set offsets [all_offsets $row_nets $insertion]
}
utl::info FLW 955 "$root_stages delay stages at the register tree's root, offsets [show $offsets] ps."

# Row delay stages
# Each row gets stages while the mean of its two corners' offsets lies
# before the window's middle by more than half a stage.
set links [link_means]
set misses 0
foreach entry $row_nets offset $offsets {
  lassign $entry row pair row_net row_y
  set stages 0
  set stage_delay 40e-12
  set mean [expr {([dict get $offset slow] + [dict get $offset fast]) / 2}]
  while {$mean < $window_middle - $stage_delay / 2 && $stages < 24} {
    set loads [lmap bank $pair {[lindex $bank 2] findITerm clk}]
    insert_stage $row_net $loads $delay_master bank_clock_delay_${row}_$stages $spine_x [expr {$row_y + 2.0 + 1.0 * $stages}]
    set row_net [[lindex $loads 0] getNet]
    incr stages
    estimate_parasitics -placement
    set offset [row_offsets $pair $links $insertion]
    set before $mean
    set mean [expr {([dict get $offset slow] + [dict get $offset fast]) / 2}]
    set stage_delay [expr {max(10e-12, $mean - $before)}]
  }
  set inside 1
  foreach corner {slow fast} {
    set value [dict get $offset $corner]
    if {$value < $window_early || $value > $window_late} {
      set inside 0
    }
  }
  if {!$inside} {
    incr misses
  }
  utl::info FLW 956 [format "Bank row %d: %d delay stages, banks %.0f ps slow and %.0f ps fast after their links%s." \
    $row $stages [expr {[dict get $offset slow] * 1e12}] [expr {[dict get $offset fast] * 1e12}] \
    [expr {$inside ? "" : ", outside the window"}]]
}
if {$misses} {
  utl::warn FLW 958 "$misses bank rows outside the window of [expr {$window_early * 1e12}] to [expr {$window_late * 1e12}] ps."
}
