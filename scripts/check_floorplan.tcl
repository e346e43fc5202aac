# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set failures 0

proc record {verdict name detail} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc require {condition name detail} {
  record [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $name $detail
}

# Value of NAME in a make file written as 'export NAME = value'
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export +$name +\\??= *(.*)\$" $text -> value]} {
    error "$file sets no $name"
  }
  return [string trim $value]
}

# Value of a quoted KEY in a TOML file
proc toml_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key *= *\"(\[^\"\]*)\"" $text -> value]} {
    error "$file sets no $key"
  }
  return $value
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Points of a polygon as pairs, whether they come as a list or a vector
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend pairs [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  return $pairs
}

# Core area. A DEF keeps no core outline, only rows, so the core is the
# rows' bounding box, except on an L-shaped die, whose core is the die.
proc core_area {block} {
  set points [polygon_points [$block getDieAreaPolygon]]
  if {[llength $points] <= 5} {
    set core [$block getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
  }
  set twice 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($twice) / 2 * [microns 1] * [microns 1]}]
}

# Instance that drives a flop's scan input, looking through the buffers
# and inverter pairs that placement repair adds
proc scan_source {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Pin centre of a port, in microns
proc pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
               [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}] \
               [[$box getTechLayer] getName]]
}

# A check that cannot run fails
proc check_level {} {
  # ============================================================================
  # Design
  # ============================================================================
  # Level, its placed DEF and LEFs; the cluster also reads the tile's DEF
  set level $::env(CHECK_LEVEL)
  set config flow/$level/config.mk
  set limits signoff/$level.limits.toml

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  set die   [box_um [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top

  # ============================================================================
  # Checks common to both levels
  # ============================================================================

  # ---------------------------------------------------------------------------
  # Routing layers
  # ---------------------------------------------------------------------------
  set top_layer [setting $config MAX_ROUTING_LAYER]
  require {$top_layer eq [toml_value $limits top_layer]} routing_layers \
    "flow routes up to $top_layer, limit is [toml_value $limits top_layer]"

  set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  require {[llength $high_pins] == 0} pin_layers "[llength $high_pins] signal pins above $top_layer"

  # ---------------------------------------------------------------------------
  # Placement status
  # ---------------------------------------------------------------------------
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  require {$unplaced == 0} placed "$unplaced instances not placed"

  # ---------------------------------------------------------------------------
  # Scan flops
  # ---------------------------------------------------------------------------
  # Until the chains are stitched, every scan input loops from its own Q
  set flops   0
  set plain   {}
  set looped  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} {
      continue
    }
    incr flops
    if {![string match sg13g2_sdf* $master]} {
      lappend plain [$inst getName]
      continue
    }
    if {[scan_source $inst] eq [$inst getName]} {
      incr looped
    }
  }
  require {$flops > 0 && [llength $plain] == 0} scan_flops \
    "$flops flops, [llength $plain] without scan[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
  if {$looped == $flops - [llength $plain]} {
    record NOTE scan_chains "not stitched yet: every scan input loops from its own Q"
  } else {
    record NOTE scan_chains "[expr {$flops - $looped}] flops stitched, chain order not checked"
  }

  # ---------------------------------------------------------------------------
  # Keep-outs
  # ---------------------------------------------------------------------------
  lassign [setting $config MACRO_PLACE_HALO] keep_x keep_y
  set intruders {}
  foreach macro [macros $block] {
    lassign [box_um [$macro getBBox]] left bottom right top
    set left   [expr {$left - $keep_x + 0.01}]
    set right  [expr {$right + $keep_x - 0.01}]
    set bottom [expr {$bottom - $keep_y + 0.01}]
    set top    [expr {$top + $keep_y - 0.01}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
      if {$cell_right > $left && $cell_left < $right && $cell_top > $bottom && $cell_bottom < $top} {
        lappend intruders [$inst getName]
      }
    }
  }
  require {[llength $intruders] == 0} keep_outs \
    "[llength $intruders] cells within $keep_x um across or $keep_y um along a macro"

  # ---------------------------------------------------------------------------
  # Utilization
  # ---------------------------------------------------------------------------
  # Standard cells over the core less the macros; the core was sized for
  # 52% at the floorplan, and placement repair may add up to the density
  # that the placer was given.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free        [expr {[core_area $block] - $macro_area}]
  set utilization [expr {$cell_area / $free}]
  set density     [setting $config PLACE_DENSITY]

  # ============================================================================
  # Tile
  # ============================================================================
  if {$level eq "snn_tile"} {
    require {$utilization >= 0.50 && $utilization <= $density} utilization \
      "[format %.1f [expr {100 * $utilization}]]% of [format %.0f $free] um2, from 50% to [expr {100 * $density}]%"

    # Starting utilization, from the layout after the floorplan stage
    set start_area 0.0
    set handle [open $::env(CHECK_FLOORPLAN_DEF)]
    set in_components 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
          error "$::env(CHECK_FLOORPLAN_DEF) places $name, which no LEF holds"
        }
        if {![$master isBlock] && ![$master isFiller]} {
          set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
      }
    }
    close $handle
    set start [expr {$start_area / $free}]
    require {$start_area > 0 && $start <= 0.52} start_utilization \
      "[format %.1f [expr {100 * $start}]]% ([format %.0f $start_area] um2) after the floorplan stage, at most 52%"

    # -------------------------------------------------------------------------
    # Macro column, top to bottom
    # -------------------------------------------------------------------------
    set column {
      RM_IHPSG13_1P_512x64_c2_bm_bist *    MX
      RM_IHPSG13_2P_512x32_c2_bm_bist *rb0* R0
      RM_IHPSG13_2P_512x32_c2_bm_bist *rb1* MX
      RM_IHPSG13_2P_256x32_c2_bm_bist *    R0
      RM_IHPSG13_1P_256x48_c2_bm_bist *    MX
    }
    require {[llength [macros $block]] == 5} macro_count "[llength [macros $block]] macros, 5 expected"

    set above $die_top
    set core_left [microns [[$block getCoreArea] xMin]]
    foreach {master path orient} $column {
      set found {}
      foreach macro [macros $block] {
        if {[[$macro getMaster] getName] eq $master && [string match $path [$macro getName]]} {
          lappend found $macro
        }
      }
      if {[llength $found] != 1} {
        record FAIL macro_orientation "$master $path matches [llength $found] macros"
        continue
      }
      set macro [lindex $found 0]
      lassign [box_um [$macro getBBox]] left bottom right top
      require {[$macro getOrient] eq $orient} macro_orientation \
        "[$macro getName] is [$macro getOrient], $orient expected"
      require {$top <= $above && $left - $core_left < 1.0} macro_column \
        "[$macro getName] at ([format %.2f $left], [format %.2f $bottom]) on the left edge, below the one before"
      set above $bottom
    }

    # -------------------------------------------------------------------------
    # Pins near the top-right corner, two thirds on the top edge
    # -------------------------------------------------------------------------
    set reach 250.0
    set top_pins   0
    set right_pins 0
    set stray      {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [pin_center $block [$bterm getName]] x y
      if {abs($y - $die_top) < 1.0 && $die_right - $x <= $reach} {
        incr top_pins
      } elseif {abs($x - $die_right) < 1.0 && $die_top - $y <= $reach} {
        incr right_pins
      } else {
        lappend stray [$bterm getName]
      }
    }
    set share [expr {double($top_pins) / max(1, $top_pins + $right_pins)}]
    require {[llength $stray] == 0} pin_sides \
      "$top_pins on top, $right_pins on the right within $reach um of the corner, [llength $stray] elsewhere"
    require {$share >= 0.55 && $share <= 0.80} pin_share \
      "[format %.0f [expr {100 * $share}]]% on the top edge, about two thirds expected"
  }

  # ============================================================================
  # Cluster
  # ============================================================================
  if {$level eq "snn_cluster"} {
    require {$utilization <= $density} utilization \
      "[format %.1f [expr {100 * $utilization}]]% of [format %.0f $free] um2 outside the tiles, at most [expr {100 * $density}]%"

    # -------------------------------------------------------------------------
    # Tiles
    # -------------------------------------------------------------------------
    set tiles {
      u_tile0 0 0 R0
      u_tile1 1 0 MY
      u_tile2 2 0 MY
      u_tile3 0 1 MX
    }
    set tile_master [[ord::get_db] findMaster snn_tile]
    set tile_width  [microns [$tile_master getWidth]]
    set tile_height [microns [$tile_master getHeight]]
    set channels {}
    foreach {name column row orient} $tiles {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        record FAIL macro_orientation "no instance $name"
        continue
      }
      lassign [box_um [$inst getBBox]] left bottom
      require {[$inst getOrient] eq $orient} macro_orientation "$name is [$inst getOrient], $orient expected"
      if {$column > 0} {
        lappend channels [expr {($left - $column * $tile_width) / $column}]
      }
      if {$row > 0} {
        lappend channels [expr {($bottom - $row * $tile_height) / $row}]
      }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    require {$widest <= 30.0 && [tcl::mathfunc::min {*}$channels] > 0} channels \
      "channels from [format %.2f [tcl::mathfunc::min {*}$channels]] to [format %.2f $widest] um, at most 30"

    # -------------------------------------------------------------------------
    # SRAMs, five in every tile
    # -------------------------------------------------------------------------
    set tile_srams 0
    set handle [open $::env(CHECK_TILE_DEF)]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*-\s+\S+\s+RM_IHPSG13_} $line]} {
        incr tile_srams
      }
    }
    close $handle
    set tile_count [llength [macros $block]]
    set srams [expr {$tile_count * $tile_srams}]
    require {$tile_count == 4 && $srams == 20} macro_count "$tile_count tiles of $tile_srams SRAMs, $srams in all, 20 expected"

    # -------------------------------------------------------------------------
    # Ports
    # -------------------------------------------------------------------------
    # The notch corner is the one point of the outline off the bounding box
    set notch {}
    foreach point [polygon_points [$block getDieAreaPolygon]] {
      lassign [lmap value $point {microns $value}] x y
      if {abs($x - $die_left) > 1.0 && abs($x - $die_right) > 1.0 && abs($y - $die_bottom) > 1.0 && abs($y - $die_top) > 1.0} {
        set notch [list $x $y]
      }
    }
    if {$notch eq ""} {
      record FAIL outline "the die is no L: no notch corner"
      set notch [list $die_right $die_top]
    }
    lassign $notch notch_x notch_y
    set near 150.0
    set feet [list \
      ring [expr {$tile_width}]          [expr {[lindex [box_um [[$block findInst u_tile1] getBBox]] 0]}] \
      scan [expr {[lindex [box_um [[$block findInst u_tile1] getBBox]] 2]}] \
           [expr {[lindex [box_um [[$block findInst u_tile2] getBBox]] 0]}] \
    ]
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$bterm getName]
      lassign [pin_center $block $name] x y
      if {[regexp {^(ev_|clk$|rst_n$)} $name]} {
        set good [expr {abs($x - $notch_x) < 1.0 && $y > $notch_y && $y - $notch_y <= $near}]
      } elseif {[regexp {^sp_} $name]} {
        set good [expr {abs($y - $notch_y) < 1.0 && $x > $notch_x && $x - $notch_x <= $near}]
      } elseif {[regexp {^ring_} $name]} {
        set good [expr {abs($y - $die_bottom) < 1.0 && $x > [lindex $feet 1] && $x < [lindex $feet 2]}]
      } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set good [expr {abs($y - $die_bottom) < 1.0 && $x > [lindex $feet 4] && $x < [lindex $feet 5]}]
      } else {
        set good 0
      }
      if {!$good} {
        lappend misplaced $name
      }
    }
    require {[llength $misplaced] == 0} pin_sides \
      "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
  }
}

if {[catch check_level message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
  puts "check_floorplan $::env(CHECK_LEVEL): $failures failed"
  exit 1
}
puts "check_floorplan $::env(CHECK_LEVEL): passed"
exit 0
