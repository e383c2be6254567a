# vue_bank before its final database: hold mended by threshold-voltage swaps
#
# The bank's hold repair works to zero inside the bank (config.mk), and the
# routed wires move a path's hold by a few ps either way from the global
# route's estimate: on the first build that repaired to zero, 40 endpoints
# read -6.4 to -1.3 ps at FF on the routed bank, 28 of them with no hold
# cell (runs/hold-census.rst). This step, which ORFS runs before it writes
# the final database, netlist, DEF and extraction, reads the routed bank with
# its own extraction and mends hold to 2 ps by swaps alone (vt_hold.tcl): a
# cell and its twin share outline and pins, so no wire moves. What it leaves
# short is reported, and sign-off judges it.

source [file join [file dirname [info script]] .. lib vt_hold.tcl]

# The extraction runs in a session of its own on a copy of the database:
# extract_parasitics rewrites the wires it reads, and in this session it
# left 8,424 min-area and 1,696 corner-spacing misses in the final bank.
set_propagated_clock [all_clocks]
set copy $::env(RESULTS_DIR)/6_0_swaps.odb
set spef $::env(RESULTS_DIR)/6_0_swaps.spef
write_db $copy
set script [open $::env(RESULTS_DIR)/6_0_swaps.tcl w]
puts $script "read_db $copy"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -no_splash -exit -threads 1 $::env(RESULTS_DIR)/6_0_swaps.tcl \
  >& $::env(LOG_DIR)/6_0_swaps_rcx.log
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# OpenSTA's worst slack is kept up to date incrementally, and after
# replace_cell it read -969.80 ps at SS where the worst path had -1.46: the
# figures are read after a full update.
proc bank_worst_slack {delay} {
  sta::delays_invalid
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

set ::vt_margin 2
set before_hold [bank_worst_slack min]
set swaps [vt_hold_swaps]
# Setup, by swaps a step faster where hold keeps 10 ps through the cell: the
# bank routed on 14 threads missed setup at SS by 1.46 ps on one endpoint.
set before_setup [bank_worst_slack max]
set setup_swaps [vt_setup_swaps]
set after_setup [bank_worst_slack max]
utl::info FLW 927 [format "Setup swaps: %d cells a step faster; worst setup %.2f -> %.2f ps." \
  [llength $setup_swaps] $before_setup $after_setup]
set after_hold [bank_worst_slack min]
set short [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 926 [format "Hold swaps: %d cells a step slower; worst hold %.2f -> %.2f ps, %d endpoints under zero." \
  [llength $swaps] $before_hold $after_hold $short]
set file [open $::env(REPORTS_DIR)/6_0_hold_swaps.rpt w]
puts $file [format "Worst hold before %.2f ps, after %.2f ps; %d endpoints under zero after." $before_hold $after_hold $short]
puts $file [format "Worst setup before %.2f ps, after %.2f ps." $before_setup $after_setup]
foreach swap [concat $swaps $setup_swaps] {
  puts $file [join $swap "\t"]
}
close $file
file delete $spef $copy $::env(RESULTS_DIR)/6_0_swaps.tcl
