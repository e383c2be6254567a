# vue after the clock tree: bank clock trunk, port budgets on the built tree, then repair

# The bank trunk measures each bank's link registers with the clocks
# propagated, before the SDC is read again. The port delays count from the
# registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] bank_clocks.tcl]
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
