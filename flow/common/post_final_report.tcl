# ============================================================================
# post_final_report.tcl : timing by corner on extracted wires
# ============================================================================

set report_stage final
source [file join [file dirname [info script]] report_timing.tcl]
