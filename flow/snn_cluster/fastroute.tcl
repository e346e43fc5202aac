# ============================================================================
# fastroute.tcl : cluster routing layers and global-route capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The channels hold few cells but carry every link, so the layers keep
# more of their tracks than in the tile. Metal3 and Metal5 keep all of
# theirs: the strip past the notch corner has no rows, and the top's
# logic region is filled to about a third, so little pin access is needed.
set_global_routing_layer_adjustment Metal1    0.0
set_global_routing_layer_adjustment Metal2    0.15
set_global_routing_layer_adjustment Metal3    0.0
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.0
set_global_routing_layer_adjustment TopMetal1 0.05

# ---------------------------------------------------------------------------
# Metal1 in the strip past the notch corner
# ---------------------------------------------------------------------------
# About 130 links must pass the notch corner in the strip, against some
# 140 tracks of Metal3 and Metal5. Where the strip has no rows, Metal1
# carries no rail or cell pin and serves as a third horizontal layer.
# Everywhere else it is left to the cells.
lassign $::env(CLUSTER_CHANNEL) channel_x channel_y
lassign $::env(CLUSTER_NOTCH)   notch_x notch_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

set tile_master [[ord::get_db] findMaster snn_tile]
set strip_left  [expr {$notch_x - 60.0}]
set strip_right [expr {2 * [$tile_master getWidth] / double($dbu) + $channel_x}]

foreach box [list \
  [list 0.0 0.0 $strip_left $die_top] \
  [list $strip_left $notch_y $notch_x $die_top] \
  [list $strip_right 0.0 $die_right $notch_y]] {
  set_global_routing_region_adjustment $box -layer Metal1 -adjustment 1.0
}
