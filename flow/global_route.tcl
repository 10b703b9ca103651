# Metal2 crowds first beside the rails, so it keeps the most spare capacity
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# the early memory branch keeps to the upper layers, as the tree assumed
source $::env(ROUTE_LAYERS_HOOK)
