# ============================================================================
# macro_clocks.tcl : SRAM clock advance and slacks by macro
# ============================================================================

set failures {}

proc fail {text} {
  dict set ::failures $text 1
}

# Arrival of the rising clock edge at a pin in ns, early or late, at one
# corner, or "" where no clock reaches it
proc rise_arrival {pin corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      set value [set $side]
      if {$value ne "---"} {
        return $value
      }
    }
  }
  return ""
}

# Worst slack in ns of the paths that the options select, or "" for none
proc path_slack {corner delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner \
                 -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock arrivals of one macro and its read registers as a setup check
# takes them: late at the macro's clock pins, early at the registers'
proc macro_arrivals {name corner} {
  global macro_data clock_pins
  set data [dict get $macro_data $name]

  set clocks {}
  dict for {side pin} [dict get $data clocks] {
    dict set clocks $side [rise_arrival $pin $corner late]
  }

  # The later read port clock counts where both ports are read
  set launch ""
  foreach side [dict get $data read_sides] {
    set arrival ""
    if {[dict exists $clocks $side]} {
      set arrival [dict get $clocks $side]
    }
    if {$arrival eq ""} {
      fail "$name: read port clock ${side}_CLK carries no clock"
      set launch ""
      break
    }
    if {$launch eq "" || $arrival > $launch} {
      set launch $arrival
    }
  }

  set captures {}
  foreach register [dict get $data registers] {
    if {![dict exists $clock_pins $register]} {
      fail "$name: read register $register has no clock pin"
      continue
    }
    set arrival [rise_arrival [dict get $clock_pins $register] $corner early]
    if {$arrival eq ""} {
      fail "$name: read register $register carries no clock"
      continue
    }
    lappend captures $arrival
  }

  set result [dict create clocks $clocks low "" mean "" high "" advance ""]
  if {[llength $captures] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$captures] / double([llength $captures])}]
    dict set result low  [tcl::mathfunc::min {*}$captures]
    dict set result mean $mean
    dict set result high [tcl::mathfunc::max {*}$captures]
    if {$launch ne ""} {
      dict set result advance [expr {$mean - $launch}]
    }
  }
  return $result
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# ---------------------------------------------------------------------------
# Database and parasitics
# ---------------------------------------------------------------------------
set stage 4_cts
if {[info exists ::env(MACRO_STAGE)] && $::env(MACRO_STAGE) ne ""} {
  set stage $::env(MACRO_STAGE)
}
set setup_corner slow
set hold_corner  fast

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Placed stages are timed on placement estimates, routed ones on the
# flow's own extraction, which must be there
set database $::env(RESULTS_DIR)/$stage.odb
switch -glob $stage {
  3_* - 4_* {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  default {
    set spef $::env(RESULTS_DIR)/$stage.spef
    if {[file readable $spef]} {
      read_spef $spef
      set parasitics $spef
    } else {
      fail "no parasitics: $spef is missing"
      set parasitics none
    }
  }
}

set scenes [lmap scene [sta::scenes] {$scene name}]
foreach corner [list $setup_corner $hold_corner] {
  if {[lsearch -exact $scenes $corner] < 0} {
    fail "corner $corner is not loaded (scenes: $scenes)"
  }
}

# ---------------------------------------------------------------------------
# Macros, read ports and read registers
# ---------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] [[$inst getMaster] getName]]
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the database"
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set macro_data {}
foreach macro [lsort -index 0 $macros] {
  lassign $macro name master

  set outputs {}
  set inputs  {}
  set clocks  {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^([AB])_CLK$} $port -> side]} {
      dict set clocks $side $pin
    } elseif {[regexp {^([AB])_DOUT\[} $port -> side]} {
      dict lappend outputs $side $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }

  # A port is read where its data outputs reach register data pins
  set read_sides   {}
  set read_outputs {}
  set registers    {}
  dict for {side pins} $outputs {
    set found 0
    foreach end [get_fanout -from $pins -endpoints_only] {
      if {[dict exists $data_pins [get_full_name $end]]} {
        dict set registers [get_full_name [get_cells -of_objects $end]] 1
        set found 1
      }
    }
    if {$found} {
      lappend read_sides $side
      lappend read_outputs {*}$pins
    }
  }
  if {[llength $read_sides] == 0} {
    fail "$name: its data outputs reach no register"
  }

  dict set macro_data $name [dict create master $master clocks $clocks \
    read_sides $read_sides read_outputs $read_outputs inputs $inputs \
    registers [dict keys $registers]]
}

# ---------------------------------------------------------------------------
# Slacks, with the constraints' OCV derate
# ---------------------------------------------------------------------------
dict for {name data} $macro_data {
  set read_outputs [dict get $data read_outputs]
  set inputs       [dict get $data inputs]

  set slacks {}
  if {[llength $read_outputs] > 0} {
    dict set slacks read_setup [path_slack $setup_corner max -through $read_outputs]
    dict set slacks read_hold  [path_slack $hold_corner  min -through $read_outputs]
  }
  dict set slacks input_setup     [path_slack $setup_corner max -to $inputs]
  dict set slacks input_hold_slow [path_slack $setup_corner min -to $inputs]
  dict set slacks input_hold_fast [path_slack $hold_corner  min -to $inputs]
  dict for {key slack} $slacks {
    if {$slack eq ""} {
      fail "$name: no timed path for $key"
    }
  }
  dict set macro_data $name slacks $slacks
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# The timed advance is as the setup check at the slow corner sees it, with
# OCV derate and without CRPR, as run records give a path's launch and
# capture. The nominal advance, without derate, is the skew that the clock
# tree was built for and the one that the bounds hold, because the read
# path's budget carries the derate on unshared branches as a term of its
# own.
foreach name [dict keys $macro_data] {
  dict set macro_data $name timed [macro_arrivals $name $setup_corner]
}
unset_timing_derate
foreach name [dict keys $macro_data] {
  dict set macro_data $name nominal [dict get [macro_arrivals $name $setup_corner] advance]
}

# ---------------------------------------------------------------------------
# Bounds
# ---------------------------------------------------------------------------
# MACRO_ADVANCE_MIN holds pairs of a master name, or its leading part,
# and the least nominal advance in ns
set bounds {}
if {[info exists ::env(MACRO_ADVANCE_MIN)]} {
  set bounds [string trim $::env(MACRO_ADVANCE_MIN)]
}
if {[llength $bounds] % 2 != 0} {
  fail "MACRO_ADVANCE_MIN is not pairs of master and bound: $bounds"
  set bounds {}
}

foreach name [dict keys $macro_data] {
  dict set macro_data $name bound ""
}
foreach {key bound} $bounds {
  if {![string is double -strict $bound]} {
    fail "MACRO_ADVANCE_MIN: bound '$bound' of $key is not a number"
    continue
  }
  set matched 0
  dict for {name data} $macro_data {
    set master [dict get $data master]
    if {$master ne $key && ![string match "${key}_*" $master]} {
      continue
    }
    set matched 1
    dict set macro_data $name bound $bound
    set advance [dict get $data nominal]
    if {$advance eq ""} {
      fail "$name: no advance to hold to $bound ns"
    } elseif {$advance < $bound} {
      fail [format "%s: advance %.3f ns is below %.3f ns (%s)" $name $advance $bound $key]
    }
  }
  if {!$matched} {
    fail "MACRO_ADVANCE_MIN: no macro of master $key"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set row "%-14s %-31s %6s %6s %4s %6s %6s %6s %7s %7s %6s %6s %6s %6s %6s %6s"
set lines {}
lappend lines "Macro clocks of $::env(DESIGN_NAME): database $database, parasitics $parasitics"
lappend lines ""
lappend lines [format $row macro master A_CLK B_CLK read reg reg reg advance advance \
  bound read input read input input]
lappend lines [format $row "" "" late late regs early early early timed nominal \
  "" setup setup hold hold hold]
lappend lines [format $row "" "" "" "" "" min mean max "" "" "" "" "" "" "" ""]
lappend lines [format $row "" corner $setup_corner $setup_corner "" $setup_corner \
  $setup_corner $setup_corner $setup_corner $setup_corner "" $setup_corner \
  $setup_corner $hold_corner $setup_corner $hold_corner]

dict for {name data} $macro_data {
  set clocks [dict get $data timed clocks]
  set clock_columns {}
  foreach side {A B} {
    if {[dict exists $clocks $side]} {
      lappend clock_columns [number [dict get $clocks $side]]
    } else {
      lappend clock_columns -
    }
  }
  set slack_columns {}
  foreach key {read_setup input_setup read_hold input_hold_slow input_hold_fast} {
    set slack ""
    if {[dict exists $data slacks $key]} {
      set slack [dict get $data slacks $key]
    }
    lappend slack_columns [number $slack]
  }
  lappend lines [format $row $name [dict get $data master] {*}$clock_columns \
    [llength [dict get $data registers]] [number [dict get $data timed low]] \
    [number [dict get $data timed mean]] [number [dict get $data timed high]] \
    [number [dict get $data timed advance]] [number [dict get $data nominal]] \
    [number [dict get $data bound]] {*}$slack_columns]
}

lappend lines ""
lappend lines "Times in ns. Clock arrivals are of the rising edge with OCV derate, late\
at the macro and early at its read registers, without CRPR. The timed advance is\
the registers' mean less the read port's clock, and the nominal one is the same\
without derate, which the bounds hold. Slacks are the worst of the paths from the read data outputs and\
into the other inputs."
lappend lines ""
foreach text [dict keys $failures] {
  lappend lines "FAIL $text"
}
if {[dict size $failures] > 0} {
  lappend lines "macro_clocks: FAIL ([dict size $failures])"
} elseif {[llength $bounds] == 0} {
  lappend lines "macro_clocks: PASS (no advance bound given)"
} else {
  lappend lines "macro_clocks: PASS"
}

set report_file $::env(REPORTS_DIR)/macro_clocks_$stage.rpt
if {[info exists ::env(MACRO_REPORT)] && $::env(MACRO_REPORT) ne ""} {
  set report_file $::env(MACRO_REPORT)
}
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[dict size $failures] > 0} {
  exit 1
}
