# Global routing layers

# Reserve part of the lower layers
# Metal2 and Metal3 carry the cell pin access. Metal2 and Metal4 are also the only vertical layers in the macro channels, where the first try with 0.65 on Metal2 and 0.5 on Metal3 overflowed in over 6,000 cells of the grid, nearly all vertical. Most of the rest is left to the router.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
