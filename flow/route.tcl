# Global routing layers

# Reserve part of the lower layers
# Metal2 and Metal3 carry the cell pin access, and detailed routing of a run with 0.25 on both
# stalled on Metal2 spacing and shorts among the densest cells. Metal2 and Metal4 are also the only
# vertical layers in the macro channels. On the tree database, 0.40 on Metal2 and 0.30 on Metal3
# closed with no overflow in 18 rounds. 0.45 and 0.35 closed in 20, but the incremental routing of
# the timing repair then stopped on congestion (GRT-0232).
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.05
