# vue_bank global route reserves

# The first detailed pass on the bank left most of its violations on M2
# (end-of-line keep-outs and rechecks), and the M5 straps every 2.7 um push
# more wiring onto M2 and M3. The route reserves more of those two layers, so
# that longer runs climb to M4 and M5, as on the top. The placer keeps the
# platform's reserves.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.25
