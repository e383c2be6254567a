# vue global route: reserves and repair margins before it, bank row balance after it
#
# ORFS sources this file twice: as PRE_GLOBAL_ROUTE_TCL ahead of the global
# route, and as POST_GLOBAL_ROUTE_TCL once the route and its repairs are done.

if {![info exists ::vue_global_route_pre]} {
set ::vue_global_route_pre 1

# With 10% on M5 and M7 the global route had no overflow, but it put 60 to
# 75% of the M3 and M5 tracks in the spine's middle to use and left M7 at 4%,
# and the detailed router then spent most of its time on M2 and M3 there. The
# reserve on M2 and M3 is raised for the route alone, so that the long runs
# climb to M5 and M7 and the lower layers stay free for pin access in the
# link strips. The placer keeps the floorplan's reserves, since with these it
# inflated the cells by half and diverged (GPL-0307). M6 keeps 10%: the banks
# leave the top a third of its tracks, and with 25% held back the global route
# overflowed on M6 at the banks' spine edges (42 of 59 overflows), after
# which its incremental route of the post-route repairs ran for over 35
# minutes on one thread without an end.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05

# Margins of the repairs after the global route
# On the rebuilt top, long two-pin runs on M3 in the spine reached 340 to
# 427 ps of slew once extracted, against 256 ps (the 20% margin) by the global
# route's estimate. The repair after the global route keeps 40% of the slew
# limit in hand. Release 1.0 also kept 15 ps of hold here, since 12 crossbar
# endpoints had lost up to 21 ps between the global route and sign-off; that
# took 901 endpoints into the repair (runs/hold-census.rst). Hold is now
# repaired to zero here as at the tree stage, whose delay cells keep 5 ps
# (config.mk), and what the route still takes the ECO stage mends by
# threshold-voltage swaps, which keep the routes (eco.tcl).
set ::env(SLEW_MARGIN) 40
# TOP_GRT_HOLD_MARGIN gives this repair a hold margin of its own.
if {[env_var_exists_and_non_empty TOP_GRT_HOLD_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
}

# On trial F's routed top the update lanes' port registers lost 19 ps of
# setup between the global route (+3.5 ps, so not repaired) and the
# extracted route (-15.3 ps in the flow's view): the 64-load enable net of
# lane 3's port register reached its far loads with 164 ps of slew. On
# trial G, repaired to +20 ps, the drain's path from low_bank[0] to
# out_data[53] lost 47 ps, most of it on place9216's 20-load net (130 ps).
# The setup repair after the global route keeps 40 ps in hand.
set ::env(SETUP_SLACK_MARGIN) 40

# Incremental routes
# The flow's incremental routes after its repairs stop on any overflow that
# the first global route left (GRT-0116), since only the first call takes
# -allow_congestion. The few gcells over go on to the detailed router, as
# the first route's do.
if {[info commands ::vue_global_route] eq ""} {
  rename ::global_route ::vue_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::vue_global_route {*}$args]
  }
}

# The input ports' nets stay out of the hold repair after the global route
# too, as in the tree step (port_nets.tcl). The row balance below frees them.
source [file join [file dirname [info script]] port_nets.tcl]
foreach net [vue_port_nets] {
  $net setDoNotTouch 1
}
return
}

foreach net [vue_port_nets] {
  $net setDoNotTouch 0
}

# Bank rows on the global route's parasitics (row_balance.tcl)
source [file join [file dirname [info script]] row_balance.tcl]
vue_row_balance 1
write_guides $::env(RESULTS_DIR)/route.guide
