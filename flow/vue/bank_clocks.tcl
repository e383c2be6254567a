# Bank clock trunk
#
# Each bank's registers sit behind its own tree, so its clock pin must see the
# edge earlier than the top's registers by the bank's insertion delay. A trunk
# of buffers runs from the clock port to the middle of the spine and from
# there to a driver for each row of two banks. Rows get delay stages until
# every bank's pin plus its insertion delay lines up with the mean clock
# arrival at its link registers, at the slow corner. Where a pin cannot be
# made that early, the whole register tree is delayed at its root instead.

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set row_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Insertion delay of the bank, from its slow Liberty view
set view [open $::env(BANK_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text -> insertion]} {
  utl::error FLW 952 "No max_clock_tree_path in $::env(BANK_SLOW_LIB)."
}
set insertion [expr {$insertion * 1e-12}]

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
# The trunk runs from the port to the middle of the spine and from there north
# and south, so that the end rows are half the die away, with a buffer at
# least every 100 um. Each row driver feeds the two clock pins of its row.
proc run_trunk {net x from_y to_y name} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set segments [expr {max(1, int(ceil(abs($to_y - $from_y) / 100.0)))}]
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set y [expr {$from_y + ($to_y - $from_y) * $segment / $segments}]
    set net [insert_stage $net {} $master ${name}_$segment $x $y]
  }
  return $net
}

lassign [pin_xy [lindex [$port_net getBTerms] 0]] port_x port_y
set spine_x $port_x
set die [$block getDieArea]
set middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set middle_net [run_trunk $port_net $spine_x $port_y $middle_y bank_clock_root]
set row_nets {}
foreach side {south north} rows_on_side {{1 0} {2 3}} {
  set trunk_net $middle_net
  set trunk_y $middle_y
  foreach row $rows_on_side {
    set pair [lrange $rows [expr {2 * $row}] [expr {2 * $row + 1}]]
    set row_y [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set trunk_net [run_trunk $trunk_net $spine_x $trunk_y $row_y bank_clock_${side}_$row]
    set trunk_y $row_y
    set row_net [insert_stage $trunk_net {} $row_master bank_clock_row_$row $spine_x [expr {$row_y + 1.0}]]
    foreach bank $pair {
      [[lindex $bank 2] findITerm clk] connect $row_net
    }
    lappend row_nets [list $row $pair $row_net $row_y]
  }
}
set row_nets [lsort -integer -index 0 $row_nets]

# Clock arrivals at the slow corner
# Each bank's target is the mean arrival at its link registers less its
# insertion delay.
proc bank_targets {banks insertion} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set times {}
  dict for {pin corners} $latencies {
    if {[regexp {^u_link([0-7])/} [sta::get_full_name [$pin instance]] -> bank]} {
      dict lappend times u_bank$bank [dict get $corners slow]
    }
  }
  set targets {}
  foreach inst $banks {
    set link [dict get $times [$inst getName]]
    dict set targets [$inst getName] [expr {[tcl::mathop::+ {*}$link] / [llength $link] - $insertion}]
  }
  return $targets
}

proc pin_arrival {inst} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

proc row_offset {pair targets} {
  set offset 0.0
  foreach bank $pair {
    set inst [lindex $bank 2]
    set offset [expr {$offset + ([dict get $targets [$inst getName]] - [pin_arrival $inst]) / 2}]
  }
  return $offset
}

estimate_parasitics -placement
set targets [bank_targets $::bank_clocks $insertion]
set offsets [lmap entry $row_nets {row_offset [lindex $entry 1] $targets}]
utl::info FLW 954 "Bank rows before delay stages, early (+) or late (-) in ps: [lmap offset $offsets {format %.0f [expr {$offset * 1e12}]}]."

# Register tree delay
# A bank pin that is late even without delay stages moves the whole register
# tree later, one stage at a time between the port and the tree's root.
set stage_delay 20e-12
set root_loads {}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getName] ne "bank_clock_root_1"} {
    lappend root_loads $pin
  }
}
set root_net $port_net
set root_stages 0
while {[tcl::mathfunc::min {*}$offsets] < 0 && $root_stages < 16} {
  set root_net [insert_stage $root_net $root_loads $trunk_master register_clock_delay_$root_stages \
    $port_x [expr {$port_y + 4.0 + 2.0 * $root_stages}]]
  incr root_stages
  estimate_parasitics -placement
  set targets [bank_targets $::bank_clocks $insertion]
  set offsets [lmap entry $row_nets {row_offset [lindex $entry 1] $targets}]
}
utl::info FLW 955 "$root_stages delay stages at the register tree's root."

# Row delay stages
# Each row gets stages while its pins are early by more than half a stage,
# with the stage's delay as last measured.
foreach entry $row_nets offset $offsets {
  lassign $entry row pair row_net row_y
  set stages 0
  set stage_delay 50e-12
  while {$offset > $stage_delay / 2 && $stages < 24} {
    set loads [lmap bank $pair {[lindex $bank 2] findITerm clk}]
    insert_stage $row_net $loads $delay_master bank_clock_delay_${row}_$stages $spine_x [expr {$row_y + 2.0 + 1.0 * $stages}]
    set row_net [[lindex $loads 0] getNet]
    incr stages
    estimate_parasitics -placement
    set before $offset
    set offset [row_offset $pair $targets]
    set stage_delay [expr {max(10e-12, $before - $offset)}]
  }
  utl::info FLW 956 [format "Bank row %d: %d delay stages, pins %.0f ps from the target." $row $stages [expr {$offset * 1e12}]]
}
