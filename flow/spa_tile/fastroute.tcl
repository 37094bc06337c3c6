# ROUTING LAYERS
# The first detailed route ended its third pass with 6,786 violations, 3,306
# of them end-of-line keep-outs on M2, where global routing had used 45% of
# the tracks. Global routing now leaves more of M2 and M3 free and moves
# the load up to M4 to M6.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
