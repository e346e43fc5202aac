# ============================================================================
# ci_gate.tcl : placed level held to constraints and supplies
# ============================================================================
# Environment: GATE_DEF, GATE_LEFS, GATE_LIBS, GATE_SDCS (lists)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_def $::env(GATE_DEF)

set failures 0

proc gate_fail {message} {
  global failures
  puts "GATE FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every mode's SDC is read alone; a warning from the reader means an object
# that the constraint names does not exist.
foreach sdc $::env(GATE_SDCS) {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set warnings [utl::redirectStringEnd]
  if {$status} {
    gate_fail "$sdc: $message"
  }
  foreach line [split $warnings "\n"] {
    if {[string match -nocase "*warning*" $line]} {
      gate_fail "$sdc: $line"
    }
  }

  # Unconstrained endpoints in this mode
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set unconstrained [string trim [utl::redirectStringEnd]]
  if {$unconstrained ne ""} {
    gate_fail "$sdc: [lindex [split $unconstrained "\n"] 0] ..."
  }
  puts "GATE sdc $sdc read"
}

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    gate_fail "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    gate_fail "macro [$inst getName] lies outside the die"
  }
}
if {[catch {check_placement -verbose} message]} {
  gate_fail "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    gate_fail "supply [$net getName]: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      gate_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {$failures > 0} {
  puts "GATE FAIL $failures problems"
  exit 1
}
puts "GATE PASS"
exit 0
