# GLOBAL ROUTING LAYERS DURING PLACEMENT
# The placer reads these for its routability estimate. The heavier per-layer
# figures for the router come in route_layers.tcl, because the placer inflates
# cells too far with them.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
