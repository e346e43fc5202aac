# ============================================================================
# handoff_liberty.tcl : timing model of a routed level at one corner
# ============================================================================

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The constraints come without set_driving_cell, which the
# model would count into every arc. The SPEF is that of the corner's RC.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 331 "handoff_liberty: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 332 "handoff_liberty: $path is missing"
  }
  return $path
}

source [file join [file dirname [info script]] handoff_annotation.tcl]

# ---------------------------------------------------------------------------
# Routed level at one corner
# ---------------------------------------------------------------------------
foreach lib [required HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [required HANDOFF_ODB]]

set sdc [need_file [required HANDOFF_SDC]]
set file [open $sdc r]
set text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $text]} {
  utl::error FLW 333 "handoff_liberty: $sdc still sets driving cells"
}
read_sdc $sdc
read_spef [need_file [required HANDOFF_SPEF]]

check_annotation handoff_liberty 334

set_propagated_clock [all_clocks]

# The model carries the tree's own latency; a source latency would be
# counted twice at the next level
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
write_timing_model [required HANDOFF_LIB_OUT]
