# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef

set block [ord::get_db_block]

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
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set before [net_pins $block]

remove_fillers
global_route -start_incremental

# Power recovery first, on paths with more setup slack than its margin, so
# that the setup and hold repair after it sees the smaller cells
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) > 0} {
  repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_RECOVER_MARGIN) -verbose
}

repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------
# Every net whose pins changed, or whose cells moved or changed size,
# loses its wires, so that the router draws it again in full. The router
# keeps every other wire.
set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 171 "ECO touched $touched nets"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
