# ============================================================================
# handoff_annotation.tcl : stop on drivers that lack parasitics
# ============================================================================

# A net that the SPEF misses would be timed without its wire. A driver
# counts only when its net reaches a load, since the write-only SRAM ports
# leave read data pins unconnected.
proc check_annotation {caller first_id} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    utl::error FLW $first_id "$caller: parasitic annotation report not understood"
  }
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    puts [join [lrange $unannotated 0 20] "\n"]
    utl::error FLW [expr {$first_id + 1}] "$caller: [llength $unannotated] drivers without parasitics"
  }
}
