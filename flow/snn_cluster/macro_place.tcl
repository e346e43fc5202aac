# ============================================================================
# macro_place.tcl : four tiles around the channels
# ============================================================================

lassign $::env(CLUSTER_CHANNEL) channel_x channel_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile_master [[ord::get_db] findMaster snn_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Tiles, pin corners toward the channel junction
# ---------------------------------------------------------------------------
# Instance, column, row, orientation. Tile 2 keeps its pins on the strip
# above the bottom row, about 1,200 um from the junction.
set tiles {
  u_tile0 0 0 R0
  u_tile1 1 0 MY
  u_tile2 2 0 MY
  u_tile3 0 1 MX
}

set placed 0
foreach {name column row orient} $tiles {
  set cells [get_cells -filter "ref_name == snn_tile" $name]
  if {[llength $cells] != 1} {
    utl::error FLW 121 "no tile instance $name"
  }
  set x [expr {$column * ($tile_width + $channel_x)}]
  set y [expr {$row * ($tile_height + $channel_y)}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  incr placed

  set box [$inst getBBox]
  utl::info FLW 122 "$name $orient at ([format %.2f [expr {[$box xMin] / double($dbu)}]], [format %.2f [expr {[$box yMin] / double($dbu)}]])"
}

set all_tiles [get_cells -hierarchical -filter "ref_name == snn_tile"]
if {[llength $all_tiles] != $placed} {
  utl::error FLW 123 "[llength $all_tiles] tile instances, $placed placed"
}
