# ============================================================================
# functional_eco.tcl : planned register cones into the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PLAN)

# Each signal net as its pins, with each pin's cell, master and place
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
set start {}
set fillers {}
foreach inst [$block getInsts] {
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] {*}$entry]
  } else {
    dict set start [$inst getName] $entry
  }
}
set before [net_pins $block]
utl::info FLW 180 "ECO start: [dict size $start] cells, [llength $fillers] fillers"

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  lappend added $name
}

foreach move $eco_moves {
  lassign $move name pin net old
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    utl::error FLW 181 "$name/$pin is on [[$iterm getNet] getName], the plan says $old"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

foreach name $eco_removed {
  odb::dbInst_destroy [$block findInst $name]
  dict unset start $name
}

set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
utl::info FLW 182 "ECO netlist: [llength $added] cells added, [llength $eco_removed] swept, $emptied nets emptied"

# ---------------------------------------------------------------------------
# Placement of the new cells, every start cell held
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Start nets keep their buffering: new loads past the fanout limit come
# through a tap buffer of the plan, so the repair only buffers new nets.
# Cells and nets that were dont_touch before, such as the spare cells and
# their ties, stay so after the repair.
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
foreach net [$block getNets] {
  if {[dict exists $before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $start] {
  [$block findInst $name] setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Every start cell in its place, with its master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    utl::warn FLW 183 "$name moved or changed: [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 184 "$moved start cells moved"
}

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------
set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 185 "ECO touched $touched nets"

global_route -end_incremental
repair_antennas $::env(ECO_DIODE) -ratio_margin 20
detailed_placement
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ECO_DIODE) -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
# The start's fillers go back where no new cell stands, and new ones fill
# the gaps that are left.
set new_rows {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box  [$inst getBBox]
  set free 1
  if {[dict exists $new_rows [$box yMin]]} {
    foreach span [dict get $new_rows [$box yMin]] {
      lassign $span low high
      if {[$box xMin] < $high && $low < [$box xMax]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    $inst setPlacementStatus $status
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 186 "ECO fill: $kept of [llength $fillers] start fillers kept"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 4]
  }
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
