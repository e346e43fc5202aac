# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The constraints count port delays from the registers' mean clock
# arrival, which exists only once the tree is built. The flow's own copy
# of the level's constraints is read again for that.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# SRAM clock branches, then the constraints again for the derates that
# the branches were judged without
if {[info exists ::env(MACRO_CLOCK_ADVANCE)] && $::env(MACRO_CLOCK_ADVANCE) ne ""} {
  macro_clock_attach
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  set_propagated_clock [all_clocks]
}

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report_stage cts
source [file join [file dirname [info script]] report_timing.tcl]
