# ============================================================================
# pins.tcl : cluster ports on the notch and at the channel feet
# ============================================================================

lassign $::env(CLUSTER_CHANNEL) channel_x channel_y
lassign $::env(CLUSTER_NOTCH)   notch_x notch_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile_master [[ord::get_db] findMaster snn_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Pins stand one track pitch apart on alternating layers, so each layer
# keeps two pitches between its pins. The hook runs inside a procedure,
# so the pin depth is global.
set ::pin_depth 1.0

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins on a vertical edge at x, from y upward, cluster area on the left
proc place_on_vertical_edge {names x y step layers} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set center_y [expr {round(($y + $i * $step) / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $layer -pin_size [list $::pin_depth 0.2] \
      -location [list [expr {$x - $::pin_depth / 2}] $center_y]
    incr i
  }
}

# Pins on a horizontal edge at y, from x rightward, cluster area below
# (side -1) or above (side 1)
proc place_on_horizontal_edge {names y x step side layers} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set center_x [expr {round(($x + $i * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -pin_size [list 0.2 $::pin_depth] \
      -location [list $center_x [expr {$y + $side * $::pin_depth / 2}]]
    incr i
  }
}

# ---------------------------------------------------------------------------
# Event link, clock and reset on the notch's vertical edge
# ---------------------------------------------------------------------------
set event_ports [port_list {clk rst_n ev_ready ev_valid ev_data*}]
place_on_vertical_edge $event_ports $notch_x [expr {$notch_y + 5.0}] 0.84 {Metal3 Metal5}

# ---------------------------------------------------------------------------
# Spike link on the notch's horizontal edge
# ---------------------------------------------------------------------------
set spike_ports [port_list {sp_ready sp_valid sp_data*}]
place_on_horizontal_edge $spike_ports $notch_y [expr {$notch_x + 5.0}] 0.96 -1 {Metal2 Metal4}

# ---------------------------------------------------------------------------
# Ring at the foot of the channel between tiles 0 and 1
# ---------------------------------------------------------------------------
set ring_ports [port_list {ring_clk ring_rst_n ring_in_* ring_out_*}]
set ring_span  [expr {([llength $ring_ports] - 1) * 0.96}]
set ring_x     [expr {$tile_width + ($channel_x - $ring_span) / 2}]
place_on_horizontal_edge $ring_ports 0.0 $ring_x 0.96 1 {Metal2 Metal4}

# ---------------------------------------------------------------------------
# Scan at the foot of the channel between tiles 1 and 2
# ---------------------------------------------------------------------------
set scan_ports [port_list {scan_en test_mode scan_in* scan_out*}]
set scan_span  [expr {([llength $scan_ports] - 1) * 0.96}]
set scan_x     [expr {2 * $tile_width + $channel_x + ($channel_x - $scan_span) / 2}]
place_on_horizontal_edge $scan_ports 0.0 $scan_x 0.96 1 {Metal2 Metal4}

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 131 "ports without a pin: $unplaced"
}

# ---------------------------------------------------------------------------
# Outline obstruction opened at the notch pins
# ---------------------------------------------------------------------------
# The database stands for the cut-away quarter by an obstruction on every
# layer, flush with the notch edges, and the router counts a pin that
# touches it as a short. On each pin's layer the obstruction is cut back
# by the layer's spacing around the pin, so that the pin stays on the
# outline and no metal fits outside it. The pieces keep the outline's own
# mark, so that no DEF holds them.
set windows 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    continue
  }
  set box     [$obstruction getBBox]
  set layer   [$box getTechLayer]
  set spacing [$layer getSpacing]
  set outside [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set opened  0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set window [odb::newSetFromRect [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
                      [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
        if {[llength [odb::getRectangles [odb::andSet $outside $window]]] > 0} {
          set outside [odb::subtractSet $outside $window]
          incr opened
        }
      }
    }
  }
  if {$opened == 0} {
    continue
  }

  odb::dbObstruction_destroy $obstruction
  foreach rect [odb::getRectangles $outside] {
    set piece [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    $piece setIsSystemReserved 1
  }
  incr windows $opened
}
utl::info FLW 132 "$windows notch pins cleared of the outline obstruction"
