# ============================================================================
# handoff_netlist.tcl : routed netlists with and without physical cells
# ============================================================================

# Physical-only cells are those of LEF class spacer (fill and decap),
# well tap, end cap and antenna diode. The instance counts go beside the
# netlists, for the read-back check.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 371 "handoff_netlist: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 372 "handoff_netlist: $path is missing"
  }
  return $path
}

read_db [need_file [required HANDOFF_ODB]]

# ---------------------------------------------------------------------------
# Physical-only masters in use
# ---------------------------------------------------------------------------
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical {}
set removed 0
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    dict incr physical [$master getName]
    incr removed
  }
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
write_verilog [required HANDOFF_NETLIST_PHYSICAL]
write_verilog -remove_cells [dict keys $physical] [required HANDOFF_NETLIST]

set counts [open [required HANDOFF_COUNTS] w]
puts $counts "[file tail [required HANDOFF_NETLIST_PHYSICAL]] $instances"
puts $counts "[file tail [required HANDOFF_NETLIST]] [expr {$instances - $removed}]"
close $counts

dict for {master number} $physical {
  puts "physical-only: $master $number"
}
utl::info FLW 373 "handoff_netlist: $instances instances, $removed of them physical-only"
