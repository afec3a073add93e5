# Global routing layers

# Reserve more of the lower layers
# Metal2 and Metal3 carry the cell pin access, and crowding them slows detailed routing most, so global routing leaves them more room than the placer assumed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
