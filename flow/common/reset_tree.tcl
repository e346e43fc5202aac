# ============================================================================
# reset_tree.tcl : buffered trees for the synchronized resets
# ============================================================================

# RESET_TREE_SOURCES names the last stage of each reset synchronizer, as a
# pattern of its instance. Its reset net is the first net after it, past
# any single-load cells such as the scan bypass multiplexer, that fans out
# wider than RESET_TREE_FANOUT. The loads of that net are cut into groups
# of at most RESET_TREE_FANOUT by cutting the longer side of their bounding
# box in proportion to the groups on either side, each group gets a buffer at its centre, and the buffers are grouped
# the same way, level by level, until the root drives no more than
# RESET_TREE_FANOUT. Nets and buffers of the tree are dont_touch, so that
# repair keeps the structure and the recovery paths stay balanced.

proc reset_tree_center {item} {
  set box [[lindex $item 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $size items, each item an ITerm with its place
proc reset_tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {([llength $sorted] * ($groups / 2) + $groups / 2) / $groups}]
  return [concat [reset_tree_split [lrange $sorted 0 $half-1] $size] \
                 [reset_tree_split [lrange $sorted $half end] $size]]
}

# Loads of a net
proc reset_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The widest net within three cells after a synchronizer stage, through
# combinational cells only, so that a scan chain's next register is not
# followed
proc reset_tree_root {inst} {
  set best  NULL
  set front [list [reset_tree_output $inst]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      set loads [reset_tree_loads $net]
      if {$best eq "NULL" || [llength $loads] > [llength [reset_tree_loads $best]]} {
        set best $net
      }
      foreach iterm $loads {
        set cell [$iterm getInst]
        if {![[$cell getMaster] isSequential]} {
          lappend next [reset_tree_output $cell]
        }
      }
    }
    set front $next
  }
  return $best
}

proc reset_tree_build {net buffer_cells size} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set base  [string map {. _ / _ [ _ ] _ $ _} [$net getName]]

  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [reset_tree_center [list [$iterm getInst]]] x y
    lappend items [list $iterm $x $y]
  }
  set sinks [llength $items]

  set level 0
  set made  0
  set cells {}
  set nets  [list [$net getName]]
  while {[llength $items] > $size} {
    set cell  [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]
    set master [$db findMaster $cell]
    set next {}
    set index 0
    foreach group [reset_tree_split $items $size] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

      set name   "${base}_tree_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      lappend next [list [$buffer findITerm A] $x $y]
      lappend cells $name
      lappend nets [$branch getName]
      incr index
      incr made
    }
    foreach item $next {
      [lindex $item 0] connect $net
    }
    set items $next
    incr level
  }
  # Held once wired, since a dont_touch cell takes no new connection. The
  # grid is already built, so the new buffers join its supplies here.
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells $cells]
  global_connect
  utl::info FLW 311 "reset_tree: [$net getName] drives $sinks loads through $level levels of $made buffers"
}

# The reset nets of RESET_TREE_SOURCES
proc reset_tree_nets {} {
  set block [ord::get_db_block]
  set nets  {}
  foreach pattern $::env(RESET_TREE_SOURCES) {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set net [reset_tree_root $inst]
      if {$net eq "NULL" || [llength [reset_tree_loads $net]] <= $::env(RESET_TREE_FANOUT)} {
        utl::error FLW 312 "reset_tree: no wide net after [$inst getName]"
      }
      lappend nets $net
      incr found
    }
    if {$found != 1} {
      utl::error FLW 313 "reset_tree: $pattern matches $found instances, one expected"
    }
  }
  return $nets
}

# Before the timing-driven placement the reset nets are held, so that its
# repair does not buffer them; after it, each gets its tree at the loads'
# final places
switch $::reset_tree_step {
  hold {
    foreach net [reset_tree_nets] {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  build {
    foreach net [reset_tree_nets] {
      unset_dont_touch [get_nets [$net getName]]
      reset_tree_build $net $::env(RESET_TREE_BUFFERS) $::env(RESET_TREE_FANOUT)
    }
  }
}
