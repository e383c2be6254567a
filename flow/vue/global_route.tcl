# vue global route reserves

# With 10% on M5 and M7 the global route had no overflow, but it put 60 to
# 75% of the M3 and M5 tracks in the spine's middle to use and left M7 at 4%,
# and the detailed router then spent most of its time on M2 and M3 there. The
# reserve on M2 and M3 is raised for the route alone, so that the long runs
# climb to M5 and M7 and the lower layers stay free for pin access in the
# link strips. The placer keeps the floorplan's reserves, since with these it
# inflated the cells by half and diverged (GPL-0307).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.05
