# ============================================================================
# sky130_timing.tcl : sky130 reference netlist timed with ideal clocks
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "sky130_timing: $path is missing"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Run from the repository root in OpenSTA. SKY130_WIRE is pins, library or
# a wire capacitance in fF per sink; SKY130_TREES 1 buffers the wide nets.
set out     [setting SKY130_OUT     ""]
set netlist [setting SKY130_NETLIST build/synth/snn_cluster_sky130/netlist.v]
set sdc     [setting SKY130_SDC     constraints/sky130/snn_cluster.sdc]
set wire    [setting SKY130_WIRE    library]
set trees   [setting SKY130_TREES   1]

if {$out eq ""} {
  error "sky130_timing: SKY130_OUT is not set"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAM macros come with typical Liberty only, so their arcs are typical
# beside slow standard cells.
set ref $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty [need_file $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty [need_file $ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib]
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_verilog [need_file $netlist]
link_design snn_cluster
read_sdc [need_file $sdc]

set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] != 28} {
  error "sky130_timing: [llength $macros] SRAM macros, 28 expected"
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# A number is taken as fF of wire on every sink, the way synthesis
# estimates wires by fan-out, through a one-table library written here.
switch -regexp -- $wire {
  {^pins$} {
  }
  {^library$} {
    set_wire_load_mode top
    set_wire_load_model -name Small
  }
  {^[0-9.]+$} {
    set table [open $out/wire_per_sink.lib w]
    puts $table "library (wire_per_sink) {
  time_unit : \"1ns\";
  capacitive_load_unit (1, pf);
  wire_load (per_sink) {
    capacitance : 0.001;
    resistance : 0;
    slope : $wire;
    fanout_length (1, $wire);
  }
}"
    close $table
    read_liberty $out/wire_per_sink.lib
    set_wire_load_mode top
    set_wire_load_model -library wire_per_sink -name per_sink
  }
  default {
    error "sky130_timing: SKY130_WIRE $wire is not pins, library or a number"
  }
}

# ----------------------------------------------------------------------------
# Trees on wide nets
# ----------------------------------------------------------------------------
# Synthesis leaves nets of more than 16 register pins unbuffered for layout
# to repair. Plain trees of buf_8, 16 loads to a buffer, stand in for that
# repair, so that such a net does not hide the logic behind it. Clock nets
# stay ideal.
set buffers 0

proc buffer_group {net pins} {
  global buffers
  set name repair_tree_[incr buffers]
  make_instance $name sky130_fd_sc_hd__buf_8
  make_net ${name}_net
  foreach pin $pins {
    disconnect_pin $net $pin
    connect_pin ${name}_net $pin
  }
  connect_pin $net [get_pins $name/A]
  connect_pin ${name}_net [get_pins $name/X]
  return [get_pins $name/A]
}

set wide {}
if {$trees} {
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 16} continue
    if {[get_full_name $net] in {clk ring_clk}} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] && [llength [get_property [lindex $drivers 0] clocks]]} continue
    lappend wide [get_full_name $net] $loads
  }
}

foreach {net loads} $wide {
  while {[llength $loads] > 16} {
    set inputs {}
    for {set i 0} {$i < [llength $loads]} {incr i 16} {
      lappend inputs [buffer_group $net [lrange $loads $i [expr {$i + 15}]]]
    }
    set loads $inputs
  }
}

# ----------------------------------------------------------------------------
# Path summaries
# ----------------------------------------------------------------------------
# Depth counts the cells after the start point, SRAM the macro arcs, and
# the widest stage is the arc with the most delay, with its net's fanout.
# A macro's read arc counts from the falling edge of clk.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

proc describe {path_end} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set start_cell ""
  if {![get_property $first is_port]} {
    set start_cell [get_full_name [get_cells -of_objects $first]]
  }
  set previous [get_property [lindex $points 0] arrival]
  if {[string match sky130_sram_* [get_property [get_cells -quiet -of_objects $first] ref_name]]} {
    set previous $::half_period
  }
  set depth 0
  set sram 0
  set widest 0.0
  set widest_cell ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] ne $start_cell} {
        incr depth
      }
      if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        incr sram
      }
      if {$arrival - $previous > $widest} {
        set widest [expr {$arrival - $previous}]
        set net [get_nets -of_objects $pin]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set widest_cell "[get_property $cell ref_name] x$fanout"
      }
    }
    set previous $arrival
  }
  format "%8.3f  %7.3f  %5d  %4d  %6.3f %-34s  %s -> %s" \
    [get_property $path_end slack] $arrival $depth $sram $widest $widest_cell \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    error "sky130_timing: no $delay path for $args"
  }
  lindex $ends 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary "view: wire $wire, trees $trees ([expr {[llength $wide] / 2}] wide nets, $buffers buffers)"
puts $summary [format "%-12s  %9s  %12s  %9s  %9s" group setup tns violators hold]

foreach group {clk ring_clk asynchronous {path delay}} {
  set ends [find_timing_paths -path_delay max -path_group [list $group] \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set setup [get_property [worst max -path_group [list $group]] slack]
  set hold --
  foreach path_end [find_timing_paths -path_delay min -path_group [list $group]] {
    set hold [format %.3f [get_property $path_end slack]]
  }
  puts $summary [format "%-12s  %9.3f  %12.3f  %9d  %9s" [string map {" " _} $group] \
                   $setup $total [llength $ends] $hold]
}

with_output_to_variable periods {report_check_types -min_period -min_pulse_width -violators}
puts $summary "period and pulse width violations: [regexp -all {VIOLATED} $periods]"

set columns [format "%8s  %7s  %5s  %4s  %6s %-34s  %s" slack arrival depth sram widest stage "start -> end"]
puts $summary "\nSRAM read data, launched at the falling edge"
puts $summary $columns
foreach path_end [find_timing_paths -path_delay max -from $macros -group_path_count 4 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [describe $path_end]
}

puts $summary "\nSRAM inputs"
puts $summary $columns
foreach path_end [find_timing_paths -path_delay max -to $macros -group_path_count 4 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [describe $path_end]
}

puts $summary "\nclk endpoints"
puts $summary $columns
foreach path_end [find_timing_paths -path_delay max -path_group clk \
                    -group_path_count 40 -endpoint_path_count 1] {
  puts $summary [describe $path_end]
}
close $summary

report_checks -path_delay max -path_group clk -group_path_count 3 \
  -fields {fanout cap slew} -digits 3 > $out/clk_paths.rpt
report_checks -path_delay max -from $macros -group_path_count 2 \
  -fields {fanout cap slew} -digits 3 > $out/sram_paths.rpt
report_checks -path_delay max -path_group asynchronous -group_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $out/reset_paths.rpt

set text [open $out/summary.txt]
puts [read $text]
close $text
