# ============================================================================
# handoff_lef.tcl : LEF abstract of a routed level with its outline
# ============================================================================

# The abstract writer blocks each layer in use over the whole bounding
# box, the notch of an L-shaped outline included. Its obstructions are
# therefore written again as rectangles that cover exactly the die's
# outline, on the routing layers that it blocked, and on OVERLAP, which
# tells the placer at the next level where the block really is.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 351 "handoff_lef: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 352 "handoff_lef: $path is missing"
  }
  return $path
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

# Rectangles that tile a rectilinear outline, in database units: one
# slab between each pair of adjacent vertex heights, joined upward where
# the slabs above and below have the same extent
proc outline_rectangles {points} {
  set count [llength $points]
  set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  set open {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x1 y1
      lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    set spans {}
    foreach {left right} [lsort -integer $crossings] {
      lappend spans [list $left $right]
    }
    if {[llength $open] && [lindex $open 0] eq $spans} {
      lset open 2 $high
      continue
    }
    if {[llength $open]} {
      lassign $open previous bottom top
      foreach span $previous {
        lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $top]
      }
    }
    set open [list $spans $low $high]
  }
  lassign $open previous bottom top
  foreach span $previous {
    lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $top]
  }
  return $rectangles
}

# ---------------------------------------------------------------------------
# Abstract from the routed database
# ---------------------------------------------------------------------------
read_db [need_file [required HANDOFF_ODB]]

# The writer's own abstract is kept beside the result
set lef [required HANDOFF_LEF_OUT]
set raw [required HANDOFF_LEF_RAW]
write_abstract_lef -bloat_occupied_layers $raw

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set points [outline_points $block]
set rectangles [outline_rectangles $points]

# ---------------------------------------------------------------------------
# Obstructions over the outline only
# ---------------------------------------------------------------------------
set file [open $raw r]
set text [read $file]
close $file

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
  utl::error FLW 353 "handoff_lef: no obstructions in the written abstract"
}
set written [string range $text {*}$section]
set layers {}
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} $written] {
  if {[[[ord::get_db_tech] findLayer $name] getType] eq "ROUTING"} {
    lappend layers $name
  }
}
if {[llength $layers] == 0} {
  utl::error FLW 354 "handoff_lef: the written abstract blocks no routing layer"
}

proc microns {value units} {
  string trimright [string trimright [format %.3f [expr {double($value) / $units}]] 0] .
}

set shapes {}
foreach rectangle $rectangles {
  lappend shapes "     RECT  [join [lmap value $rectangle { microns $value $units }] { }] ;"
}
set obstructions "\n  OBS\n"
foreach layer [concat OVERLAP $layers] {
  append obstructions "    LAYER $layer ;\n[join $shapes \n]\n"
}
append obstructions "  END\n"

set text [string replace $text {*}$section $obstructions]
set file [open $lef w]
puts -nonewline $file $text
close $file

utl::info FLW 355 "handoff_lef: [llength $rectangles] rectangles of the outline on OVERLAP and [join $layers {, }]"
