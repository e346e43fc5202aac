# ============================================================================
# scan_trace.tcl : scan chains traced through a saved stage
# ============================================================================

# Each chain of the stitched list is followed in the stage's database from
# its scan input port, through the buffers, delay cells and inverters that
# later steps put on it, to the scan data pin of the next flop and at last
# to its scan output port. The traced chains are written in the stitched
# list's format, and any flop missing, added or moved, any fork, cut or odd
# inversion between two links stops the run.
#
# STAGE_NAME         saved stage, read from RESULTS_DIR
# SCAN_CHAINS_IN     stitched list (default RESULTS_DIR/scan_chains.txt)
# SCAN_CHAINS_OUT    list of the stage, written here

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 441 "scan_trace: $name is not set"
  }
  return $::env($name)
}

set stage    [required STAGE_NAME]
set list_in  $::env(RESULTS_DIR)/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS_IN)] && $::env(SCAN_CHAINS_IN) ne ""} {
  set list_in $::env(SCAN_CHAINS_IN)
}
set list_out [required SCAN_CHAINS_OUT]
if {![file exists $list_in]} {
  utl::error FLW 442 "scan_trace: $list_in is missing"
}

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stitched list
# ----------------------------------------------------------------------------
set headers {}
set stitched [dict create]
set stream [open $list_in r]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    chain {
      if {[llength $words] != 6} {
        utl::error FLW 443 "scan_trace: unparsed chain line '$line' in $list_in"
      }
      lassign $words - number clock length
      lappend headers [list $number $clock $length]
      dict set stitched $number {}
    }
    flop {
      if {[llength $words] != 3 || ![dict exists $stitched [lindex $words 1]]} {
        utl::error FLW 443 "scan_trace: unparsed flop line '$line' in $list_in"
      }
      dict lappend stitched [lindex $words 1] [lindex $words 2]
    }
    default {
      utl::error FLW 443 "scan_trace: unparsed line '$line' in $list_in"
    }
  }
}
close $stream
if {[llength $headers] == 0} {
  utl::error FLW 443 "scan_trace: $list_in lists no chain"
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# A cell that only passes the chain on: one signal input and one signal
# output. An inverter counts toward the link's inversion.
proc signal_pins {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT  { lappend inputs $mterm }
      OUTPUT { lappend outputs $mterm }
    }
  }
  list $inputs $outputs
}

proc pass_cell {master} {
  lassign [signal_pins $master] inputs outputs
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return 0
  }
  regexp {^sg13g2_(buf|dlygate|dlyb|inv)} [$master getName]
}

# Scan ends reached from a net: a list of {kind name inversions cells},
# where kind is flop (a scan data pin) or port (a scan output port); other
# ports on the way are functional loads
proc scan_ends {net inversions cells visited} {
  set ends {}
  if {[dict exists $visited [$net getName]]} {
    return $ends
  }
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
      lappend ends [list port [$bterm getName] $inversions $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend ends [list flop [$inst getName] $inversions $cells]
    } elseif {[pass_cell $master]} {
      lassign [signal_pins $master] - outputs
      set out_net [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set inverting [string match sg13g2_inv* [$master getName]]
      lappend ends {*}[scan_ends $out_net [expr {$inversions + $inverting}] [expr {$cells + 1}] $visited]
    }
  }
  return $ends
}

# One link: the single scan end that a net reaches, or a stop
proc next_end {net chain from} {
  set ends [scan_ends $net 0 0 [dict create]]
  if {[llength $ends] == 0} {
    utl::error FLW 444 "scan_trace: chain $chain is cut after $from, which reaches no scan data pin or scan output"
  }
  if {[llength $ends] > 1} {
    utl::error FLW 445 "scan_trace: chain $chain forks after $from to [lmap e $ends {lindex $e 1}]"
  }
  set end [lindex $ends 0]
  if {[lindex $end 2] % 2} {
    utl::error FLW 446 "scan_trace: chain $chain inverts between $from and [lindex $end 1]"
  }
  return $end
}

set traced [dict create]
set passes [dict create]
foreach header $headers {
  lassign $header number clock length
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 444 "scan_trace: chain $number has no scan input port"
  }
  set from "scan_in\[$number\]"
  set net  [$scan_in getNet]
  set flops {}
  set cells 0
  while 1 {
    lassign [next_end $net $number $from] kind name - link_cells
    incr cells $link_cells
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$number\]"} {
        utl::error FLW 444 "scan_trace: chain $number ends at $name"
      }
      break
    }
    if {$name in $flops} {
      utl::error FLW 445 "scan_trace: chain $number loops back to $name"
    }
    lappend flops $name
    set q [[$block findInst $name] findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      utl::error FLW 444 "scan_trace: chain $number is cut at $name, whose Q drives no net"
    }
    set from $name
    set net  [$q getNet]
  }
  dict set traced $number $flops
  dict set passes $number $cells
}

# ----------------------------------------------------------------------------
# List of the stage
# ----------------------------------------------------------------------------
set stream [open $list_out w]
foreach header $headers {
  lassign $header number clock
  puts $stream "chain $number $clock [llength [dict get $traced $number]] scan_in\[$number\] scan_out\[$number\]"
}
foreach header $headers {
  set number [lindex $header 0]
  foreach flop [dict get $traced $number] {
    puts $stream "flop $number $flop"
  }
}
close $stream

# ----------------------------------------------------------------------------
# Against the stitched list
# ----------------------------------------------------------------------------
set differing 0
foreach header $headers {
  lassign $header number clock length
  set want [dict get $stitched $number]
  set have [dict get $traced $number]
  utl::info FLW 447 [format "chain %d on %s at %s: %d flops, %d pass cells" \
    $number $clock $stage [llength $have] [dict get $passes $number]]
  if {[llength $want] != $length} {
    utl::error FLW 443 "scan_trace: chain $number of $list_in heads $length flops and lists [llength $want]"
  }
  if {$have ne $want} {
    for {set i 0} {$i < max([llength $want], [llength $have])} {incr i} {
      if {[lindex $want $i] ne [lindex $have $i]} {
        break
      }
    }
    utl::warn FLW 448 [format "chain %d differs from the stitched list at flop %d from its input: %s there, %s here" \
      $number [expr {$i + 1}] [lindex $want $i] [lindex $have $i]]
    incr differing
  }
}
if {$differing} {
  utl::error FLW 449 "scan_trace: $differing chains of $stage differ from $list_in"
}
utl::info FLW 450 "scan_trace: [llength $headers] chains of $stage follow $list_in, written to $list_out"
