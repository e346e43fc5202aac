# ============================================================================
# flat_timing.tcl : flat timing of the cluster across tile boundaries
# ============================================================================

# Links the routed netlists of both levels flat, reads the parasitics of
# each level (a tile's by its instance path), and times the design in the
# mode of the constraints at each corner. Every tile must have parasitics at
# every corner and every net must be annotated, or the run stops with an
# error.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 171 "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 172 "flat_timing: $path is missing"
  }
  return $path
}

# Worst slack of one corner's paths, through some pins or all, in the
# libraries' unit (ns)
proc worst_slack {corner delay {pins {}}} {
  set through {}
  if {[llength $pins] > 0} {
    set through [list -through $pins]
  }
  set ends [find_timing_paths -path_delay $delay -scenes $corner {*}$through \
              -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 173 "flat_timing: no $delay path at $corner"
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
set corners [required FLAT_CORNERS]
set blocks  [required FLAT_BLOCKS]

define_corners {*}$corners
foreach corner $corners {
  foreach lib [required FLAT_LIBS_$corner] {
    read_liberty -corner $corner [need_file $lib]
  }
}

foreach netlist [required FLAT_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design [required FLAT_TOP]

foreach block $blocks {
  if {[get_cells -quiet $block] eq ""} {
    utl::error FLW 174 "flat_timing: no instance $block"
  }
}

# The constraints take port budgets from the built tree
set ::clock_tree_built 1
read_sdc [need_file [required FLAT_SDC]]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# One file per level and corner; a tile's file is given as INSTANCE=FILE.
# A tile left out would be timed with no wire at all, so each must appear.
foreach corner $corners {
  set top_read 0
  set read_blocks {}
  foreach item [required FLAT_SPEF_$corner] {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance spef]} {
      read_spef -corner $corner -path $instance [need_file $spef]
      lappend read_blocks $instance
    } else {
      read_spef -corner $corner [need_file $item]
      incr top_read
    }
  }
  if {$top_read != 1} {
    utl::error FLW 175 "flat_timing: $top_read top-level parasitic files at $corner, one expected"
  }
  foreach block $blocks {
    if {[lsearch -exact $read_blocks $block] < 0} {
      utl::error FLW 176 "flat_timing: no parasitics for $block at $corner"
    }
  }
}

# A driver counts only when its net reaches a load: the unused read data of
# a write-only SRAM port has no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  utl::error FLW 177 "flat_timing: parasitic annotation report not understood"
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
  utl::error FLW 178 "flat_timing: [llength $unannotated] drivers without parasitics"
}

# ---------------------------------------------------------------------------
# Slack by corner, in all and across the tile boundaries
# ---------------------------------------------------------------------------
set boundary {}
foreach block $blocks {
  foreach pin [get_pins $block/*] {
    if {[get_property $pin direction] ne "internal"} {
      lappend boundary $pin
    }
  }
}

set report_file [required FLAT_REPORT]
set report [open $report_file w]
puts $report [format "%-6s %-8s %10s %10s" corner check all boundary]

set failed 0
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set all    [worst_slack $corner $delay]
    set across [worst_slack $corner $delay $boundary]
    puts $report [format "%-6s %-8s %10.3f %10.3f" $corner $check $all $across]
    if {$all < 0 || $across < 0} {
      incr failed
    }
  }
}
close $report

# Worst boundary paths of each corner, and the clocks over both levels,
# beside the summary
set stem [file rootname $report_file]
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -through $boundary \
      -format full_clock_expanded -fields {slew capacitance} > ${stem}_${corner}_$delay.rpt
  }
  report_clock_latency -scenes $corner > ${stem}_${corner}_clocks.rpt
  report_clock_skew -scenes $corner >> ${stem}_${corner}_clocks.rpt
}

if {$failed > 0} {
  utl::error FLW 179 "flat_timing: $failed checks with negative slack, see $report_file"
}
utl::info FLW 180 "flat_timing: every corner met, see $report_file"
