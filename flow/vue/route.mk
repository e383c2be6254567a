# vue routing and layout settings, hashed as inputs of the routing stage alone

# Global route
# What little overflow is left goes to the detailed router, so that the run
# reaches a routed database and its DRC report.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
# The router stops after ten passes, since a pass of the top took 15 to 30
# minutes before the lower layers were relieved.
export DETAILED_ROUTE_END_ITERATION = 10

# GDS
# The top's layout takes in the routed bank's, as ORFS does for its own
# hardened blocks.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/vue_bank/results/asap7/vue_bank/base/6_final.gds
