# vue ECO on the routed top: threshold-voltage swaps for clock skew, setup and hold, then slew, capacitance and hold repair with an incremental route

source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]

# Routed top
set source_dir $::env(TOP_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef} {
  if {![file isfile $source_dir/$file]} {
    utl::error FLW 961 "No routed top $source_dir/$file for the ECO."
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Extracted parasitics
# The flow's own extraction of this database stands for both corners. The
# sign-off also times every corner on one extraction, but its files belong to
# whichever database it judged last, which need not be this one.
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] shift_paths.tcl]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Violations in a report_check_types file: count, worst slack, its pin and value
proc eco_violations {file} {
  set count 0
  set worst {0 - -}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin value slack]} continue
    incr count
    if {$slack < [lindex $worst 0]} { set worst [list $slack $pin $value] }
  }
  close $report
  return [list $count {*}$worst]
}

# Slew and capacitance at SS, hold at FF, setup at SS
proc eco_figures {stage} {
  set figures {}
  foreach {check scene options} {
    slew slow {-max_slew}
    capacitance slow {-max_capacitance}
    hold fast {-min_delay -format end}
    setup slow {-max_delay -format end}
  } {
    set file $::env(REPORTS_DIR)/6_eco_${stage}_$check.rpt
    report_check_types {*}$options -violators -no_line_splits -scenes $scene > $file
    dict set figures $check [eco_violations $file]
  }
  return $figures
}

set before [eco_figures before]

# Hold by threshold-voltage swaps
# The swaps for setup and hold aim 3 ps past zero, so that a rebuild whose
# extraction differs a little still meets both.
# Hold misses at FF are first mended by these swaps alone (vt_hold.tcl).
set ::vt_margin 3
source [file join [file dirname [info script]] .. lib vt_hold.tcl]

# Where the data path has no cell left to swap, the launching register's
# clock goes later: its clock cells go a step slower, from the register up,
# while every register below a cell comes before the mean at SS and FF and
# keeps 40 ps of setup on its outputs and 10 ps of hold on its data inputs.
proc vt_cone_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend found [string map {\\ {}} [$inst getName]]
      } elseif {[regexp {^(BUF|HB|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc vt_register_keeps {name offsets} {
  if {![dict exists $offsets $name/CLK]} {
    return 0
  }
  foreach offset [dict get $offsets $name/CLK] {
    if {$offset >= 0} {
      return 0
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_property $pin slack_max] < 40} {
      return 0
    }
  }
  foreach term {D SI} {
    set pin [get_pins -quiet $name/$term]
    if {[llength $pin] && [get_property $pin slack_min] < 10} {
      return 0
    }
  }
  return 1
}

proc vt_launch_clock_swaps {endpoint register} {
  set swaps {}
  set offsets [vue_register_offsets]
  set net [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
  while {$net ne "NULL" && [get_property [get_pins $endpoint] slack_min] < $::vt_margin} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|ICG)} [[$cell getMaster] getName]]} break
    foreach name [vt_cone_registers $net] {
      if {![vt_register_keeps $name $offsets]} {
        return $swaps
      }
    }
    set twin [row_twin $cell 0]
    if {$twin ne "NULL"} {
      set hold [get_property [get_pins $endpoint] slack_min]
      set master [$cell getMaster]
      $cell swapMaster $twin
      if {[get_property [get_pins $endpoint] slack_min] <= $hold} {
        $cell swapMaster $master
      } else {
        lappend swaps [list [$cell getName] [$master getName] [$twin getName]]
      }
    }
    set net [[vue_clock_input $cell] getNet]
  }
  return $swaps
}

# Setup by threshold-voltage swaps: vt_setup_swaps (vt_hold.tcl)

# Late clock branches
# On the routed top of trial H, u_link1's drain registers came 43 to 46 ps
# after the registers' mean, over the port skew limit of 44.45 ps at TT and
# FF, with hold misses into their scan inputs: the gate's clock runs 193 um
# on M5 from its tree leaf, with 140 ps of slew at SS. The two registers that
# the far-sink step gave a repeater came 53 and 73 ps after the mean at SS,
# since the skew trim read the long wire to each repeater as short and put a
# delay buffer in front of it, and they set the top's register spread at
# 102.9 ps, over the 100 ps core skew limit. A clock cell whose registers
# all come after the mean at SS and FF, and some of them more than 35 ps
# after it, goes a step faster.
proc vue_register_offsets {} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set offsets {}
  foreach corner {slow fast} {
    set all {}
    dict for {pin corners} $latencies {
      if {[string match */CLK [sta::get_full_name $pin]]} {
        lappend all [dict get $corners $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {pin corners} $latencies {
      set name [sta::get_full_name $pin]
      if {[string match */CLK $name]} {
        dict lappend offsets $name [expr {[dict get $corners $corner] - $mean}]
      }
    }
  }
  return $offsets
}

proc vue_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc vue_late_clock_swaps {} {
  set block [ord::get_db_block]
  set offsets [vue_register_offsets]
  set earliest {}
  set latest {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]/CLK
    if {![dict exists $offsets $name]} continue
    set low [tcl::mathfunc::min {*}[dict get $offsets $name]]
    set high [tcl::mathfunc::max {*}[dict get $offsets $name]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![regexp {^(BUF|HB|ICG)} [[$cell getMaster] getName]]} break
      set cell_name [$cell getName]
      dict set cells $cell_name $cell
      if {![dict exists $earliest $cell_name] || $low < [dict get $earliest $cell_name]} {
        dict set earliest $cell_name $low
      }
      if {![dict exists $latest $cell_name] || $high > [dict get $latest $cell_name]} {
        dict set latest $cell_name $high
      }
      set input [vue_clock_input $cell]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set swaps {}
  dict for {cell_name inst} $cells {
    if {[dict get $earliest $cell_name] <= 0 || [dict get $latest $cell_name] <= 35e-12} continue
    set twin [row_twin $inst 1]
    if {$twin eq "NULL"} continue
    lappend swaps [list $cell_name [[$inst getMaster] getName] [$twin getName] \
      [format %.1f [expr {[dict get $latest $cell_name] * 1e12}]]]
    $inst swapMaster $twin
  }
  return $swaps
}

proc vue_register_spread {} {
  set spread {}
  foreach index {0 1} {
    set values [lmap entry [dict values [vue_register_offsets]] {lindex $entry $index}]
    lappend spread [format %.1f [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
  }
  return $spread
}

# Bank rows on the extracted layout, by threshold-voltage swaps of their own
# trunk cells (row_balance.tcl), before hold, which the rows' clocks move.
source [file join [file dirname [info script]] row_balance.tcl]
set spread_before [vue_register_spread]
set clock_swaps [vue_late_clock_swaps]
set spread_after [vue_register_spread]
utl::info FLW 982 "ECO: [llength $clock_swaps] clock cells swapped faster; register spread at SS and FF $spread_after ps ($spread_before before)."
set row_swaps [vue_row_balance 0]

# Late rows toward the window's lower middle
# Core skew across both levels at SS is set by the latest bank rows against
# the earliest top registers: on the first rebuild of release 1.2 the rows
# stood 23, 14, 15 and 8 ps after their links, and core skew read 116.19 ps
# against the 100 ps limit (u_bank4 at 524.07 ps). A row more than 4 ps
# after its links takes one of its own cells a step faster, a cell a round.
set insertion {}
foreach corner {slow fast} {
  set stream [open [file join [file dirname $::env(BANK_SLOW_LIB)] vue_bank_$corner.arrival]]
  dict set insertion $corner [expr {[string trim [read $stream]] * 1e-12}]
  close $stream
}
for {set round 1} {$round <= 8} {incr round} {
  set links [link_means]
  set faster 0
  foreach entry [row_chains] {
    lassign $entry row driver stages banks
    if {[row_offset $banks $insertion $links] <= 4e-12} continue
    foreach inst [row_cells $entry] {
      set twin [row_twin $inst 1]
      if {$twin ne "NULL"} {
        utl::info FLW 978 "Bank row $row: [$inst getName] from [[$inst getMaster] getName] to [$twin getName]."
        $inst swapMaster $twin
        incr faster
        break
      }
    }
  }
  if {!$faster} break
  incr row_swaps $faster
}
utl::info FLW 975 "Bank rows after the lower target: [row_report [row_chains] $insertion]."

# Hold margin on the input ports, as in the tree stage (cts.tcl)
# This session holds both corners, so at_mean_arrival picks another
# reference register than the sign-off, which times a corner a session: on
# the first rebuild of release 1.2 lane 3's skid inputs met hold here and
# missed by 0.16 ps at sign-off.
if {[env_var_exists_and_non_empty TOP_PORT_HOLD_MARGIN]} {
  set margin $::env(TOP_PORT_HOLD_MARGIN)
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[12]}]
  set core_inputs [get_ports {upd*_valid upd*_data[*] drn_ready}]
  set core_inputs [concat $core_inputs [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[12]]]]
  set_input_delay {*}$core -min [expr {-$margin}] $core_inputs
  set_input_delay {*}$apb -min [expr {-$margin}] $apb_inputs
  utl::info FLW 978 "Hold margin of $margin ps on the input ports in the ECO."
}

set setup_swaps [vt_setup_swaps]
utl::info FLW 983 "ECO: [llength $setup_swaps] cells swapped to a faster threshold voltage for setup."
set vt_swaps [vt_hold_swaps]
utl::info FLW 966 "ECO: [llength $vt_swaps] cells swapped to a slower threshold voltage for hold."
set before_swaps $before
set before [eco_figures swapped]

# Nothing to repair
# A routed top that meets slew, capacitance and hold goes through with its
# swaps alone. With TOP_ECO_SWAPS_ONLY=1 it does so whatever is left, so that
# no wire moves; the summary then lists what the swaps left.
set misses 0
foreach check {slew capacitance hold} {
  incr misses [lindex [dict get $before $check] 0]
}
set swaps_only [expr {[info exists ::env(TOP_ECO_SWAPS_ONLY)] && $::env(TOP_ECO_SWAPS_ONLY) eq "1"}]

# Last misses by cells (eco_cells.tcl), with TOP_ECO_CELLS=1: hold misses
# and register clock slews that the swaps leave, routed incrementally
set cells_eco 0
if {$swaps_only && [env_var_exists_and_non_empty TOP_ECO_CELLS] && $::env(TOP_ECO_CELLS)} {
  source [file join [file dirname [info script]] eco_cells.tcl]
  set cells_eco [expr {[vue_eco_cell_misses] > 0}]
}
if {($misses == 0 || $swaps_only) && !$cells_eco} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $source_dir/6_final.spef $::env(RESULTS_DIR)/6_1_fill.spef
  set summary [open $::env(REPORTS_DIR)/6_eco_summary.rpt w]
  puts $summary "ECO of $source_dir/6_final.odb\n"
  puts $summary "Register spread at SS and FF: $spread_before ps before the clock swaps, $spread_after after"
  puts $summary "[llength $clock_swaps] clock cells swapped faster (cell, from, to, latest register's lateness in ps):"
  foreach swap $clock_swaps {
    puts $summary "  $swap"
  }
  puts $summary "Bank row trunk cells swapped: $row_swaps"
  puts $summary "Setup at SS before the swaps: [dict get $before_swaps setup]"
  puts $summary "[llength $setup_swaps] cells swapped to a faster threshold voltage for setup:"
  foreach swap $setup_swaps {
    puts $summary "  $swap"
  }
  if {[llength $vt_swaps]} {
    puts $summary "Before the swaps: [dict get $before_swaps hold] (hold at FF)"
    puts $summary "[llength $vt_swaps] cells swapped to a slower threshold voltage for hold:"
    foreach swap $vt_swaps {
      puts $summary "  $swap"
    }
  }
  if {$misses} {
    puts $summary "Swaps only (TOP_ECO_SWAPS_ONLY=1): the routed wires stand unchanged, and these misses remain:"
    foreach check {slew capacitance hold} {
      puts $summary "  $check: [dict get $before $check]"
    }
  } elseif {[llength $vt_swaps] || $row_swaps} {
    puts $summary "No slew, capacitance or hold miss after the swaps: the routed wires stand unchanged."
  } else {
    puts $summary "No slew, capacitance or hold miss: the routed top goes through unchanged."
  }
  puts $summary "Setup at SS, test inputs free: [dict get $before setup]"
  close $summary
  puts [exec cat $::env(REPORTS_DIR)/6_eco_summary.rpt]
  exit
}

# Rounds
# The full repair runs once, and so do the cells of eco_cells.tcl unless
# TOP_ECO_CELL_ROUNDS allows more. A second round on the release run's top
# left 18 nets that its detailed route had ripped up without wires, and
# touching them did not give them guides (runs/signoff-release-1.1.rst).
set max_rounds [expr {[env_var_exists_and_non_empty TOP_ECO_CELL_ROUNDS] ? $::env(TOP_ECO_CELL_ROUNDS) : 1}]
set clock_moves {}
set hold_list {}
set total_design_cells 0
set total_hold_cells 0
set total_changed_nets 0
set route_minutes 0
set route_violations {}
for {set round 1} {1} {incr round} {
  # Fillers out, cells before the repairs
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set net_pins {}
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }

  if {$cells_eco} {
    # The global route keeps the routed database's guides, and only the nets
    # that the cells change are routed again.
    if {$round == 1} {
      source $::env(FASTROUTE_TCL)
      source $::env(PRE_GLOBAL_ROUTE_TCL)
      set_dont_use $::env(DONT_USE_CELLS)
      unset_dont_use [get_lib_cells */HB*]
    }
    global_route -start_incremental
    lappend clock_moves {*}[eco_clock_moves eco_${round}]
    set design_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
    lappend hold_list {*}[eco_hold_cells eco_${round}]
    set hold_cells [expr {[llength [$block getInsts]] - [dict size $masters] - $design_cells}]
    incr total_design_cells $design_cells
    incr total_hold_cells $hold_cells
  } else {

  # Repairs
  # The routed nets keep their extracted parasitics, and each net that a repair
  # makes or changes is estimated from its placement. The guides of a routed
  # database form no tree that the resizer can follow (RSZ-0074), so the global
  # route's estimate can't serve here.
  est::set_parasitics_src placement
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */HB*]

  # Routed slews ran 30% and more over the placement estimate (417 ps on a net
  # estimated within 320 ps), so a changed net's estimate is held 30% under the
  # limit.
  repair_design -slew_margin 30 -verbose
  set design_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]

  # Hold, with margin for the changed nets' new routes. As in the tree step,
  # no delay goes between an input port and its input buffer.
  set port_nets {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk pclk}} {
      lappend port_nets [get_nets [[$port getNet] getName]]
    }
  }
  set_dont_touch $port_nets
  repair_timing -hold -hold_margin 5 -verbose
  unset_dont_touch $port_nets
  set hold_cells [expr {[llength [$block getInsts]] - [dict size $masters] - $design_cells}]
  incr total_design_cells $design_cells
  incr total_hold_cells $hold_cells
  }

  # Placement of new and resized cells
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set resized [expr {[dict size $changed] - $design_cells - $hold_cells}]

  # Wires of changed nets
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] { $term getName }]]
    set touched [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} { set touched 1 }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
    }
  }
  utl::info FLW 962 "ECO round $round: $design_cells cells from the design repair or clock repeaters, $hold_cells for hold, $resized resized; wires of $changed_nets nets removed."
  incr total_changed_nets $changed_nets

  # Guides of the changed nets
  # The incremental global route starts from the routed database's guides, which
  # leave it little free capacity, and its maze route of the changed nets ran for
  # over 30 minutes without an end. The global route is run again in whole, with
  # the route stage's settings. With every net's guides left in place, a trial
  # detailed route assigned tracks to all nets and had 23,500 violations at 30%
  # of its first pass, so only the nets without wires keep their guides.
  if {$cells_eco} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  } else {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
    foreach net [vue_port_nets] {
      $net setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }

  # Detailed route, with the route stage's settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  lappend route_args -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  set route_start [clock seconds]

  # Non-default rules of the clock nets
  # A detailed route in a fresh session holds the pins of the tree's nets with
  # a non-default rule (89 on the release run's top, double spacing) to that
  # rule, and on the unchanged routed top it read 458 spacing markers against
  # the VSS rails on M1 and M2, where the route stage had closed with none.
  # Without the rules the same route read none, in 3 minutes. The rules are
  # taken off for the route and put back after it; the clock wires stand as
  # routed, and sign-off holds those nets to the LEF's spacing.
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  # A pin of an unchanged net can lose its access points next to a new cell
  # (DRT-1231). That net's wires are removed and the route is run again.
  set route_log ""
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set blocked [regexp -all -inline {DRT-1231\][^\n]*?(\S+)/(\S+) \(} $route_log]
    if {$attempt == 3 || ![llength $blocked]} {
      error $message
    }
    foreach {match inst_name term_name} $blocked {
      set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::warn FLW 963 "ECO: [$net getName] routed again for its pin $inst_name/$term_name."
      }
    }
  }

  # Antennas, as in the route stage
  set skip_antennas [expr {[info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT)}]
  if {!$skip_antennas && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
      repair_antennas
      detailed_route {*}$route_args
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

  # Nets that the detailed route ripped up next to the new wires
  # The routed nets keep no guides, and in the second round 18 nets near the
  # new cells were left without wires. Each is touched so that the
  # incremental global route gives it guides, and the route is run again.
  for {set attempt 1} {$attempt <= 2 && ![design_is_routed]} {incr attempt} {
    set lost {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend lost $net
      }
    }
    utl::warn FLW 968 "ECO round $round: [llength $lost] nets left without wires are routed again."
    global_route -start_incremental
    foreach net $lost {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set term [lindex [$net getITerms] 0]
      $term disconnect
      $term connect $net
      $net setDoNotTouch $held
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted "[$net getName] ([llength [$net getITerms]] pins, guides [llength [$net getGuides]])"
      }
    }
    write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
    utl::error FLW 964 "ECO round $round: [llength $unrouted] unrouted nets: [lrange $unrouted 0 19]"
  }
  incr route_minutes [expr {([clock seconds] - $route_start) / 60}]
  foreach entry $ndr_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }

  # Fillers and supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  # Figures on the routed ECO
  # The extraction runs in a session of its own on the written database:
  # extract_parasitics rewrites the wires it reads, which the next round
  # would route on and write.
  set script [open $::env(RESULTS_DIR)/6_1_fill_rcx.tcl w]
  puts $script "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $::env(RESULTS_DIR)/6_1_fill.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads 1 $::env(RESULTS_DIR)/6_1_fill_rcx.tcl \
    >& $::env(LOG_DIR)/6_0_eco_rcx_$round.log
  file delete $::env(RESULTS_DIR)/6_1_fill_rcx.tcl
  read_spef -corner slow $::env(RESULTS_DIR)/6_1_fill.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_1_fill.spef
  set after [eco_figures after]

  # The route of the cells moves a few ps of hold elsewhere (an endpoint two
  # cells away went from +8 to 0 ps on the release run's top), and a clock pin
  # behind a repeater takes its delay: what is left gets another round.
  if {![file isfile $route_report]} {
    utl::error FLW 965 "ECO: the detailed route left no report $route_report."
  }
  set markers [open $route_report]
  lappend route_violations [regexp -all {violation type:} [read $markers]]
  close $markers
  if {!$cells_eco || $round >= $max_rounds} break
  set left [vue_eco_cell_misses]
  utl::info FLW 967 "ECO round $round: $left hold endpoints under $::eco_hold_floor ps at FF or clock pins over the slew limit left."
  if {$left == 0} break
}
set design_cells $total_design_cells
set hold_cells $total_hold_cells
set changed_nets $total_changed_nets

# Summary
set summary [open $::env(REPORTS_DIR)/6_eco_summary.rpt w]
puts $summary "ECO of $source_dir/6_final.odb\n"
puts $summary [format "%-32s %-40s %s" Figure Before After]
foreach {check label unit} {
  slew "Max slew at SS, pins" ps
  capacitance "Max capacitance at SS, pins" fF
  hold "Hold at FF, endpoints" ps
  setup "Setup at SS, test inputs free" ps
} {
  set row [list $label]
  foreach figures [list $before $after] {
    lassign [dict get $figures $check] count slack pin value
    if {$count == 0} {
      lappend row "none over"
    } elseif {$check in {slew capacitance}} {
      lappend row "$count, worst $value $unit at $pin"
    } else {
      lappend row "$count, worst $slack $unit at $pin"
    }
  }
  puts $summary [format "%-32s %-40s %s" {*}$row]
}
puts $summary ""
puts $summary "Register spread at SS and FF: $spread_before ps before the clock swaps, $spread_after after; [llength $clock_swaps] clock cells swapped faster"
puts $summary "Bank row trunk cells swapped: $row_swaps"
puts $summary "Setup at SS before the swaps: [dict get $before_swaps setup]; [llength $setup_swaps] cells swapped faster"
puts $summary "Hold at FF before the threshold-voltage swaps: [dict get $before_swaps hold]; [llength $vt_swaps] cells swapped"
if {$cells_eco} {
  puts $summary "Register clock pins over $::eco_clock_slew_limit ps of slew at SS, moved (register, slew, behind): $clock_moves"
  puts $summary "Hold cells (endpoint, slack before, cell, hold and setup after by estimate):"
  foreach cell $hold_list {
    puts $summary "  $cell"
  }
  set slow_after [eco_slow_clock_pins]
  puts $summary "Register clock pins over $::eco_clock_slew_limit ps of slew at SS after the route: [llength $slow_after] [lmap entry $slow_after {list [[[lindex $entry 0] getInst] getName] [lindex $entry 1]}]"
}
if {$cells_eco} {
  puts $summary "Cells added: $design_cells clock repeaters, $hold_cells for hold"
} else {
  puts $summary "Cells added: $design_cells by the design repair, $hold_cells for hold; $resized resized"
}
puts $summary "Routed nets whose wires were removed: $changed_nets"
puts $summary "Detailed route: $route_violations violations (each round), $route_minutes min; rounds: $round"
puts $summary "Run time: [expr {([clock seconds] - $eco_start) / 60}] min"
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco_summary.rpt]
