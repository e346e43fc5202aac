# ============================================================================
# scan_buffers.tcl : a buffer beside each scan input pin
# ============================================================================

# The scan inputs enter in the channel below the tiles, up to 1.85 mm from
# their first cells. Without a buffer at the pin, the cluster's timing
# model takes that whole wire as the port's load, so its driver reads slower
# there than in flat timing and the model's hold looks better than it is.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 4.0}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
    -location [list $x $y] -buffer_name scan_in_buffer -net_name scan_in_net]
  set_dont_touch $buffer
  incr buffered
}
utl::info FLW 120 "$buffered scan inputs buffered at their pins"

detailed_placement
