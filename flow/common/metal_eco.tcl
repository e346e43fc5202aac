# ============================================================================
# metal_eco.tcl : bound spares wired into the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
source $::env(ECO_BIND)

# Each signal net as its pins
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Names as the plan writes them, without the escapes of bus bits
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
}
set before [net_pins $block]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
utl::info FLW 190 "metal ECO start: [dict size $start] cells, fillers included"

global_route -start_incremental

# ---------------------------------------------------------------------------
# Binding
# ---------------------------------------------------------------------------
# A bound spare keeps its name, master and place. Its used inputs leave the
# group's tie and its output drives the planned net; unused inputs stay tied.
foreach name $bind_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 191 "net $name is already in the design"
  }
  [odb::dbNet_create $block $name] setSigType SIGNAL
}

foreach cell $bind_cells {
  lassign $cell name master tie pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 192 "spare $name of $master is not in the design"
  }
  $inst setDoNotTouch 0
  [$block findNet $tie] setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 193 "net $net_name of $name/$pin is not in the design"
    }
    set current [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$current eq "NULL" || [plain [$current getName]] ne $tie} {
        utl::error FLW 194 "$name/$pin is not on its tie $tie"
      }
      $iterm disconnect
    } elseif {$current ne "NULL"} {
      utl::error FLW 195 "$name/$pin already drives [$current getName]"
    }
    $iterm connect $net
  }
}

foreach move $bind_moves {
  lassign $move name pin net_name old
  set iterm [[$block findInst $name] findITerm $pin]
  if {[plain [[$iterm getNet] getName]] ne $old} {
    utl::error FLW 196 "$name/$pin is on [[$iterm getNet] getName], the binding says $old"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. Every other signal net is
# held dont_touch through the route, so that its wires stay as they are.
set after   [net_pins $block]
set touched {}
dict for {name pins} $after {
  set net [$block findNet $name]
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    if {[$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch 0
  lappend touched $name
}
utl::info FLW 197 "metal ECO touched [llength $touched] nets: [join $touched {, }]"

global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Base layers
# ---------------------------------------------------------------------------
# Every start cell, fillers too, with its master, place, orientation and
# status, and no other cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    utl::warn FLW 198 "cell $name was added"
    incr changed
  } elseif {[dict get $start $name] ne [cell_state $inst]} {
    utl::warn FLW 198 "cell $name changed: [cell_state $inst]"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  utl::warn FLW 198 "[dict size $start] cells at the start, [llength [$block getInsts]] now"
  incr changed
}
if {$changed > 0} {
  utl::error FLW 199 "the base layers changed: $changed cells"
}
utl::info FLW 200 "metal ECO: base layers unchanged, [llength $bind_cells] spares bound"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
