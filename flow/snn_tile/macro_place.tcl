# ============================================================================
# macro_place.tcl : tile macro column and logic bands
# ============================================================================

proc find_macro {master_pattern {path_pattern *}} {
  set cells [get_cells -hierarchical -filter "ref_name =~ $master_pattern" $path_pattern]
  if {[llength $cells] != 1} {
    utl::error FLW 111 "$master_pattern $path_pattern matches [llength $cells] macros, not one"
  }
  return $cells
}

proc macro_width {macro} {
  set master [[[ord::get_db_block] findInst [get_full_name $macro]] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Standard cells that the pins of a macro reach, out to the first
# registers on each side, and with depth 2 one register stage further on
# the read side
proc pin_cells {macro depth} {
  set inputs  [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set cells [concat [get_fanin -to $inputs -flat -only_cells] [get_fanout -from $outputs -flat -only_cells]]

  if {$depth > 1} {
    set registers [get_cells -of_objects [get_fanout -from $outputs -flat -endpoints_only]]
    set register_outputs [get_pins -of_objects $registers -filter "direction == output"]
    lappend cells {*}[get_fanout -from $register_outputs -flat -only_cells]
  }

  set found {}
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$name ne "" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Signal pins of a macro on nets that reach more than a tie cell
proc bus_pins {macro} {
  set count 0
  foreach pin [get_pins -of_objects $macro -filter "direction != internal"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $net name] in {VDD VSS}} {
      continue
    }
    set others 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {![string match *tie* [get_property [get_cells -of_objects $other] ref_name]]} {
        incr others
      }
    }
    if {$others > 1} {
      incr count
    }
  }
  return $count
}

# Soft blockage at the right end of the band between two macros
proc band_mouth {lower upper} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set low   [[$block findInst [get_full_name $lower]] getBBox]
  set high  [[$block findInst [get_full_name $upper]] getBBox]
  set right [expr {min([$low xMax], [$high xMax])}]

  set blockage [odb::dbBlockage_create $block \
    [expr {$right - 40 * $dbu}] [$low yMax] [expr {$right + 20 * $dbu}] [$high yMin]]
  $blockage setSoft
}

proc to_rows {value row_height} {
  return [expr {ceil($value / $row_height - 1e-6) * $row_height}]
}

# ---------------------------------------------------------------------------
# Core and row grid
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

# ---------------------------------------------------------------------------
# Macros by master, the two ring-buffer banks by path
# ---------------------------------------------------------------------------
set syn [find_macro RM_IHPSG13_1P_512x64_*]
set rb0 [find_macro RM_IHPSG13_2P_512x32_* *rb0*]
set rb1 [find_macro RM_IHPSG13_2P_512x32_* *rb1*]
set ns  [find_macro RM_IHPSG13_2P_256x32_*]
set pt  [find_macro RM_IHPSG13_1P_256x48_*]

# ---------------------------------------------------------------------------
# Band heights from their cells
# ---------------------------------------------------------------------------
# A band is as tall as its cells need at the placement density over the
# width of its macros, and at least eight rows for the pin escapes. Band
# A also holds both accumulate loops, one register stage past the RB
# read registers.
set fill  $::env(PLACE_DENSITY)
set least [expr {8 * $row_height}]

set cells_t [pin_cells $syn 1]
set cells_a [lsort -unique [concat [pin_cells $rb0 2] [pin_cells $rb1 2]]]
set cells_b [lsort -unique [concat [pin_cells $ns 1] [pin_cells $pt 1]]]

set area_t [cell_area $cells_t]
set area_a [cell_area $cells_a]
set area_b [cell_area $cells_b]

set band_t [to_rows [expr {max($least, $area_t / ([macro_width $syn] * $fill))}] $row_height]
set band_a [to_rows [expr {max($least, $area_a / ([macro_width $rb0] * $fill))}] $row_height]
set band_b [to_rows [expr {max($least, $area_b / ([macro_width $ns] * $fill))}] $row_height]

utl::info FLW 116 "band T [format %7.0f $area_t] um2, [format %6.2f $band_t] um"
utl::info FLW 116 "band A [format %7.0f $area_a] um2, [format %6.2f $band_a] um"
utl::info FLW 116 "band B [format %7.0f $area_b] um2, [format %6.2f $band_b] um"

# ---------------------------------------------------------------------------
# Height between the macros, shared by cells and buses
# ---------------------------------------------------------------------------
# Every band also carries its macros' buses sideways to the spine. Each
# connected pin's wire takes a horizontal track on Metal3 or Metal5, 0.42
# um apart with about 60% of them left after derating, so 0.35 um of band
# height. The height between the macros is shared out in proportion to
# cells and buses together.
set track_share 0.35

set pins_t [bus_pins $syn]
set pins_a [expr {[bus_pins $rb0] + [bus_pins $rb1]}]
set pins_b [expr {[bus_pins $ns] + [bus_pins $pt]}]

set need_t [expr {$band_t + $track_share * $pins_t}]
set need_a [expr {$band_a + $track_share * $pins_a}]
set need_b [expr {$band_b + $track_share * $pins_b}]
set need   [expr {$need_t + $need_a + $need_b}]

# Macros, the two back-to-back gaps and a row each for snapping to rows
set macro_height [expr {2 * $row_height}]
foreach macro [list $syn $rb0 $rb1 $ns $pt] {
  set master [[$block findInst [get_full_name $macro]] getMaster]
  set macro_height [expr {$macro_height + [$master getHeight] / $dbu + $row_height}]
}
set room [expr {$core_top - $core_bottom - $macro_height}]
if {$room < $band_t + $band_a + $band_b} {
  utl::error FLW 114 "bands need [format %.2f [expr {$band_t + $band_a + $band_b}]] um of cells, the column leaves [format %.2f $room] um"
}

set band_a [expr {max($band_a, floor($room * $need_a / $need / $row_height) * $row_height)}]
set band_b [expr {max($band_b, floor($room * $need_b / $need / $row_height) * $row_height)}]
utl::info FLW 119 "bus pins: band T $pins_t, band A $pins_a, band B $pins_b; [format %.2f $room] um between the macros"

# ---------------------------------------------------------------------------
# Column, bottom up from PT on the core edge
# ---------------------------------------------------------------------------
# Each entry: macro, orientation, space above it. Pins face the bands;
# macros that stand back to back keep one row apart. Band T at the top
# takes what height is left, next to the tile's pins.
set column [list \
  $pt  MX $band_b \
  $ns  R0 $row_height \
  $rb1 MX $band_a \
  $rb0 R0 $row_height \
  $syn MX 0.0 \
]

set y $core_bottom
foreach {macro orient above} $column {
  set inst [$block findInst [get_full_name $macro]]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  utl::info FLW 113 "[format %-16s [$inst getName]] $orient at ([format %.2f [expr {[$box xMin] / $dbu}]], [format %.2f [expr {[$box yMin] / $dbu}]]), [format %.2f $above] um above"

  set y [expr {$core_bottom + [to_rows [expr {[$box yMax] / $dbu - $core_bottom + $above}] $row_height]}]
}

utl::info FLW 115 "band T [format %.2f [expr {$core_top - $y}]] um at the top"

# ---------------------------------------------------------------------------
# Band mouths
# ---------------------------------------------------------------------------
# Every bus of a band leaves it at its right end, past the shorter of its
# two macros, into the spine. A soft blockage keeps the global placer's
# cells out of the last 40 um of each band and the first 20 um of spine
# beside it, so that the buses find free tracks there.
band_mouth $rb1 $rb0
band_mouth $pt  $ns

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The band mouths are the floorplan's own blockages, which the spares keep
# clear of when the tapcell step sets them (tapcell.tcl)
source [file join [file dirname [info script]] .. common spares.tcl]
spares::keep_blockages
