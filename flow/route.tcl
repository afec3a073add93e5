# Global routing layers

# Reserve part of the lower layers
# Metal2 and Metal3 carry the cell pin access, and detailed routing of a run with 0.25 on both
# stalled on Metal2 spacing and shorts among the densest cells. Metal2 and Metal4 are also the only
# vertical layers in the macro channels: 0.45 on Metal2 and 0.35 on Metal3 closed with no overflow
# in 24 rounds, and 0.55 and 0.40 did not close in 30.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
