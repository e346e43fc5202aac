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

# Standard-cell area of the cells that the pins of a macro reach, out to
# the first registers on each side, and with depth 2 one register stage
# further on the read side
proc pin_cell_area {macro depth} {
  set inputs  [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set cells [concat [get_fanin -to $inputs -flat -only_cells] [get_fanout -from $outputs -flat -only_cells]]

  if {$depth > 1} {
    set registers [get_cells -of_objects [get_fanout -from $outputs -flat -endpoints_only]]
    set register_outputs [get_pins -of_objects $registers -filter "direction == output"]
    lappend cells {*}[get_fanout -from $register_outputs -flat -only_cells]
  }

  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {$cell eq ""} {
      continue
    }
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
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

set area_t [pin_cell_area $syn 1]
set area_a [expr {[pin_cell_area $rb0 2] + [pin_cell_area $rb1 2]}]
set area_b [expr {[pin_cell_area $ns 1] + [pin_cell_area $pt 1]}]

set band_t [to_rows [expr {max($least, $area_t / ([macro_width $syn] * $fill))}] $row_height]
set band_a [to_rows [expr {max($least, $area_a / ([macro_width $rb0] * $fill))}] $row_height]
set band_b [to_rows [expr {max($least, $area_b / ([macro_width $ns] * $fill))}] $row_height]

utl::info FLW 116 "band T [format %7.0f $area_t] um2, [format %6.2f $band_t] um"
utl::info FLW 116 "band A [format %7.0f $area_a] um2, [format %6.2f $band_a] um"
utl::info FLW 116 "band B [format %7.0f $area_b] um2, [format %6.2f $band_b] um"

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
  set height [expr {[[$inst getMaster] getHeight] / $dbu}]
  if {$y + $height > $core_top} {
    utl::error FLW 117 "[$inst getName] ends [format %.2f [expr {$y + $height - $core_top}]] um above the core"
  }
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  utl::info FLW 113 "[format %-16s [$inst getName]] $orient at ([format %.2f [expr {[$box xMin] / $dbu}]], [format %.2f [expr {[$box yMin] / $dbu}]])"

  set y [to_rows [expr {[$box yMax] / $dbu - $core_bottom + $above}] $row_height]
  set y [expr {$core_bottom + $y}]
}

set band_top [expr {$core_top - $y}]
if {$band_top < $band_t} {
  utl::error FLW 114 "band T is [format %.2f $band_top] um, its cells need [format %.2f $band_t] um"
}
utl::info FLW 115 "band T [format %.2f $band_top] um at the top"
