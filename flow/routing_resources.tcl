# Global routing resources
# Metal2 takes the cells' pin access and Metal3 the short hops between
# rows, so we reserve more of them than of the layers above. Set here, the
# adjustments reach the router but not the placer, which would inflate the
# cells by them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
