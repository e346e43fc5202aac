# ============================================================================
# pins.tcl : tile pins near the top-right corner
# ============================================================================

# Every pin lies within 250 um of the top-right corner, so the four
# tiles' pins meet at the junction of the cluster channels. The links to
# the top take the top edge; ring, resets of the ring and scan take the
# right edge, which faces the channel down to the cluster's bottom edge.
set reach  250.0
set corner 5.0

set die [ord::get_die_area]
lassign $die die_left die_bottom die_right die_top

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set top_edge   "top:[expr {$die_right - $reach}]-[expr {$die_right - $corner}]"
set right_edge "right:[expr {$die_top - $reach}]-[expr {$die_top - $corner}]"

set_io_pin_constraint -region $top_edge   -pin_names [port_names {clk rst_n tev_* tsp_*}]
set_io_pin_constraint -region $right_edge -pin_names [port_names {ring_* scan_* test_mode}]
