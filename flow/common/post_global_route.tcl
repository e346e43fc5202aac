# ============================================================================
# post_global_route.tcl : timing and antennas after global route
# ============================================================================

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

estimate_parasitics -global_routing
set report_stage grt
source [file join [file dirname [info script]] report_timing.tcl]
