# ============================================================================
# handoff_lef_check.tcl : abstract read back against the routed DEF
# ============================================================================

# Reads the level's DEF with the LEFs it was made with, then the hand-off
# abstract of the same level as a library cell, and checks the abstract
# against the layout: size, outline, obstructions, every pin with its
# layer and shapes, and the pins of each timing model. Prints one CHECK
# line per finding and stops at the end if any failed.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 361 "handoff_lef_check: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 362 "handoff_lef_check: $path is missing"
  }
  return $path
}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "CHECK pass  $text"
  } else {
    puts "CHECK FAIL  $text"
    incr failures
  }
}

# Die outline as a list of {x y} vertices, without a closing repeat of
# the first; some builds of the tools give the polygon's points as a Tcl
# list, others as a vector object
proc outline_points {block} {
  set polygon [[$block getDieAreaPolygon] getPoints]
  if {[catch {$polygon size} count]} {
    set points $polygon
  } else {
    set points {}
    for {set i 0} {$i < $count} {incr i} {
      set point [$polygon get $i]
      lappend points [list [$point x] [$point y]]
    }
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# Point strictly inside, or on the boundary of, a rectilinear polygon
proc inside {x y points} {
  set count [llength $points]
  set crossings 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} { incr crossings }
  }
  expr {$crossings % 2 == 1}
}

# A box lies within the outline when no edge of the outline runs through
# its interior and its centre is inside
proc box_within {box points} {
  lassign $box xl yl xh yh
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x1 > $xl && $x1 < $xh && max($y1, $y2) > $yl && min($y1, $y2) < $yh} { return 0 }
    if {$y1 == $y2 && $y1 > $yl && $y1 < $yh && max($x1, $x2) > $xl && min($x1, $x2) < $xh} { return 0 }
  }
  inside [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}] $points
}

proc area {boxes} {
  set sum 0
  foreach box $boxes {
    lassign $box xl yl xh yh
    incr sum [expr {($xh - $xl) * ($yh - $yl)}]
  }
  return $sum
}

proc overlapping {boxes} {
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] al ab ar at
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bl bb br bt
      if {min($ar, $br) > max($al, $bl) && min($at, $bt) > max($ab, $bb)} { return 1 }
    }
  }
  return 0
}

# The edge of the outline that a pin shape lies on
proc side {box points bounds} {
  lassign $box xl yl xh yh
  lassign $bounds left bottom right top
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && ($xl == $x1 || $xh == $x1) && $yh > min($y1, $y2) && $yl < max($y1, $y2)} {
      if {$x1 == $left} { return left }
      if {$x1 == $right} { return right }
      return notch_vertical
    }
    if {$y1 == $y2 && ($yl == $y1 || $yh == $y1) && $xh > min($x1, $x2) && $xl < max($x1, $x2)} {
      if {$y1 == $bottom} { return bottom }
      if {$y1 == $top} { return top }
      return notch_horizontal
    }
  }
  return none
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# ---------------------------------------------------------------------------
# Layout and abstract
# ---------------------------------------------------------------------------
foreach lef [required HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [required HANDOFF_DEF]]
set lef_file [need_file [required HANDOFF_LEF]]
read_lef -library $lef_file

set block  [ord::get_db_block]
set top    [$block getName]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  utl::error FLW 363 "handoff_lef_check: $lef_file holds no macro $top"
}

set points [outline_points $block]
set die    [$block getDieArea]
set bounds [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set units  [$block getDbUnitsPerMicron]
set outline_area 0
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
  set outline_area [expr {$outline_area + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($outline_area) / 2}]
puts "CHECK info  $top outline: $count vertices, [format %.2f [expr {double($outline_area) / $units / $units}]] um2"

# ---------------------------------------------------------------------------
# Size and outline
# ---------------------------------------------------------------------------
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "SIZE [expr {double([$master getWidth]) / $units}] BY [expr {double([$master getHeight]) / $units}] is the die's bounding box"
lassign [$master getOrigin] origin_x origin_y
verdict [expr {$origin_x == 0 && $origin_y == 0 && [$die xMin] == 0 && [$die yMin] == 0}] \
  "origin of abstract and die at 0 0"

set obstructions {}
foreach shape [$master getObstructions] {
  dict lappend obstructions [[$shape getTechLayer] getName] [box_of $shape]
}

if {$count > 4} {
  set overlap [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
  set within [expr {[llength $overlap] > 0}]
  foreach box $overlap { if {![box_within $box $points]} { set within 0 } }
  verdict [expr {$within && ![overlapping $overlap] && [area $overlap] == $outline_area}] \
    "OVERLAP covers exactly the outline ([llength $overlap] rectangles)"
}

# ---------------------------------------------------------------------------
# Obstructions by layer
# ---------------------------------------------------------------------------
set outside 0
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    if {![box_within $box $points]} {
      incr outside
      puts "CHECK info  obstruction on $layer outside the outline: $box"
    }
  }
  set covered [expr {![overlapping $boxes] && [area $boxes] == $outline_area}]
  puts "CHECK info  $layer: [llength $boxes] obstruction rectangles[expr {$covered ? ", the whole outline" : ""}]"
}
verdict [expr {$outside == 0}] "no obstruction outside the outline (notch free)"

# ---------------------------------------------------------------------------
# Pins against the DEF
# ---------------------------------------------------------------------------
set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

verdict [expr {[dict size $lef_pins] == [dict size $def_pins]}] \
  "[dict size $lef_pins] pins in the abstract, [dict size $def_pins] in the DEF"

set mismatched {}
set by_side {}
dict for {name def_pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend mismatched "$name (missing)"
    continue
  }
  lassign $def_pin direction use def_shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$direction ne $lef_direction || $use ne $lef_use} {
    lappend mismatched "$name ($lef_direction $lef_use, DEF $direction $use)"
    continue
  }
  # Supply straps are listed once by each writer, in pieces that need not
  # match; their layers must
  if {$use in {POWER GROUND}} {
    set def_layers [lsort -unique [lmap shape $def_shapes { lindex $shape 0 }]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
    if {$def_layers ne $lef_layers} {
      lappend mismatched "$name (layers $lef_layers, DEF $def_layers)"
    }
    continue
  }
  if {$def_shapes ne $lef_shapes} {
    lappend mismatched "$name (shapes differ)"
    continue
  }
  foreach shape $lef_shapes {
    set layer [lindex $shape 0]
    set where [side [lrange $shape 1 4] $points $bounds]
    dict incr by_side "$where $layer"
    if {$where eq "none" || ![box_within [lrange $shape 1 4] $points]} {
      lappend mismatched "$name (not on an edge of the outline)"
    }
  }
}
verdict [expr {[llength $mismatched] == 0}] \
  "every pin has the DEF's direction, use, layer and shapes, on an edge of the outline"
foreach item [lrange $mismatched 0 19] {
  puts "CHECK info  pin $item"
}
foreach where [lsort [dict keys $by_side]] {
  puts "CHECK info  signal pin shapes on [lindex $where 0], [lindex $where 1]: [dict get $by_side $where]"
}

# ---------------------------------------------------------------------------
# Timing models against the abstract
# ---------------------------------------------------------------------------
set signals {}
dict for {name lef_pin} $lef_pins {
  lassign $lef_pin direction use
  if {$use ni {POWER GROUND}} {
    dict set signals $name [string tolower $direction]
  }
}
# Each corner's model names the same library, so a model is found by its file
foreach lib [required HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}
foreach lib [required HANDOFF_LIBS] {
  set cell NULL
  foreach library [get_libs *] {
    if {[file normalize [get_property $library filename]] eq [file normalize $lib]} {
      set cell [$library find_liberty_cell $top]
    }
  }
  if {$cell eq "NULL"} {
    verdict 0 "[file tail $lib]: no cell $top"
    continue
  }
  set model {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
    dict set model $name [get_property $pin direction]
  }
  foreach bus [dict keys $buses] {
    dict unset model $bus
  }
  set same [expr {[lsort [dict keys $model]] eq [lsort [dict keys $signals]]}]
  if {$same} {
    dict for {name direction} $signals {
      if {[dict get $model $name] ne $direction} { set same 0 }
    }
  }
  verdict $same "[file tail $lib]: [dict size $model] signal pins with the abstract's names and directions"
}

if {$failures > 0} {
  utl::error FLW 364 "handoff_lef_check: $failures checks failed on $lef_file"
}
utl::info FLW 365 "handoff_lef_check: $lef_file agrees with [file tail [required HANDOFF_DEF]]"
