# ============================================================================
# spares.tcl : spare cells, inserted in the floorplan stage
# ============================================================================

# Names: spare_SITE_KIND_N, spare_SITE_KIND_tie and spare_SITE_KIND_tie_net

namespace eval spares {
  variable prefix spare_
}

# The cells of each kind, and their inputs
proc spares::kinds {} {
  set db    [ord::get_db]
  set kinds {}
  foreach {kind cells} $::env(SPARE_KINDS) {
    set inputs 0
    foreach cell $cells {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        utl::error FLW 401 "spare kind $kind: no cell $cell in the libraries"
      }
      incr inputs [llength [spares::input_mterms $master]]
    }
    if {$inputs > 8} {
      utl::error FLW 402 "spare kind $kind has $inputs inputs on one tie, eight at most"
    }
    dict set kinds $kind $cells
  }
  return $kinds
}

proc spares::input_mterms {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend found $mterm
    }
  }
  return $found
}

# The groups of every site: {site unit kind tie} in site order
proc spares::groups {} {
  set groups {}
  set index 0
  foreach {site unit x y} $::env(SPARE_SITES) {
    foreach group $::env(SPARE_SITE_GROUPS) {
      lassign $group kind tie
      if {$index % 2 == 1} {
        set tie [expr {$tie eq "low" ? "high" : "low"}]
      }
      lappend groups [list $site $unit $kind $tie]
    }
    incr index
  }
  return $groups
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
proc spares::insert {} {
  variable prefix
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set kinds [spares::kinds]

  set tie_cell(low)  [lindex $::env(TIELO_CELL_AND_PORT) 0]
  set tie_port(low)  [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set tie_cell(high) [lindex $::env(TIEHI_CELL_AND_PORT) 0]
  set tie_port(high) [lindex $::env(TIEHI_CELL_AND_PORT) 1]

  set cells 0
  set ties  0
  set area  0.0
  set dbu   [$block getDbUnitsPerMicron]
  foreach group [spares::groups] {
    lassign $group site unit kind tie
    set stem "${prefix}${site}_${kind}"
    if {[$block findInst ${stem}_tie] ne "NULL"} {
      utl::error FLW 403 "spare group $stem is there already"
    }

    set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell($tie)] ${stem}_tie]
    set tie_net  [odb::dbNet_create $block ${stem}_tie_net]
    $tie_net setSigType SIGNAL
    [$tie_inst findITerm $tie_port($tie)] connect $tie_net
    $tie_inst setDoNotTouch 1
    incr ties

    set number 0
    foreach cell [dict get $kinds $kind] {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${stem}_$number]
      foreach mterm [spares::input_mterms $master] {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
      $inst setDoNotTouch 1
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
      incr number
    }
    $tie_net setDoNotTouch 1
    set tie_master [$tie_inst getMaster]
    set area [expr {$area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 404 "spares: $cells cells and $ties ties at [expr {[llength $::env(SPARE_SITES)] / 4}] sites, [format %.1f $area] um2"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Boxes in DBU: {xMin yMin xMax yMax}
proc spares::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The floorplan's own blockages, recorded on the block as a property, so
# that the tapcell step can tell them from the macro placer's
proc spares::keep_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set property [odb::dbStringProperty_find $block spare_keep_outs]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $block spare_keep_outs $boxes
  utl::info FLW 411 "spares keep clear of [llength $boxes] blockages of the floorplan"
}

# Keep-outs: each macro with its halo, the strip beyond each of its pin
# faces, every hard blockage and the floorplan's own soft ones
proc spares::keep_outs {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set clear  [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]

  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]

    # Pin faces: the edge that each signal pin lies on
    set faces {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set distances [list \
        left   [expr {[$pin xMin] - $x0}] right [expr {$x1 - [$pin xMax]}] \
        bottom [expr {[$pin yMin] - $y0}] top   [expr {$y1 - [$pin yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict set faces $nearest 1
    }
    foreach face [dict keys $faces] {
      switch $face {
        left   { lappend boxes [list [expr {$x0 - $clear}] $y0 $x0 $y1] }
        right  { lappend boxes [list $x1 $y0 [expr {$x1 + $clear}] $y1] }
        bottom { lappend boxes [list $x0 [expr {$y0 - $clear}] $x1 $y0] }
        top    { lappend boxes [list $x0 $y1 $x1 [expr {$y1 + $clear}]] }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set property [odb::dbStringProperty_find $block spare_keep_outs]
  if {$property eq "NULL"} {
    utl::error FLW 412 "spares: the floorplan's blockages were not recorded (spares::keep_blockages)"
  }
  lappend boxes {*}[$property getValue]
  return $boxes
}

# A site's y in um: a number, or band:LOWER:UPPER
proc spares::site_y {y} {
  if {![string match band:* $y]} {
    return $y
  }
  lassign [split $y :] - lower upper
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach pattern [list $lower $upper] {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match *${pattern}* [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 405 "spare site $y: *${pattern}* matches [llength $found] macros, not one"
    }
    lappend boxes [[lindex $found 0] getBBox]
  }
  lassign $boxes low high
  return [expr {([$low yMax] + [$high yMin]) / 2.0 / $dbu}]
}

proc spares::place {} {
  variable prefix
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set keep_outs [spares::keep_outs]
  set per_row $::env(SPARE_SITE_WIDTH)

  # Rows by their bottom edge
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }

  set placed {}
  set count 0
  foreach {site unit x y} $::env(SPARE_SITES) {
    set x [expr {round($x * $dbu)}]
    set y [expr {round([spares::site_y $y] * $dbu)}]

    # The site's groups, row by row from the row nearest its y
    set site_groups {}
    foreach group [spares::groups] {
      if {[lindex $group 0] eq $site} {
        lappend site_groups $group
      }
    }
    set row_count [expr {([llength $site_groups] + $per_row - 1) / $per_row}]

    set base_row ""
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set base_row $row
      }
    }
    set row_height [[$base_row getSite] getHeight]
    set site_width [[$base_row getSite] getWidth]
    set bottom [expr {[[$base_row getBBox] yMin] - ($row_count / 2) * $row_height}]

    for {set r 0} {$r < $row_count} {incr r} {
      set row_y [expr {$bottom + $r * $row_height}]
      set row ""
      foreach candidate $rows {
        set box [$candidate getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= $x && [$box xMax] > $x} {
          set row $candidate
        }
      }
      if {$row eq ""} {
        utl::error FLW 406 "spare site $site: no row at ([expr {$x / double($dbu)}], [expr {$row_y / double($dbu)}])"
      }
      set origin [[$row getBBox] xMin]
      set cursor [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      foreach group [lrange $site_groups [expr {$r * $per_row}] [expr {$r * $per_row + $per_row - 1}]] {
        lassign $group - - kind
        set stem "${prefix}${site}_${kind}"
        set insts [list [$block findInst ${stem}_tie]]
        set number 0
        while {[set inst [$block findInst ${stem}_$number]] ne "NULL"} {
          lappend insts $inst
          incr number
        }
        foreach inst $insts {
          if {$inst eq "NULL"} {
            utl::error FLW 407 "spare group $stem is missing"
          }
          set width [[$inst getMaster] getWidth]
          set box [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]
          if {$cursor < [$core xMin] || [lindex $box 2] > [$core xMax] || [lindex $box 2] > [[$row getBBox] xMax]} {
            utl::error FLW 408 "spare [$inst getName] runs off its row at [expr {$cursor / double($dbu)}] um"
          }
          foreach keep_out [concat $keep_outs $placed] {
            if {[spares::overlaps $box $keep_out]} {
              utl::error FLW 409 "spare [$inst getName] at ([expr {$cursor / double($dbu)}], [expr {$row_y / double($dbu)}]) meets a macro, its halo or pin rows, a blockage or another spare"
            }
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $row_y
          $inst setPlacementStatus FIRM
          lappend placed $box
          set cursor [expr {$cursor + $width}]
          incr count
        }
      }
    }
  }
  utl::info FLW 410 "spares: $count cells and ties placed and fixed at [expr {[llength $::env(SPARE_SITES)] / 4}] sites"
}
