# ============================================================================
# clock_report.tcl : clock skew and insertion delay by corner
# ============================================================================

# Reads a routed level, or several levels linked flat, with extracted
# parasitics, and reports the clock latency at every register and SRAM
# clock pin. Registers inside hardened blocks count as the top's own when
# their netlists are linked in and their parasitics read by instance path.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 161 "clock_report: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 162 "clock_report: $path is missing"
  }
  return $path
}

# Late arrival of the rising clock edge at a pin, in ns, from the timer's
# arrival report of one corner
proc late_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
      return $late
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
set corners [required CLOCK_CORNERS]

foreach lef [required CLOCK_LEFS] {
  read_lef [need_file $lef]
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [required CLOCK_LIBS_$corner] {
    read_liberty -corner $corner [need_file $lib]
  }
}

foreach netlist [required CLOCK_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design [required CLOCK_TOP]

# The constraints take port budgets from the built tree
set ::clock_tree_built 1
read_sdc [need_file [required CLOCK_SDC]]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# One file per level and corner; a block's file is given as INSTANCE=FILE
foreach corner $corners {
  foreach item [required CLOCK_SPEF_$corner] {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance spef]} {
      read_spef -corner $corner -path $instance [need_file $spef]
    } else {
      read_spef -corner $corner [need_file $item]
    }
  }
}

# ---------------------------------------------------------------------------
# Latency at every sink
# ---------------------------------------------------------------------------
set report [open [required CLOCK_REPORT] w]
puts $report [format "%-10s %-6s %9s %8s %8s %8s %8s" \
  clock corner registers min mean max skew]

set macro_lines {}
set missing 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]

  foreach corner $corners {
    set latencies {}
    foreach pin $pins {
      set latency [late_latency $pin $corner]
      if {$latency eq ""} {
        incr missing
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} {
        lappend macro_lines [format "%-10s %-6s %-40s %8.3f" \
          $clock_name $corner [get_full_name $pin] $latency]
      } else {
        lappend latencies $latency
      }
    }

    if {[llength $latencies] == 0} {
      utl::error FLW 163 "clock_report: $clock_name reaches no register at $corner"
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f" \
      $clock_name $corner [llength $latencies] $low $mean $high [expr {$high - $low}]]
  }
}

# SRAM clock pins
puts $report ""
puts $report [format "%-10s %-6s %-40s %8s" clock corner "SRAM clock pin" latency]
foreach line $macro_lines {
  puts $report $line
}

# Skew between registers joined by a path, with uncertainty and CRPR
puts $report ""
close $report
foreach corner $corners {
  report_clock_skew -scenes $corner >> [required CLOCK_REPORT]
}

# A register with no clock edge is unclocked, which the report must not hide
if {$missing > 0} {
  utl::error FLW 164 "clock_report: $missing register clock pins carry no clock"
}
