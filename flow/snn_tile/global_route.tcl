# ============================================================================
# global_route.tcl : tile route capacity for the real route
# ============================================================================

# Pin access crowds Metal2, so it is derated hardest. At 0.65 one Metal2
# edge beside NS overflowed by a track, so 0.60 is used. These replace the
# lighter derating that placement judged congestion by.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
