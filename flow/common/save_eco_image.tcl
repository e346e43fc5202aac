# ============================================================================
# save_eco_image.tcl : layout picture with an ECO's new cells, or the
# spare cells, marked
# ============================================================================
# IMAGE_START names the start layout's DEF, whose components are not
# marked; IMAGE_PREFIX in its place marks the cells whose names start
# with it (spare_ for the spare cells), and IMAGE_NAMES the cells named
# (the spares that a metal-only ECO binds).

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# New cells are those that the start layout's components do not hold
set block [ord::get_db_block]
set start [dict create]
set prefix ""
set names  {}
if {[info exists ::env(IMAGE_NAMES)] && $::env(IMAGE_NAMES) ne ""} {
  set names $::env(IMAGE_NAMES)
} elseif {[info exists ::env(IMAGE_PREFIX)] && $::env(IMAGE_PREFIX) ne ""} {
  set prefix $::env(IMAGE_PREFIX)
} else {
  set handle [open $::env(IMAGE_START)]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set start $name 1
    }
  }
  close $handle
}

# Centres of the new cells in microns from the die's lower left corner,
# for the marks drawn over the picture
set die    [ord::get_die_area]
set marks  [open $::env(IMAGE_MARKS) w]
puts $marks [format "die %.2f %.2f" [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [dict exists $start [$inst getName]]} {
    continue
  }
  if {$prefix ne "" && ![string match ${prefix}* [$inst getName]]} {
    continue
  }
  if {[llength $names] > 0 && [$inst getName] ni $names} {
    continue
  }
  set box [$inst getBBox]
  puts $marks [format "%.2f %.2f" \
    [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [lindex $die 0]}] \
    [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - [lindex $die 1]}]]
  incr marked
}
close $marks
utl::info FLW 190 "$marked cells marked"

set size [expr {max([lindex $die 2] - [lindex $die 0], [lindex $die 3] - [lindex $die 1])}]
save_image -resolution [expr {$size / $::env(IMAGE_PIXELS)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
