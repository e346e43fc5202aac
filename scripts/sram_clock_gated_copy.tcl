# ============================================================================
# sram_clock_gated_copy.tcl : tree database with one SRAM clocked below a gate
# ============================================================================

read_db $::env(SRAM_BREAK_SOURCE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro and the clock gate nearest to its clock pin
# ---------------------------------------------------------------------------
set macro NULL
foreach inst [$block getInsts] {
  if {[string match $::env(SRAM_BREAK_MASTER) [[$inst getMaster] getName]]} {
    set macro $inst
    break
  }
}
if {$macro eq "NULL"} {
  error "sram_clock_gated_copy: no instance of master $::env(SRAM_BREAK_MASTER)"
}

set clock_pins {}
foreach iterm [$macro getITerms] {
  if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend clock_pins $iterm
  }
}
if {[llength $clock_pins] == 0} {
  error "sram_clock_gated_copy: [$macro getName] has no connected clock pin"
}
set box [[lindex $clock_pins 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set gate NULL
set nearest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set gate    $inst
    set nearest $distance
  }
}
if {$gate eq "NULL"} {
  error "sram_clock_gated_copy: no clock gate with a connected output"
}

# ---------------------------------------------------------------------------
# Clock pins onto the gate's output
# ---------------------------------------------------------------------------
set gated [[$gate findITerm GCLK] getNet]
foreach iterm $clock_pins {
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $gated
  puts "sram_clock_gated_copy: [$macro getName] [[$iterm getMTerm] getName] moved from $old\
to [$gated getName], the output of [$gate getName]"
}

write_db $::env(SRAM_BREAK_COPY)
