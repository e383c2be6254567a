# vue_bank after clock tree synthesis: port budgets from the built tree, then repair

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so it is read again here. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
utl::info FLW 920 [format "Mean clock arrival at the registers: %.0f ps slow, %.0f ps fast." \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
