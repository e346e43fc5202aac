# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The constraints count port delays from the registers' mean clock
# arrival, which exists only once the tree is built. The flow's own copy
# of the level's constraints is read again for that.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# Hold of some input ports repaired with time in hand, where the level's
# constraints time them from a mean clock arrival that a wider analysis
# moves: the cluster's flat timing takes the mean over the tiles'
# registers too
proc input_hold_margin {} {
  if {[info exists ::env(INPUT_HOLD_MARGIN)] && $::env(INPUT_HOLD_MARGIN) > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(INPUT_HOLD_MARGIN)}] \
      [get_ports $::env(INPUT_HOLD_PORTS)]
  }
}
input_hold_margin

# SRAM clock branches, then the constraints again for the derates that
# the branches were judged without
if {[info exists ::env(MACRO_CLOCK_ADVANCE)] && $::env(MACRO_CLOCK_ADVANCE) ne ""} {
  macro_clock_attach
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  set_propagated_clock [all_clocks]
  input_hold_margin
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
