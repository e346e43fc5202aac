# ============================================================================
# handoff_sdc.tcl : standalone constraints of a routed level
# ============================================================================

# HANDOFF_SDC_ROLE=write times the routed level at one corner with the
# project's constraints, as sign-off reads them, and writes them back from
# the timer with every port delay resolved to a number. HANDOFF_SDC_ROLE=check
# times the same level with that file alone and stops when any slack
# differs from the first session's.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 311 "handoff_sdc: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 312 "handoff_sdc: $path is missing"
  }
  return $path
}

proc read_parasitics {} {
  read_spef [need_file [required HANDOFF_SPEF]]
}

# Worst slack of every clock and every port, one line each:
# KIND NAME SETUP HOLD, where KIND is clock or the port's direction
proc slack_table {file} {
  set table [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        lappend worst [format %.6f [get_property [lindex $ends 0] slack]]
      } else {
        lappend worst INF
      }
    }
    puts $table "clock $name [join $worst { }]"
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    set setup     [get_property [get_ports $port] slack_max]
    set hold      [get_property [get_ports $port] slack_min]
    # A port held by case analysis reads zero slack; it has no path at all
    if {$setup == 0.0 && $hold == 0.0} {
      set side [expr {$direction eq "output" ? "-to" : "-from"}]
      if {[llength [find_timing_paths $side [get_ports $port] -path_delay min_max]] == 0} {
        set setup INF
        set hold  INF
      }
    }
    puts $table "$direction $port $setup $hold"
  }
  close $table
}

# ---------------------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------------------
foreach lib [required HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [required HANDOFF_ODB]]
read_parasitics

set role   [required HANDOFF_SDC_ROLE]
set sdc    [required HANDOFF_SDC]
set slacks [required HANDOFF_SLACKS]
set here   [pwd]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
if {$role eq "write"} {
  # The project's constraints count port delays from the built tree, and
  # name the helper by its path from the project's root
  set ::clock_tree_built 1
  cd [required HANDOFF_ROOT]
  source [need_file $sdc]
  cd $here
  set_propagated_clock [all_clocks]
} elseif {$role eq "check"} {
  read_sdc [need_file $sdc]
} else {
  utl::error FLW 313 "handoff_sdc: role $role is neither write nor check"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again, because a later set_load does not reach the reduced nets
# that the delay helper's arrivals left behind
read_parasitics

# ---------------------------------------------------------------------------
# Slack of the session
# ---------------------------------------------------------------------------
slack_table $slacks

if {$role eq "check"} {
  set reference [need_file [required HANDOFF_SLACKS_PROJECT]]
  set expected [open $reference r]
  set found [open $slacks r]
  set worst 0.0
  set lines 0
  while {[gets $expected want] >= 0} {
    if {[gets $found got] < 0 || [lrange $want 0 1] ne [lrange $got 0 1]} {
      utl::error FLW 314 "handoff_sdc: $slacks does not list what $reference lists ($want)"
    }
    foreach a [lrange $want 2 end] b [lrange $got 2 end] {
      if {$a eq $b} {
        continue
      } elseif {[string is double -strict $a] && [string is double -strict $b]} {
        set worst [expr {max($worst, abs($a - $b))}]
      } elseif {$a ne $b} {
        utl::error FLW 315 "handoff_sdc: [lrange $want 0 1] reads $a with the project's constraints and $b alone"
      }
    }
    incr lines
  }
  close $expected
  close $found
  set tolerance [required HANDOFF_TOLERANCE]
  if {$worst > $tolerance} {
    utl::error FLW 316 "handoff_sdc: slack differs by up to [format %.6f $worst] ns, more than $tolerance"
  }
  utl::info FLW 317 "handoff_sdc: $lines slacks agree within [format %.6f $worst] ns"
  exit 0
}

# ---------------------------------------------------------------------------
# Standalone constraints
# ---------------------------------------------------------------------------
set written [required HANDOFF_SDC_OUT]
write_sdc -no_timestamp -digits 6 $written.raw

# A port delay with a reference pin starts at that pin's clock arrival on
# the same side (late for -max, early for -min), for inputs and outputs
# alike. Adding it here gives the same slack without the pin.
proc resolved {line} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command kind value options pin ports]} {
    return $line
  }
  if {[regexp -- {-clock_fall|-rise|-fall} $options]} {
    utl::error FLW 318 "handoff_sdc: cannot resolve '$line'"
  }
  if {[string match "*-max*" $options]} {
    set side max
  } elseif {[string match "*-min*" $options]} {
    set side min
  } else {
    utl::error FLW 319 "handoff_sdc: no -max or -min in '$line'"
  }
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    utl::error FLW 323 "handoff_sdc: reference pin $pin matches [llength $found] pins"
  }
  set arrival [get_property $found arrival_${side}_rise]
  set sign [expr {$kind eq "input" ? 1 : -1}]
  return "$command [format %.6f [expr {$value + $sign * $arrival}]] $options $ports"
}

# Comments right above each exception of the project's file, by command
# and the names it holds, so that the written reasons go along
proc exception_key {command} {
  set words [regsub -all {[\[\]{}\\]} $command { }]
  set groups [dict create {} {}]
  set option {}
  foreach word [lrange $words 1 end] {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$|^-group$|^-name$} $word]} {
      set option $word
      dict lappend groups $option
    } elseif {[string match -* $word]} {
      dict lappend groups {} $word
    } elseif {[string is double -strict $word]} {
      dict lappend groups {} [format %g $word]
    } elseif {$word ni {get_ports get_clocks get_pins get_cells get_nets list}} {
      dict lappend groups $option $word
    }
  }
  set key [lindex $words 0]
  foreach option [lsort [dict keys $groups]] {
    lappend key $option [lsort [dict get $groups $option]]
  }
  return $key
}

set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                set_disable_timing set_clock_groups set_clock_sense set_sense}

proc command_name {line} {
  regexp {^\s*(\S*)} $line -> name
  return $name
}

set project [open $sdc r]
set comment {}
array set reasons {}
foreach line [split [read $project] "\n"] {
  if {[regexp {^#\s*-+$} $line] || [regexp {^#\s*=+$} $line]} {
    set comment {}
  } elseif {[string match "#*" $line]} {
    lappend comment $line
  } elseif {[command_name $line] in $exceptions} {
    set reasons([exception_key $line]) $comment
    set comment {}
  } else {
    set comment {}
  }
}
close $project

set raw [open $written.raw r]
set text [read $raw]
close $raw
set text [string map [list "\\\n" ""] $text]

set out [open $written w]
puts $out "# [required HANDOFF_TITLE]"
puts $out "# Written by the timer from [file tail $sdc] on the routed layout, corner [required HANDOFF_CORNER]."
puts $out "# Port delays count from the clock edge at the port, and include the"
puts $out "# clock's arrival at this corner at the register that the project's"
puts $out "# constraints name as the mean of the tree."
foreach line [split [string trimright $text] "\n"] {
  set line [regsub -all {\s+} $line { }]
  if {[command_name $line] in $exceptions} {
    set key [exception_key $line]
    if {![info exists reasons($key)] || [llength $reasons($key)] == 0} {
      utl::error FLW 320 "handoff_sdc: no reason found in [file tail $sdc] for '$line'"
    }
    puts $out [join $reasons($key) "\n"]
  }
  puts $out [resolved $line]
}
close $out
file delete $written.raw

set check [open $written r]
set standalone [read $check]
close $check
if {[regexp -- {-reference_pin|at_mean_arrival|clock_arrival|sdc\.tcl} $standalone]} {
  utl::error FLW 321 "handoff_sdc: $written still refers to a reference pin or the helper"
}
utl::info FLW 322 "handoff_sdc: wrote $written"
