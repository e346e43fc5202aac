# ============================================================================
# clock_latency.tcl : clock arrival at every sink, one corner
# ============================================================================

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 201 "clock_latency: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 202 "clock_latency: $path is missing"
  }
  return $path
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
# The pins' arrival properties take the worst over every loaded corner,
# which mixes slow late arrivals with fast early ones, so a session loads
# exactly one corner.
set corner [required LATENCY_CORNER]
if {[llength $corner] != 1} {
  utl::error FLW 203 "clock_latency: one corner a session, not '$corner'"
}

# A session that reads LEFs links the netlist flat, and a block's parasitics
# then find no instance. Several levels are therefore read without LEFs.
if {[info exists ::env(LATENCY_LEFS)]} {
  foreach lef $::env(LATENCY_LEFS) {
    read_lef [need_file $lef]
  }
}

define_corners $corner
foreach lib [required LATENCY_LIBS] {
  read_liberty -corner $corner [need_file $lib]
}

foreach netlist [required LATENCY_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design [required LATENCY_TOP]

set blocks {}
if {[info exists ::env(LATENCY_BLOCKS)]} {
  set blocks $::env(LATENCY_BLOCKS)
}
foreach block $blocks {
  if {[get_cells -quiet $block] eq ""} {
    utl::error FLW 204 "clock_latency: no instance $block"
  }
}

# The constraints take port budgets from the built tree
set ::clock_tree_built 1
read_sdc [need_file [required LATENCY_SDC]]
set_propagated_clock [all_clocks]

# Arrivals are given without the constraints' OCV derate, because the die's
# own analysis derates the whole clock path from its source
unset_timing_derate

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# One file for the top and one INSTANCE=FILE for each block
set top_read 0
set read_blocks {}
foreach item [required LATENCY_SPEF] {
  if {[regexp {^([^=]+)=(.+)$} $item -> instance spef]} {
    read_spef -corner $corner -path $instance [need_file $spef]
    lappend read_blocks $instance
  } else {
    read_spef -corner $corner [need_file $item]
    incr top_read
  }
}
if {$top_read != 1} {
  utl::error FLW 205 "clock_latency: $top_read top-level parasitic files, one expected"
}
foreach block $blocks {
  if {[lsearch -exact $read_blocks $block] < 0} {
    utl::error FLW 206 "clock_latency: no parasitics for $block"
  }
}

# A driver counts only when its net reaches a load: the unused read data of
# a write-only SRAM port has no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  utl::error FLW 207 "clock_latency: parasitic annotation report not understood"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [set pin [get_pins -quiet $name]] eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "unannotated: $name"
    incr unannotated
  }
}
if {$unannotated > 0} {
  utl::error FLW 208 "clock_latency: $unannotated drivers without parasitics"
}

# ---------------------------------------------------------------------------
# Arrival of the rising edge at every sink
# ---------------------------------------------------------------------------
# Sinks are the clock pins of registers and SRAMs, those inside the blocks
# included
set lines {}
lappend lines [format "%-8s %-9s %-9s %6s %7s %7s %7s %7s" \
  corner clock group sinks mean min max spread]

set missing 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  foreach group {all registers blocks sram} {
    set arrivals($group) {}
  }

  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "no $clock_name arrival: [get_full_name $pin]"
      incr missing
      continue
    }

    set name  [get_full_name $pin]
    set group registers
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      set group sram
    } else {
      foreach block $blocks {
        if {[string first "$block/" $name] == 0} {
          set group blocks
          break
        }
      }
    }
    lappend arrivals(all) $arrival
    lappend arrivals($group) $arrival
  }

  if {[llength $arrivals(all)] == 0} {
    utl::error FLW 209 "clock_latency: $clock_name reaches no sink"
  }
  foreach group {all registers blocks sram} {
    if {[llength $arrivals($group)] == 0} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals($group)]
    set high [tcl::mathfunc::max {*}$arrivals($group)]
    lappend lines [format "%-8s %-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f" \
      $corner $clock_name $group [llength $arrivals($group)] \
      [mean $arrivals($group)] $low $high [expr {$high - $low}]]
  }
}

if {$missing > 0} {
  utl::error FLW 210 "clock_latency: $missing sinks carry no clock arrival"
}

set report [open [required LATENCY_REPORT] w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
