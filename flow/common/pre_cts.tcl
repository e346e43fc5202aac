# ============================================================================
# pre_cts.tcl : SRAM clock pins off the clock net before the tree
# ============================================================================

if {[info exists ::env(MACRO_CLOCK_ADVANCE)] && $::env(MACRO_CLOCK_ADVANCE) ne ""} {
  source [file join [file dirname [info script]] macro_clock.tcl]
  macro_clock_detach
}
