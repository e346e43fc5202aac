# ============================================================================
# tapcell.tcl : row cuts around the tiles
# ============================================================================

# Channels keep rows for link buffers, one row and five sites clear of
# each tile
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 10.0

# ---------------------------------------------------------------------------
# Strip at the notch corner
# ---------------------------------------------------------------------------
# Every link to tile 2, the spike ports, the scan ports and the ring pass
# the notch corner in the 30 um strip above the bottom row. Cells are kept
# out of the strip for 60 um on each side of the corner, so that its
# tracks serve those wires.
lassign $::env(CLUSTER_CHANNEL) channel_x channel_y
lassign $::env(CLUSTER_NOTCH)   notch_x notch_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach 60.0

odb::dbBlockage_create $block \
  [expr {round(($notch_x - $reach) * $dbu)}] [expr {round(($notch_y - $channel_y) * $dbu)}] \
  [expr {round(($notch_x + $reach) * $dbu)}] [expr {round($notch_y * $dbu)}]
