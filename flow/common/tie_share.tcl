# ============================================================================
# tie_share.tcl : one tie cell for each group of tied pins
# ============================================================================

# Synthesis ties every constant pin to one cell, and the stock repair gives
# each load a tie of its own. Most loads are the reset pins of registers
# that have no reset, so neighbours in name order share a tie, within the
# library's fanout limit of 8.

set tie_fanout 8

set db    [ord::get_db]
set block [ord::get_db_block]

set tie_masters {}
foreach entry [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $entry cell port
  dict set tie_masters $cell $port
}

# Tie cells and their loads
set ties {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $tie_masters $cell]} {
    lappend ties $inst
  }
}

set created 0
foreach tie $ties {
  set master [$tie getMaster]
  set port   [dict get $tie_masters [$master getName]]
  set net    [[$tie findITerm $port] getNet]
  if {$net eq "NULL"} {
    continue
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
  }

  # The port that the net is named after keeps it, and its loads move to
  # new groups; further ports get a tie of their own
  set bterms [$net getBTerms]
  set keeper [lsearch -exact [lmap bterm $bterms {$bterm getName}] [$net getName]]
  if {$keeper < 0} {
    set keeper 0
  }
  foreach bterm [lreplace $bterms $keeper $keeper] {
    set name "tie_share_$created"
    set inst [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block "${name}_net"]
    $port_net setSigType SIGNAL
    [$inst findITerm $port] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    incr created
  }

  set loads [lsort -index 0 $loads]
  set first [expr {[llength $bterms] > 0 ? 0 : $tie_fanout}]
  for {} {$first < [llength $loads]} {incr first $tie_fanout} {
    set name "tie_share_$created"
    set inst [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType SIGNAL
    [$inst findITerm $port] connect $group_net
    foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr created
  }
}

utl::info FLW 111 "tie cells: [llength $ties] kept, $created added for groups of $tie_fanout"
