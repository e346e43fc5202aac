# ============================================================================
# tapcell.tcl : row cuts and free stretches around the tiles
# ============================================================================

# Channels keep rows for link buffers, one row and five sites clear of
# each tile
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 10.0

# ---------------------------------------------------------------------------
# Free stretches of strip and channel
# ---------------------------------------------------------------------------
lassign $::env(CLUSTER_CHANNEL) channel_x channel_y
lassign $::env(CLUSTER_NOTCH)   notch_x notch_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tile_master [[ord::get_db] findMaster snn_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]

# A blockage keeps cells out of a box: a soft one only the placer's, so
# that repair buffers may still stand on the wires that pass, a hard one
# all. Where the rows are cut too, no rail and no grid via stack takes the
# tracks of those wires. The hook runs inside a procedure, so the block is
# passed.
proc keep_free {block left bottom right top kind} {
  set dbu    [$block getDbUnitsPerMicron]
  set left   [expr {round($left * $dbu)}]
  set bottom [expr {round($bottom * $dbu)}]
  set right  [expr {round($right * $dbu)}]
  set top    [expr {round($top * $dbu)}]
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  if {$kind ne "cut"} {
    return
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x_min  [$box xMin]
    set x_max  [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row

    set left_sites  [expr {($left - $x_min) / $width}]
    set right_start [expr {$x_min + (($right - $x_min + $width - 1) / $width) * $width}]
    set right_sites [expr {($x_max - $right_start) / $width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $x_min $y $orient HORIZONTAL $left_sites $width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_start $y $orient HORIZONTAL $right_sites $width
    }
  }
}

# Every link to tile 2, the spike ports, the scan ports and the ring pass
# the notch corner in the 30 um strip above the bottom row. The strip is
# kept free from 60 um left of the corner to the channel above tile 2, so
# that the top's own logic stays in its region.
set strip_bottom [expr {$notch_y - $channel_y}]
set strip_end    [expr {2 * $tile_width + $channel_x}]
keep_free $block [expr {$notch_x - 60.0}] $strip_bottom $strip_end $notch_y cut

# The scan chains and the ring turn from the strip into the channel
# between tiles 1 and 2, so its top 120 um is kept free as well
keep_free $block $strip_end [expr {$strip_bottom - 120.0}] [expr {$strip_end + $channel_x}] $strip_bottom cut

# The ring and scan pins of tiles 0 and 1 face each other across the
# channel between them, from their lowest pin up to the strip. The placer
# keeps that part and 200 um below it free, so that the ring node is
# placed clear of their wires, while repair buffers may stand there. The
# rows stay, because the grid can't reach the rows at the channel's foot
# without them.
set lowest_pin $strip_bottom
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMax] == [$tile_master getWidth]} {
    set lowest_pin [expr {min($lowest_pin, [$box yMin] / double($dbu))}]
  }
}
keep_free $block $tile_width [expr {$lowest_pin - 200.0}] [expr {$tile_width + $channel_x}] $strip_bottom soft

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The spares inserted by the floorplan hook go to their sites, clear of
# the tiles, their pin rows and the free stretches above
source [file join [file dirname [info script]] .. common spares.tcl]
spares::keep_blockages
spares::place
