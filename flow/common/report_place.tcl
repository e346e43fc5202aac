# ============================================================================
# report_place.tcl : placed timing and congestion of one level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Timing from placement estimates
# ---------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/place_hold.rpt

# Worst path out of each macro, the SRAM reads in the tile
set macro_paths $reports/place_macro_paths.rpt
close [open $macro_paths w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -path_delay max -from [get_cells [$inst getName]] -format end \
      -group_path_count 1 >> $macro_paths
  }
}

# Slack in ns; the timer keeps seconds
set summary [open $reports/place_summary.rpt w]
puts $summary "corners       $::env(CORNERS)"
puts $summary "setup_worst   [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $summary "setup_tns     [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $summary "hold_worst    [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $summary "hold_tns      [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Core area. On the cluster's L-shaped outline the core is the die, and
# its area comes from the polygon by the shoelace formula. The points come
# as a Tcl list of pairs here, as a vector in OpenROAD.
set points [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $points 0]] != 2} {
  set vector $points
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    lappend points [list [[$vector get $i] getX] [[$vector get $i] getY]]
  }
}
if {[llength $points] > 5} {
  set count [llength $points]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]
} else {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

puts $summary "cells         $cells"
puts $summary "cell_area     [format %.0f $cell_area]"
puts $summary "macro_area    [format %.0f $macro_area]"
puts $summary "core_area     [format %.0f $core_area]"
puts $summary "utilization   [format %.3f [expr {$cell_area / ($core_area - $macro_area)}]]"

# ---------------------------------------------------------------------------
# Congestion by a trial global route, not saved
# ---------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
close $summary
