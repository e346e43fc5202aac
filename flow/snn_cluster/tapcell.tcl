# ============================================================================
# tapcell.tcl : row cuts around the tiles
# ============================================================================

# Channels keep rows for link buffers, one row and five sites clear of
# each tile
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 10.0
