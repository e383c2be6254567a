# Leaf skew trim
#
# The register tree spans the whole die, and its leaves reach their registers
# between about 590 and 790 ps at SS. Port registers must stay within 5% of
# the period of the mean arrival, and core skew across both levels within
# 100 ps. Leaves that come early get buffers in front of them until their
# registers' mean arrival is within a few ps of the tree's 90th percentile.
# Late leaves are first moved onto an earlier branch nearby, and the rest
# are reported.

set block [ord::get_db_block]
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trim_tolerance 8e-12

proc register_latencies {} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [sta::get_full_name $pin] [dict get $corners slow]
  }
  return $latencies
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Leaf buffers and the registers that each drives
proc leaf_registers {latencies} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]/CLK
    if {[dict exists $latencies $name]} {
      dict lappend leaves [[$driver getInst] getName] [dict get $latencies $name]
    }
  }
  return $leaves
}

proc register_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set gates [$inst getName] [branch_gate [$clock_pin getNet]]
  }
  return $gates
}

# One buffer in front of a leaf buffer's input, at the leaf's place
proc insert_trim {leaf master index} {
  set block [ord::get_db_block]
  set input [leaf_input $leaf]
  set upper [$input getNet]
  set name skew_trim_$index
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $upper
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  set location [[$block findInst $leaf] getLocation]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set gates_before [register_gates]
set latencies [register_latencies]
set all [lsort -real [dict values $latencies]]
set target [lindex $all [expr {int(0.9 * [llength $all])}]]
set first_spread [expr {[lindex $all end] - [lindex $all 0]}]

# Port leaves
# A leaf that clocks a register capturing an update port or drn_ready aims
# TOP_PORT_CLOCK_EARLY ps before the others. The port paths have hundreds of
# ps of setup in hand, and an early capture clock gives their hold without
# delay cells. In release 1.1 the update ports' skid registers came 42 ps
# after the flat design's mean at FF once routed, and 943 hold cells served
# the input ports.
set ::trim_target $target
set ::port_early [expr {[env_var_or_empty TOP_PORT_CLOCK_EARLY] eq "" ? 0 : $::env(TOP_PORT_CLOCK_EARLY) * 1e-12}]
set ::port_leaves {}
foreach name [vue_port_captures] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set ::port_leaves [[$driver getInst] getName] 1
  }
}

proc leaf_target {leaf} {
  if {[dict exists $::port_leaves $leaf]} {
    return [expr {$::trim_target - $::port_early}]
  }
  return $::trim_target
}

# Late leaves
# The tree's root stands in the middle of the die, so some leaves near the
# clock port, at the end of the longest branches, come up to 130 ps late. A
# leaf more than 20 ps late takes its input from the input net of the nearest
# leaf within 40 um whose registers are not late, which is at about the same
# depth of a shorter branch. The donor must sit behind the same clock gate as
# the leaf, or behind none like it, so that the registers keep their enable.
set raised 0
set leaves [leaf_registers $latencies]
set donors {}
dict for {leaf values} $leaves {
  if {[average $values] <= $target} {
    lappend donors $leaf [[$block findInst $leaf] getLocation] [branch_gate [[leaf_input $leaf] getNet]] [average $values]
  }
}
dict for {leaf values} $leaves {
  set leaf_goal [leaf_target $leaf]
  if {[average $values] - $leaf_goal < 20e-12} continue
  lassign [[$block findInst $leaf] getLocation] x y
  set gate [branch_gate [[leaf_input $leaf] getNet]]
  set nearest ""
  set nearest_distance [ord::microns_to_dbu 40]
  foreach {donor location donor_gate donor_arrival} $donors {
    if {$donor_gate ne $gate || $donor_arrival > $leaf_goal} continue
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $donor
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} continue
  set input [leaf_input $leaf]
  $input disconnect
  $input connect [[leaf_input $nearest] getNet]
  incr raised
}
# Buffers left driving nothing, up the branch
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} return
    set inst [$driver getInst]
    set upper [[leaf_input [$inst getName]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Late port leaves
# Port leaves still late at either corner get a branch of their own: a
# buffer beside them, half way from the driver of their parent's input, so
# that they no longer wait on the parent's load. In release 1.1 the port
# registers of lane 0 hung on a buffer with 21 leaf buffers and 141 um of
# wire and came 21 ps after the mean at FF by the tree stage's estimate. The trim passes
# below delay what the new branch gains beyond the leaf's target. At FF the
# target lies as far before the fast mean as the slow corner's, in
# proportion to the two means.
proc corner_latencies {corner} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [sta::get_full_name $pin] [dict get $corners $corner]
  }
  return $latencies
}

set fast [corner_latencies fast]
set slow_mean [average [dict values $latencies]]
set fast_mean [average [dict values $fast]]
set fast_early [expr {$::port_early * $fast_mean / $slow_mean}]
set fast_leaves [leaf_registers $fast]
set groups {}
dict for {leaf values} [leaf_registers $latencies] {
  if {![dict exists $::port_leaves $leaf]} continue
  set slow_late [expr {[average $values] - [leaf_target $leaf]}]
  set fast_late [expr {[average [dict get $fast_leaves $leaf]] - ($fast_mean - $fast_early)}]
  if {max($slow_late, $fast_late) < 5e-12} continue
  set parent [[leaf_input $leaf] getNet]
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  dict lappend groups $parent $leaf
}
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branches 0
dict for {parent group} $groups {
  set upper [[leaf_input [[[$parent getFirstOutput] getInst] getName]] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL"} continue
  lassign [[$upper_driver getInst] getLocation] ux uy
  set xs [lmap leaf $group {lindex [[$block findInst $leaf] getLocation] 0}]
  set ys [lmap leaf $group {lindex [[$block findInst $leaf] getLocation] 1}]
  set cx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $ux) / 2}]
  set cy [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $uy) / 2}]
  set name port_branch_$branches
  incr branches
  set buffer [odb::dbInst_create $block $branch_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $upper
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  foreach leaf $group {
    set input [leaf_input $leaf]
    $input disconnect
    $input connect $net
  }
  remove_unloaded $parent
}
set lifted [llength [concat {*}[dict values $groups]]]
utl::info FLW 961 "Skew trim: $lifted late port leaves given $branches branches of their own."
if {$raised || $lifted} {
  estimate_parasitics -placement
  set latencies [register_latencies]
}

# Each pass gives every early leaf the buffers that its lateness calls for,
# rounded down, at the stage delay that the pass before measured.
set stage_delay 18e-12
set inserted 0
set trims {}
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves [leaf_registers $latencies]
  set gained {}
  dict for {leaf entry} $trims {
    lassign $entry stages before
    lappend gained [expr {($before - ([leaf_target $leaf] - [average [dict get $leaves $leaf]])) / $stages}]
  }
  if {[llength $gained]} {
    set stage_delay [expr {max(8e-12, [average $gained])}]
  }
  set trims {}
  dict for {leaf values} $leaves {
    set early [expr {[leaf_target $leaf] - [average $values]}]
    set stages [expr {int($early / $stage_delay + 0.3)}]
    if {$early < $trim_tolerance || $stages < 1} continue
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_trim $leaf $trim_master $inserted
      incr inserted
    }
    dict set trims $leaf [list $stages $early]
  }
  if {![dict size $trims]} break
  estimate_parasitics -placement
  set latencies [register_latencies]
}

set all [lsort -real [dict values $latencies]]
set late 0
dict for {leaf values} [leaf_registers $latencies] {
  if {[average $values] > [leaf_target $leaf] + 20e-12} {
    incr late
  }
}

# Every register must still sit behind the clock gate it had before.
set moved_registers 0
dict for {name gate} [register_gates] {
  if {[dict get $gates_before $name] ne $gate} {
    incr moved_registers
  }
}
if {$moved_registers} {
  utl::error FLW 960 "Skew trim moved $moved_registers registers to another clock gate's branch."
}
utl::info FLW 959 [format "Skew trim: %d late leaves moved to an earlier branch, %d buffers toward %.0f ps. Register arrivals at SS %.0f to %.0f ps (%.0f ps spread, before %.0f), mean %.0f ps; %d leaves over 20 ps late." \
  $raised $inserted [expr {$target * 1e12}] [expr {[lindex $all 0] * 1e12}] [expr {[lindex $all end] * 1e12}] \
  [expr {([lindex $all end] - [lindex $all 0]) * 1e12}] [expr {$first_spread * 1e12}] [expr {[average $all] * 1e12}] $late]
