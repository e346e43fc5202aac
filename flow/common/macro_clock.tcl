# ============================================================================
# macro_clock.tcl : SRAM clock branches ahead of their read registers
# ============================================================================

# MACRO_CLOCK_ADVANCE holds pairs of an SRAM master and the advance in ns
# that its clock pins get over the mean clock of its read registers. The
# clock pins of those macros leave the clock net before the tree is built
# (macro_clock_detach), and are hung on the built tree after it
# (macro_clock_attach).

proc macro_clock_plan {} {
  set plan {}
  foreach {master advance} $::env(MACRO_CLOCK_ADVANCE) {
    dict set plan $master $advance
  }
  return $plan
}

# Macros of the plan, as instance name and advance
proc macro_clock_macros {} {
  set plan   [macro_clock_plan]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [dict exists $plan $master]} {
      lappend macros [list [$inst getName] [dict get $plan $master]]
    }
  }
  if {[llength $macros] == 0} {
    utl::error FLW 301 "macro_clock: no macro of $::env(MACRO_CLOCK_ADVANCE)"
  }
  return [lsort -index 0 $macros]
}

# Clock pins of a macro, as the timer's register clock pins
proc macro_clock_pins {name} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
      lappend pins [get_property $pin lib_pin_name]
    }
  }
  return $pins
}

# Late rising arrival at a pin in ns at the slow corner, or "" for none
proc macro_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
      return $late
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Before the tree
# ---------------------------------------------------------------------------
proc macro_clock_detach {} {
  set block [ord::get_db_block]
  set ::macro_clock_nets {}
  set ::macro_clock_pin_names {}
  foreach macro [macro_clock_macros] {
    lassign $macro name advance
    set inst [$block findInst $name]
    set pins [macro_clock_pins $name]
    if {[llength $pins] == 0} {
      utl::error FLW 302 "macro_clock: $name has no clock pin"
    }

    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    dict set ::macro_clock_nets $name [$net getName]
    dict set ::macro_clock_pin_names $name $pins
    utl::info FLW 303 "macro_clock: $name [join $pins {, }] off the clock net until the tree is built"
  }
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
# The input that carries the clock through a tree cell: CLK of a clock
# gate, else the only input
proc macro_clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Tree nets from a register's clock pin up to the clock port, each with
# the pin that drives it (none for the port's own net), deepest first
proc macro_clock_path {iterm} {
  set path {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      lappend path [list $net ""]
      break
    }
    set inst [$driver getInst]
    lappend path [list $net "[$inst getName]/[[$driver getMTerm] getName]"]
    set iterm [macro_clock_input $inst]
  }
  return $path
}

# Read registers of a macro: registers whose data pins its outputs reach
proc macro_clock_readers {name} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set readers {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    if {[dict exists $data_pins [get_full_name $end]]} {
      dict set readers [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  return [dict keys $readers]
}

# Clock pin of a register
proc macro_clock_register_pin {register} {
  if {![info exists ::macro_clock_register_pins]} {
    set ::macro_clock_register_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      dict set ::macro_clock_register_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  return [dict get $::macro_clock_register_pins $register]
}

# Mean late arrival at the clock pins of some registers
proc macro_clock_mean {registers} {
  set total 0.0
  foreach register $registers {
    set arrival [macro_clock_arrival [macro_clock_register_pin $register]]
    if {$arrival eq ""} {
      utl::error FLW 304 "macro_clock: no clock at $register"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $registers]}]
}

# A branch from a tree net to the macro's clock net: buffers in a row,
# placed at the macro's clock pins
proc macro_clock_branch {name tap cells} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set inst  [$block findInst $name]
  set end   [$block findNet [dict get $::macro_clock_nets $name]]

  set box [[lindex [$end getITerms] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set made {}
  set from $tap
  set index 0
  foreach cell $cells {
    set buffer [odb::dbInst_create $block [$db findMaster $cell] "${name}_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    if {$index == [llength $cells] - 1} {
      set to $end
    } else {
      set to [odb::dbNet_create $block "${name}_clock_$index"]
      $to setSigType CLOCK
    }
    [$buffer findITerm X] connect $to
    lappend made $buffer
    set from $to
    incr index
  }
  return $made
}

proc macro_clock_unbranch {name buffers} {
  set block [ord::get_db_block]
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    $buffer setPlacementStatus NONE
    odb::dbInst_destroy $buffer
    if {[$output getName] ne [dict get $::macro_clock_nets $name]} {
      odb::dbNet_destroy $output
    }
  }
}

# Each macro's branch leaves the path of its first read register at the
# deepest tree net above every clock gate from which one buffer still
# gives the planned advance, so that the macro and its registers share as
# much of the tree as that allows. More buffers then take back what the
# branch has over the plan, one at a time. Arrivals are compared without
# OCV derate, which the read path's budget carries as its own term.
proc macro_clock_attach {} {
  set block  [ord::get_db_block]
  set first  $::env(MACRO_CLOCK_BUFFER)
  set extra  $::env(MACRO_CLOCK_TRIM_BUFFER)
  set report [open $::env(REPORTS_DIR)/cts_macro_clock.rpt w]
  puts $report [format "%-14s %-40s %5s %8s %8s %8s %8s" \
    macro tap buffers pin registers advance plan]

  unset_timing_derate
  foreach macro [macro_clock_macros] {
    lassign $macro name advance
    set readers [macro_clock_readers $name]
    if {[llength $readers] == 0} {
      utl::error FLW 305 "macro_clock: the outputs of $name reach no register"
    }
    estimate_parasitics -placement
    set target [expr {[macro_clock_mean $readers] - $advance}]

    set first_clock [macro_clock_register_pin [lindex $readers 0]]
    set clock_iterm [[$block findInst [lindex $readers 0]] findITerm [get_property $first_clock lib_pin_name]]
    set pin_name "$name/[lindex [dict get $::macro_clock_pin_names $name] 0]"

    # Taps come only from above the highest clock gate on the path. A
    # macro clocked from below a gate sees only the edges that the gate
    # lets through, so it would lose a read after an idle cycle and every
    # ring write.
    set path  [macro_clock_path $clock_iterm]
    set gated [lsearch -all -glob -index 1 $path */GCLK]
    if {[llength $gated] > 0} {
      set path [lrange $path [expr {[lindex $gated end] + 1}] end]
    }

    set chosen ""
    foreach step $path {
      lassign $step tap driver
      set buffers [macro_clock_branch $name $tap [list $first]]
      estimate_parasitics -placement
      set arrival [macro_clock_arrival $pin_name]
      if {$arrival ne "" && $arrival <= $target} {
        set chosen [list $tap $buffers [list $first] $arrival]
        break
      }
      macro_clock_unbranch $name $buffers
    }
    if {$chosen eq ""} {
      utl::error FLW 308 "macro_clock: no tree net above every clock gate gives $name an advance of $advance ns"
    }

    lassign $chosen tap buffers cells arrival
    while {$target - $arrival > $::env(MACRO_CLOCK_TRIM)} {
      macro_clock_unbranch $name $buffers
      set longer  [linsert $cells 0 $extra]
      set trial   [macro_clock_branch $name $tap $longer]
      estimate_parasitics -placement
      set later [macro_clock_arrival $pin_name]
      if {$later eq "" || $later > $target} {
        macro_clock_unbranch $name $trial
        set buffers [macro_clock_branch $name $tap $cells]
        break
      }
      set buffers $trial
      set cells   $longer
      set arrival $later
    }

    foreach buffer $buffers {
      set_dont_touch [get_cells [$buffer getName]]
    }
    global_connect
    estimate_parasitics -placement
    set arrival [macro_clock_arrival $pin_name]
    set mean    [macro_clock_mean $readers]
    puts $report [format "%-14s %-40s %5d %8.3f %8.3f %8.3f %8.3f" \
      $name [$tap getName] [llength $cells] $arrival $mean [expr {$mean - $arrival}] $advance]
    utl::info FLW 307 [format "macro_clock: %s from %s through %d buffers, %.3f ns ahead of its %d read registers" \
      $name [$tap getName] [llength $cells] [expr {$mean - $arrival}] [llength $readers]]
  }
  close $report
}
