# ============================================================================
# fastroute.tcl : cluster routing layers and global-route capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The channels hold few cells but carry every link, so the layers keep
# more of their tracks than in the tile
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
