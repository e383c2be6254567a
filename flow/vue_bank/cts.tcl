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

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so it is read again here. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
utl::info FLW 920 [format "Mean clock arrival at the registers: %.0f ps slow, %.0f ps fast." \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Shift mode gives every input an earliest arrival of 0 ps, where the
# functional budget allows 30 ps, and the flow times one mode. Hold is
# repaired against the earlier of the two.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports clk]]

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
