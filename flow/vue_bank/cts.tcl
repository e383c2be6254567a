# vue_bank after clock tree synthesis: port budgets from the built tree, then repair

# SRAM clock pins
# Each SRAM clock pin joins the leaf net of the nearest register whose clock
# passes no clock gate, so that it sees the registers' insertion delay.
proc ungated_leaf {flop root} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  while {$net ne $root} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return $leaf
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach entry $::sram_clocks {
  set sram $entry
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set location [$flop getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance >= $nearest_distance} {
      continue
    }
    set leaf [ungated_leaf $flop $root]
    if {$leaf ne ""} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 922 "No ungated clock leaf for [$sram getName]."
  }
  $pin connect $nearest
  utl::info FLW 923 [format "[$sram getName] clock on %s, %.1f um from its pin." [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
}

# Gated branches without the root rule
# The tree builder gives the root net of every gated branch the double
# spacing rule. The queue's 40 gates stand within about 8 x 6 um, next to the
# write pointer's decoder, so 80 such nets of 15 to 45 um met there, and the
# router repeated an M4 short and spacing between two of them for every pass.
# The rule guards long trunks. These nets stay inside one queue or cache
# entry, so they take the default rule.
set gated_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr gated_nets
    }
    foreach pin [$net getITerms] {
      set load [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
}
utl::info FLW 924 "Default rule on $gated_nets gated clock nets."

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so it is read again here. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
utl::info FLW 920 [format "Mean clock arrival at the registers: %.0f ps slow, %.0f ps fast." \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Scan chains by clock leaf (scan_leaves.tcl), with SCAN_LEAF_ORDER=1
if {[env_var_exists_and_non_empty SCAN_LEAF_ORDER] && $::env(SCAN_LEAF_ORDER)} {
  source [file join [file dirname [info script]] .. lib scan_leaves.tcl]
  vue_scan_leaf_order
}

estimate_parasitics -placement
repair_timing_helper -setup

# Hold margin on the port paths alone
# BANK_PORT_HOLD_MARGIN moves every port's earliest input arrival and latest
# output hold that many ps past revision 2's figures, for the flow alone, so
# that the repair keeps that margin on port paths while HOLD_SLACK_MARGIN
# gives the one for the paths inside the bank.
if {[env_var_exists_and_non_empty BANK_PORT_HOLD_MARGIN]} {
  set margin $::env(BANK_PORT_HOLD_MARGIN)
  set early_inputs [get_ports {scan_en scan_mode}]
  set inputs [delete_from_list [delete_from_list [all_inputs] [get_ports clk]] $early_inputs]
  set_input_delay {*}$outside -min [expr {-60 - $margin}] $inputs
  set_input_delay {*}$outside -min [expr {0 - $margin}] $early_inputs
  set_output_delay {*}$outside -min [expr {-75 - $margin}] [all_outputs]
  utl::info FLW 925 "Hold margin of $margin ps on the port paths in the flow."
}

# Delay cells for hold
# With BANK_HOLD_DELAY_CELLS=1 the repair takes the platform's HB delay cells
# and sizes each one to its path (hold_cells.tcl).
if {[env_var_exists_and_non_empty BANK_HOLD_DELAY_CELLS] && $::env(BANK_HOLD_DELAY_CELLS)} {
  source [file join [file dirname [info script]] .. lib hold_cells.tcl]
  vue_hold_repair
} else {
  repair_timing_helper -hold
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
