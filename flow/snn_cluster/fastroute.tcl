# ============================================================================
# fastroute.tcl : cluster routing layers and global-route capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The channels hold few cells but carry every link, so the layers keep
# more of their tracks than in the tile. Metal3 and Metal5 keep all of
# theirs: the strip past the notch corner has no rows, and the top's
# logic region is filled to about a third, so little pin access is needed.
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.0
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.0
set_global_routing_layer_adjustment TopMetal1 0.05
