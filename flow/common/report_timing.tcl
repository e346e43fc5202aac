# ============================================================================
# report_timing.tcl : setup, hold and clocks by corner
# ============================================================================

# Sourced at the end of a stage hook, which names the stage in
# report_stage; parasitics are already estimated or read
set reports $::env(REPORTS_DIR)
set stem    $reports/$report_stage

# ---------------------------------------------------------------------------
# Paths by corner
# ---------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > ${stem}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > ${stem}_hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -format end > ${stem}_hold_ends_$corner.rpt
}

# ---------------------------------------------------------------------------
# Clocks and limits
# ---------------------------------------------------------------------------
report_clock_skew > ${stem}_clocks.rpt
report_clock_latency >> ${stem}_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_limits.rpt

# ---------------------------------------------------------------------------
# Summary in ns; the timer keeps seconds
# ---------------------------------------------------------------------------
set summary [open ${stem}_summary.rpt w]
foreach scene [sta::scenes] {
  set corner [$scene name]
  puts $summary [format "%-5s setup_worst  %8.3f" $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
  puts $summary [format "%-5s setup_tns    %8.3f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
  puts $summary [format "%-5s hold_worst   %8.3f" $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  puts $summary [format "%-5s hold_tns     %8.3f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
puts $summary [format "cells        %8d" $cells]
puts $summary [format "cell_area    %8.0f" $cell_area]
close $summary
