# vue_bank timing view of one corner for the top
# Run by ORFS 'make run' with CORNERS set to that one corner, and with
# ABSTRACT_SOURCE and BANK_VIEWS. With both corners loaded, the fast view
# would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Functional constraints without the clock port's driver
unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
set ::clock_driver 0
set ::clock_tree_built [expr {$::env(ABSTRACT_SOURCE) ni {2_floorplan 3_place}}]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(BANK_VIEWS)

# Mean register arrival, which the top's bank trunk balances against
set arrival [open $::env(BANK_VIEWS)/vue_bank_$corner.arrival w]
puts $arrival [format %.2f [mean_clock_arrival clk]]
close $arrival

# write_timing_model counts the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vue_bank_$corner $::env(BANK_VIEWS)/vue_bank_$corner.lib
utl::info FLW 943 "Timing view $::env(BANK_VIEWS)/vue_bank_$corner.lib."
