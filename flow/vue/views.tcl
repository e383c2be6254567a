# vue timing view of one corner for chip integration
# Run by ORFS 'make run' with CORNERS set to that one corner, so that the
# bank's view of the same corner is read for the eight banks, and with
# TOP_VIEW_ODB, TOP_VIEW_SPEF and TOP_VIEWS. With both corners loaded, the
# fast view would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(TOP_VIEW_ODB)

# Functional constraints without the clock ports' drivers
unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
set ::clock_driver 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(TOP_VIEW_SPEF)

# write_timing_model counts the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(TOP_VIEWS)
write_timing_model -library_name vue_$corner $::env(TOP_VIEWS)/vue_$corner.lib
utl::info FLW 944 "Timing view $::env(TOP_VIEWS)/vue_$corner.lib."
