# ============================================================================
# sram_clock_gates.tcl : SRAM clock pins above every clock gate
# ============================================================================

set failures {}

proc fail {text} {
  dict set ::failures $text 1
}

# Clock source of a pin, walked up through buffers, inverters and clock
# gates: the cells passed, the gates among them, and the port reached, or
# the reason why the walk stopped short of a port
proc clock_source {iterm} {
  set cells 0
  set gates {}
  set seen  {}
  set net   [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} {
      return [list $cells $gates "" "a loop at net [$net getName]"]
    }
    dict set seen [$net getName] 1

    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] == 0} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
        return [list $cells $gates [[lindex $ports 0] getName] ""]
      }
      return [list $cells $gates "" "net [$net getName] has no driver"]
    }
    if {[llength $drivers] > 1} {
      return [list $cells $gates "" "net [$net getName] has [llength $drivers] drivers"]
    }

    set inst [[lindex $drivers 0] getInst]
    incr cells
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        return [list $cells $gates "" "[$inst getName] ([[$inst getMaster] getName]) is no buffer, inverter or clock gate"]
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return [list $cells $gates "" "a pin of the path is unconnected"]
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
set database $::env(SRAM_GATES_ODB)
set pattern  $::env(SRAM_GATES_MASTERS)

set design "-"
set rows   {}
if {![file readable $database]} {
  fail "database $database cannot be read"
} else {
  read_db $database
  set block  [ord::get_db_block]
  set design [$block getName]

  # -------------------------------------------------------------------------
  # SRAM clock pins
  # -------------------------------------------------------------------------
  # The BIST clocks are tied off and are not walked
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  foreach macro [lsort -index 0 $macros] {
    set inst   [lindex $macro 1]
    set master [[$inst getMaster] getName]
    set pins 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_CLK$} $pin]} {
        continue
      }
      incr pins
      set name "[$inst getName] $pin"
      if {[$iterm getNet] eq "NULL"} {
        fail "$name is unconnected"
        lappend rows [list [$inst getName] $master $pin - - - -]
        continue
      }

      lassign [clock_source $iterm] cells gates port problem
      if {$problem ne ""} {
        fail "$name reaches no port: $problem"
      }
      foreach gate $gates {
        fail "$name is below clock gate $gate"
      }
      set gate_column [expr {[llength $gates] > 0 ? [join $gates ,] : "-"}]
      set port_column [expr {$port ne "" ? $port : "-"}]
      lappend rows [list [$inst getName] $master $pin [[$iterm getNet] getName] $cells $port_column $gate_column]
    }
    if {$pins == 0} {
      fail "[$inst getName] ($master) has no A_CLK or B_CLK pin"
    }
  }
  if {[llength $macros] == 0} {
    fail "no instance of master $pattern"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set row "%-14s %-32s %-5s %-24s %5s %-6s %s"
set lines {}
lappend lines "SRAM clocks of $design against clock gates: database $database"
lappend lines ""
lappend lines [format $row macro master pin net cells port "clock gates passed"]
foreach entry $rows {
  lappend lines [format $row {*}$entry]
}
lappend lines ""
lappend lines "Each clock pin is walked up from its net to a port through buffers,\
inverters and clock gates, and cells counts the cells passed."
lappend lines ""
foreach text [dict keys $failures] {
  lappend lines "FAIL $text"
}
if {[dict size $failures] > 0} {
  lappend lines "sram_clock_gates: FAIL ([dict size $failures])"
} else {
  lappend lines "sram_clock_gates: PASS ([llength $rows] clock pins)"
}

set report [open $::env(SRAM_GATES_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[dict size $failures] > 0} {
  exit 1
}
