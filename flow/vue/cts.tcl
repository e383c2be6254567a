# vue after the clock tree: port budgets on the built tree, then repair

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again at this point.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
