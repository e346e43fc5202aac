# ============================================================================
# power_views.tcl : netlist, DEF and block views of a saved stage
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 421 "power_views: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 422 "power_views: $path is missing"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Netlist and DEF
# ---------------------------------------------------------------------------
# The typical libraries go in first, so that a level's block views can be
# timed from the same session
if {[info exists ::env(POWER_VIEW_LIBS)]} {
  foreach lib $::env(POWER_VIEW_LIBS) {
    read_liberty [need_file $lib]
  }
}
read_db [need_file [required POWER_VIEW_ODB]]

# Spacers carry no function and have no simulation model
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers [required POWER_VIEW_NETLIST]
write_def [required POWER_VIEW_DEF]

# ---------------------------------------------------------------------------
# Block views for the level above
# ---------------------------------------------------------------------------
# Only the tile's typical model is needed, for the pin loads and output
# slews that the cluster's own cells see. The constraints come without
# set_driving_cell, which the model would count into every input arc.
if {[info exists ::env(POWER_VIEW_LIBERTY)]} {
  set sdc [need_file [required POWER_VIEW_SDC]]
  set input [open $sdc r]
  set kept [file rootname $::env(POWER_VIEW_LIBERTY)].sdc
  set output [open $kept w]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output

  set ::clock_tree_built 1
  read_sdc $kept
  read_spef [need_file [required POWER_VIEW_SPEF]]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  write_timing_model $::env(POWER_VIEW_LIBERTY)
  write_abstract_lef -bloat_occupied_layers [required POWER_VIEW_LEF]
}
