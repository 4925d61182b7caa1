# Global routing layers and reserve
# The placer reads the platform's 0.25 on every layer. The global route sets its own reserve by
# layer (pre_global_route.tcl).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
