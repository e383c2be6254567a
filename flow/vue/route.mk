# vue routing settings, hashed as inputs of the routing stage alone

# Global route
# What little overflow is left goes to the detailed router, so that the run
# reaches a routed database and its DRC report.
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
# The router stops after six passes. On the bank the fourth to sixth passes
# left between three and seven violations that the floorplan causes, and a
# pass of the top takes about 15 minutes.
export DETAILED_ROUTE_END_ITERATION = 6
