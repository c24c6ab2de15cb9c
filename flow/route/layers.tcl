# -----------------------------------------------------------------------------
# layers.tcl : global routing capacity by layer
# -----------------------------------------------------------------------------

# Metal2 carries the pin access and Metal3 the short hops, so the global
# router leaves them more room and the detailed router converges sooner.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
