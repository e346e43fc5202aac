# ============================================================================
# power_breakdown.tcl : per-cell power and connectivity of one level
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 431 "power_breakdown: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    utl::error FLW 432 "power_breakdown: $path is missing or empty"
  }
  return $path
}

proc plain {name} {
  string map {\\ {}} $name
}

set out [required POWER_OUT]
file mkdir $out

# ---------------------------------------------------------------------------
# Layout and libraries
# ---------------------------------------------------------------------------
foreach lef [required POWER_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [required POWER_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [required POWER_DEF]]

# The constraints take port budgets from the built tree
set ::clock_tree_built 1
read_sdc [need_file [required POWER_SDC]]
set_propagated_clock [all_clocks]

# Extracted wires of a routed stage, else the placement estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef [need_file $::env(POWER_SPEF)]
} else {
  source [need_file [required POWER_RC]]
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# The simulator records nets of the flat netlist, not cell pins, so each
# net's toggle density and duty go to every pin on it
set file [open [need_file [required POWER_ACTIVITY]] r]
set activity [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name density duty
  dict set activity $name [list $density $duty]
}
close $file

set matched 0
set missing {}
foreach net [get_nets *] {
  set name [plain [get_full_name $net]]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr matched
}
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

set file [open $out/nets_missing.txt w]
puts $file "matched $matched"
foreach name $missing {
  puts $file "missing $name"
}
close $file

report_activity_annotation > $out/annotation.rpt
report_power -digits 6 > $out/power.rpt

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set file [open $out/clocks.tsv w]
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [plain [get_full_name $source]]
  }
  puts $file [join [list [get_name $clock] [get_property $clock period] [join $sources " "]] "\t"]
}
close $file

# ---------------------------------------------------------------------------
# Power of every cell
# ---------------------------------------------------------------------------
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

set scene [sta::cmd_scene]
set micron [[ord::get_db_block] getDbUnitsPerMicron]

set file [open $out/cells.tsv w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    continue
  }
  set kind logic
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[dict exists $registers $name]} {
    set kind register
  }
  set clock_out 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_out 1
    }
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set location [[sta::sta_to_db_inst $cell] getLocation]
  puts $file [join [list [plain $name] [get_property $cell ref_name] $kind $clock_out \
    $internal $switching $leakage \
    [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] "\t"]
}
close $file

# ---------------------------------------------------------------------------
# Connectivity and wire
# ---------------------------------------------------------------------------
# Wire capacitance in fF, extracted or estimated
set pins_file [open $out/pins.tsv w]
set nets_file [open $out/nets.tsv w]
foreach net [get_nets *] {
  set name [plain [get_full_name $net]]
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    puts $pins_file [join [list $name [plain [get_full_name [get_cells -of_objects $pin]]] \
      [get_property $pin lib_pin_name] [get_property $pin direction]] "\t"]
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    # Supply nets give a null port
    if {$port eq "NULL"} {
      continue
    }
    puts $pins_file [join [list $name "" [plain [get_full_name $port]] [get_property $port direction]] "\t"]
  }
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $nets_file [join [list $name $clock $wire] "\t"]
}
close $pins_file
close $nets_file

# ---------------------------------------------------------------------------
# Clock pin power of every register
# ---------------------------------------------------------------------------
# With every other pin of a register held still, keeping its duty, the
# register's internal power is that of its clock pin alone
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
dict for {name cell} $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set duty 0.0
    if {$net ne "" && [dict exists $activity [plain [get_full_name $net]]]} {
      set duty [lindex [dict get $activity [plain [get_full_name $net]]] 1]
    }
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}

set file [open $out/clock_pins.tsv w]
dict for {name cell} $registers {
  lassign [sta::instance_power $cell $scene] internal
  puts $file [join [list [plain $name] $internal] "\t"]
}
close $file

set file [open $out/complete.txt w]
puts $file "power_breakdown complete"
close $file
