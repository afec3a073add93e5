# Global routing layers

# Clock nets run on Metal4 and Metal5, which carry about a third of the signal demand of Metal2 and Metal3,
# so a clock wire has fewer neighbours and extracts close to its estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
