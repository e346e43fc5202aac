# ============================================================================
# handoff_model.tcl : port slack of a level, flat or by its model
# ============================================================================

# HANDOFF_ROLE=flat links the routed netlists of both levels flat and reads
# each level's parasitics, as the flat timing does. HANDOFF_ROLE=model
# places the level's Liberty model alone in a wrapper with the same ports.
# Both write the worst setup and hold slack of every port at one corner,
# one line each: DIRECTION NAME SETUP HOLD.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 341 "handoff_model: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 342 "handoff_model: $path is missing"
  }
  return $path
}

source [file join [file dirname [info script]] handoff_annotation.tcl]

# Port declarations of the first module of a netlist, as
# {direction range name} triples
proc port_declarations {netlist} {
  set file [open [need_file $netlist] r]
  set ports {}
  set started 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
      set started 1
    } elseif {$started} {
      break
    }
  }
  close $file
  if {[llength $ports] == 0} {
    utl::error FLW 343 "handoff_model: no port declarations in $netlist"
  }
  return $ports
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
foreach lib [required HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}

set role [required HANDOFF_ROLE]
set top  [required HANDOFF_TOP]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
if {$role eq "flat"} {
  foreach netlist [required HANDOFF_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design $top
} elseif {$role eq "model"} {
  set ports [port_declarations [required HANDOFF_PORTS_FROM]]
  set wrapper [required HANDOFF_WRAPPER]
  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  set connections [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
  puts $file "  $top u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_wrapper
} else {
  utl::error FLW 344 "handoff_model: role $role is neither flat nor model"
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# The standalone constraints name the design; the wrapper has its own name
set sdc [need_file [required HANDOFF_SDC]]
set file [open $sdc r]
set text [read $file]
close $file
set copy [required HANDOFF_SLACKS].sdc
set file [open $copy w]
puts $file [regsub -all -line {^current_design .*$} $text {}]
close $file
read_sdc $copy

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# One file for the top and one INSTANCE=FILE for each block
if {$role eq "flat"} {
  set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : {}}]
  set read_blocks {}
  foreach item [required HANDOFF_SPEF] {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance spef]} {
      read_spef -path $instance [need_file $spef]
      lappend read_blocks $instance
    } else {
      read_spef [need_file $item]
    }
  }
  foreach block $blocks {
    if {$block ni $read_blocks} {
      utl::error FLW 345 "handoff_model: no parasitics for $block"
    }
  }
  check_annotation handoff_model 346
}

# ---------------------------------------------------------------------------
# Port slack
# ---------------------------------------------------------------------------
set table [open [required HANDOFF_SLACKS] w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  set setup     [get_property [get_ports $port] slack_max]
  set hold      [get_property [get_ports $port] slack_min]
  puts $table "$direction $port $setup $hold"
}
close $table
file delete $copy
