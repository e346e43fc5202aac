# ============================================================================
# check_spares.tcl : spare cells of one level against the level's data
# ============================================================================
# Reads one database (SPARE_ODB) and the level's settings (SPARE_CONFIG,
# the data of flow/common/spares.tcl), and checks that
#   - every spare and tie that the data names is there, of its cell, and
#     nothing else is named as a spare;
#   - each is fixed and dont_touch;
#   - every spare input hangs on the tie of its own group, whose polarity
#     the data gives, and each tie drives its group's inputs and nothing
#     else, eight at most; every spare output is unconnected;
#   - with SPARE_BOUND (an ECO's binding), each bound spare's bound pins
#     are on their planned nets and its other pins as above;
#   - with SPARE_BASELINE (the table written from the floorplan database),
#     the same spares and ties stand at the same places with the same
#     cells.
# It writes its own table to SPARE_TABLE and, with SPARE_REPORT, each
# group's place and its distance to the registers of the unit it serves
# (SPARE_UNITS in the settings). SPARE_BREAK spoils the database in memory
# first (missing, changed, untied, driven, moved, or misbound with
# SPARE_BOUND), to see the check fail.

set failures 0

proc record {verdict name detail} {
  global failures
  puts [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc require {condition name detail} {
  record [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $name $detail
}

# Value of NAME in a make file written as 'export NAME = value', with
# continued lines
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set text [string map [list "\\\n" " "] $text]
  if {![regexp -line "^export +$name +\\??= *(.*)\$" $text -> value]} {
    error "$file sets no $name"
  }
  return [string trim $value]
}

foreach name {SPARE_ODB SPARE_CONFIG SPARE_TABLE} {
  if {![info exists ::env($name)]} {
    error "check_spares: $name is not set"
  }
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set kinds       [setting $::env(SPARE_CONFIG) SPARE_KINDS]
set site_groups [setting $::env(SPARE_CONFIG) SPARE_SITE_GROUPS]
set sites       [setting $::env(SPARE_CONFIG) SPARE_SITES]
set units       [setting $::env(SPARE_CONFIG) SPARE_UNITS]
set tie_cells   [dict create low sg13g2_tielo high sg13g2_tiehi]

# ---------------------------------------------------------------------------
# What the data asks for: name -> {cell group tie}
# ---------------------------------------------------------------------------
set expected {}
set groups {}
set index 0
foreach {site unit x y} $sites {
  foreach group $site_groups {
    lassign $group kind tie
    if {$index % 2 == 1} {
      set tie [expr {$tie eq "low" ? "high" : "low"}]
    }
    set stem spare_${site}_${kind}
    lappend groups [list $stem $site $unit $kind $tie]
    dict set expected ${stem}_tie [list [dict get $tie_cells $tie] $stem $tie]
    set number 0
    foreach cell [dict get $kinds $kind] {
      dict set expected ${stem}_$number [list $cell $stem $tie]
      incr number
    }
  }
  incr index
}

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
if {[info exists ::env(SPARE_BREAK)] && $::env(SPARE_BREAK) ne ""} {
  set victim [$block findInst [lindex [dict keys $expected] 1]]
  set victim_name [$victim getName]
  if {$::env(SPARE_BREAK) ne "moved"} {
    $victim setDoNotTouch 0
    foreach iterm [$victim getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  switch $::env(SPARE_BREAK) {
    missing {
      odb::dbInst_destroy $victim
    }
    changed {
      $victim swapMaster [[ord::get_db] findMaster sg13g2_and2_2]
    }
    untied {
      set iterm [$victim findITerm A]
      set other [$block findNet [lindex [lindex $groups 1] 0]_tie_net]
      $other setDoNotTouch 0
      $iterm disconnect
      $iterm connect $other
    }
    driven {
      set other [$block findNet [lindex [lindex $groups 1] 0]_tie_net]
      $other setDoNotTouch 0
      [$victim findITerm X] connect $other
    }
    moved {
      lassign [$victim getLocation] x y
      $victim setPlacementStatus PLACED
      $victim setLocation [expr {$x + 10 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    }
    misbound {
      source $::env(SPARE_BOUND)
      lassign [lindex $bind_cells 0] victim_name master tie pins
      set victim [$block findInst $victim_name]
      $victim setDoNotTouch 0
      set iterm [$victim findITerm [lindex $pins 0]]
      $iterm disconnect
      [$block findNet $tie] setDoNotTouch 0
      $iterm connect [$block findNet $tie]
    }
    default {
      error "check_spares: unknown SPARE_BREAK $::env(SPARE_BREAK)"
    }
  }
  puts "NOTE spoiled               $::env(SPARE_BREAK) at $victim_name"
}

# ---------------------------------------------------------------------------
# Spares found, by name
# ---------------------------------------------------------------------------
set found {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set found [$inst getName] $inst
  }
}

set missing {}
set changed {}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[[[dict get $found $name] getMaster] getName] ne [lindex [dict get $expected $name] 0]} {
    lappend changed $name
  }
}
set strays {}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend strays $name
  }
}
require {[llength $missing] == 0} spares_present \
  "[expr {[dict size $expected] - [llength $missing]}] of [dict size $expected] spares and ties[expr {[llength $missing] ? ", missing [lindex $missing 0]" : ""}]"
require {[llength $changed] == 0} spare_cells \
  "[llength $changed] of another cell than the data's[expr {[llength $changed] ? ", such as [lindex $changed 0]" : ""}]"
require {[llength $strays] == 0} spare_names \
  "[llength $strays] named as spares but not in the data[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}]"

# ---------------------------------------------------------------------------
# Fixed and dont_touch
# ---------------------------------------------------------------------------
set loose {}
set touchable {}
dict for {name inst} $found {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $name
  }
}
require {[llength $loose] == 0} spares_fixed \
  "[llength $loose] not fixed[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}]"
require {[llength $touchable] == 0} spares_dont_touch \
  "[llength $touchable] without dont_touch[expr {[llength $touchable] ? ", such as [lindex $touchable 0]" : ""}]"

# ---------------------------------------------------------------------------
# Ties and outputs
# ---------------------------------------------------------------------------
# Spares that an ECO's binding (SPARE_BOUND) uses: their bound pins are on
# the planned nets, and the rest of their pins as for a free spare
set bound {}
if {[info exists ::env(SPARE_BOUND)] && $::env(SPARE_BOUND) ne ""} {
  source $::env(SPARE_BOUND)
  foreach cell $bind_cells {
    lassign $cell name master tie pins
    dict set bound $name $pins
    record NOTE spare_bound "$name $master: [join [lmap {pin net} $pins {expr {"$pin $net"}}] {, }]"
  }
}

set untied {}
set driven {}
set crowded {}
set misbound {}
dict for {name inst} $found {
  if {![dict exists $expected $name]} {
    continue
  }
  lassign [dict get $expected $name] cell stem tie
  if {[string match *_tie $name]} {
    set net [$inst findITerm [expr {$tie eq "low" ? "L_LO" : "L_HI"}]]
    set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
    if {$net eq "NULL" || [$net getName] ne "${stem}_tie_net"} {
      lappend untied $name
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr loads
      if {![string match ${stem}_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        lappend untied "[$net getName] drives [[$iterm getInst] getName]"
      }
    }
    if {$loads > 8 || [llength [$net getBTerms]] > 0} {
      lappend crowded [$net getName]
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $bound $name] && [dict exists [dict get $bound $name] [$mterm getName]]} {
      set want [dict get [dict get $bound $name] [$mterm getName]]
      if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $want} {
        lappend misbound "$name/[$mterm getName]"
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "${stem}_tie_net"} {
        lappend untied "$name/[$mterm getName]"
      }
    } elseif {$net ne "NULL"} {
      lappend driven "$name/[$mterm getName]"
    }
  }
}
require {[llength $untied] == 0} spare_ties \
  "[llength $untied] inputs or ties off their own group's tie[expr {[llength $untied] ? ", such as [lindex $untied 0]" : ""}]"
require {[llength $crowded] == 0} spare_tie_loads \
  "[llength $crowded] ties above eight loads or on a port[expr {[llength $crowded] ? ", such as [lindex $crowded 0]" : ""}]"
require {[llength $misbound] == 0} spare_bindings \
  "[dict size $bound] bound, [llength $misbound] pins off their planned nets[expr {[llength $misbound] ? ", such as [lindex $misbound 0]" : ""}]"
require {[llength $driven] == 0} spare_outputs \
  "[llength $driven] outputs connected[expr {[llength $driven] ? ", such as [lindex $driven 0]" : ""}]"

# ---------------------------------------------------------------------------
# Table, and the comparison with the floorplan database's
# ---------------------------------------------------------------------------
set table {}
foreach name [lsort [dict keys $found]] {
  set inst [dict get $found $name]
  lassign [$inst getLocation] x y
  lappend table [list $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set handle [open $::env(SPARE_TABLE) w]
puts $handle "# spare cell master x y orientation (DBU), from $::env(SPARE_ODB)"
foreach row $table {
  puts $handle $row
}
close $handle

set mix {}
foreach row $table {
  dict incr mix [lindex $row 1]
}
record NOTE spare_mix [join [lmap {cell count} [lsort -stride 2 $mix] {expr {"$count $cell"}}] ", "]

if {[info exists ::env(SPARE_BASELINE)] && $::env(SPARE_BASELINE) ne ""} {
  set handle [open $::env(SPARE_BASELINE)]
  set baseline {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend baseline $line
    }
  }
  close $handle
  set differ {}
  set count [expr {max([llength $baseline], [llength $table])}]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $baseline $i] ne [lindex $table $i]} {
      lappend differ "floorplan '[lindex $baseline $i]', here '[lindex $table $i]'"
    }
  }
  require {[llength $baseline] == [llength $table] && [llength $differ] == 0} spares_unchanged \
    "[llength $table] here, [llength $baseline] in the floorplan database, [llength $differ] differ[expr {[llength $differ] ? ": [lindex $differ 0]" : ""}]"
}

# ---------------------------------------------------------------------------
# Groups: place and distance to their unit's registers
# ---------------------------------------------------------------------------
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  set unit_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match u_* [$inst getName]]} {
      continue
    }
    foreach {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          dict lappend unit_cells $unit [list $x $y]
        }
      }
    }
  }

  set handle [open $::env(SPARE_REPORT) w]
  puts $handle [format "%-24s %-9s %-5s %-4s %5s %9s %9s %9s %9s" \
    group unit kind tie cells x_um y_um nearest centroid]
  set unknown {}
  foreach group $groups {
    lassign $group stem site unit kind tie
    set xs {}
    set ys {}
    set cells 0
    dict for {name inst} $found {
      if {[string match ${stem}_* $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {![string match *_tie $name]} {
          incr cells
        }
      }
    }
    if {[llength $xs] == 0 || ![dict exists $unit_cells $unit]} {
      lappend unknown $stem
      continue
    }
    set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    set sx 0.0
    set sy 0.0
    set points [dict get $unit_cells $unit]
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set centroid [expr {abs($sx / [llength $points] - $gx) + abs($sy / [llength $points] - $gy)}]
    puts $handle [format "%-24s %-9s %-5s %-4s %5d %9.1f %9.1f %9.1f %9.1f" \
      $stem $unit $kind $tie $cells [expr {$gx / $dbu}] [expr {$gy / $dbu}] \
      [expr {$nearest / $dbu}] [expr {$centroid / $dbu}]]
  }
  puts $handle "# distances in um, along x plus along y, from the group's middle to the"
  puts $handle "# nearest register of its unit and to the mean of the unit's registers"
  close $handle
  require {[llength $unknown] == 0} spare_groups \
    "[expr {[llength $groups] - [llength $unknown]}] of [llength $groups] groups placed beside registers of their unit[expr {[llength $unknown] ? ", not [lindex $unknown 0]" : ""}]"
}

if {$failures > 0} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: passed"
