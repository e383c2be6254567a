# vue global routing layers and capacity, as the placer sees them

# Between the south strip and the first row of banks, the spine carries the
# four ingress lanes north, row 0's drain words north and its requests and
# configuration south, with the scan chains and the register bus. With the
# platform's 25% reserve on every layer this stretch overflowed on the
# vertical layers. The reserve on M5 and M7 is cut to 10%. The global route
# itself takes its own reserves (global_route.tcl).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
