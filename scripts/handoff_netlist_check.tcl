# ============================================================================
# handoff_netlist_check.tcl : read a hand-off netlist back and link it
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 381 "handoff_netlist_check: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 382 "handoff_netlist_check: $path is missing"
  }
  return $path
}

foreach lef [required HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
set netlist [need_file [required HANDOFF_NETLIST]]
read_verilog $netlist
link_design [required HANDOFF_TOP]

# Instance count against the one the writer gave
set expected ""
set counts [open [need_file [required HANDOFF_COUNTS]] r]
while {[gets $counts line] >= 0} {
  if {[lindex $line 0] eq [file tail $netlist]} {
    set expected [lindex $line 1]
  }
}
close $counts
if {$expected eq ""} {
  utl::error FLW 383 "handoff_netlist_check: no count for [file tail $netlist]"
}

set found [llength [[ord::get_db_block] getInsts]]
if {$found != $expected} {
  utl::error FLW 384 "handoff_netlist_check: [file tail $netlist] links $found instances, $expected written"
}

# Every instance has a master from the LEFs, and no net is left without a driver
set undriven 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { incr drivers }
  }
  if {$drivers == 0 && [llength [$net getITerms]] > 0} { incr undriven }
}
if {$undriven > 0} {
  utl::error FLW 385 "handoff_netlist_check: $undriven nets of [file tail $netlist] have no driver"
}
utl::info FLW 386 "handoff_netlist_check: [file tail $netlist] links with $found instances"
