# Global route settings

# Keep signals on Metal2 to Metal5, under the TopMetal1 straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve routing capacity by layer
# Metal2 takes most of the pin access under the cells' Metal1, and a
# crowded Metal2 slows detailed routing most, so it keeps the largest
# reserve. At 0.65 the repairs after the first route left two vertical
# gcell edges one track over inside a lane, so it is 0.6. Metal5 runs
# horizontally and is the only layer over the macro rows.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
