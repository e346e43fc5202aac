# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# Chains of each level as chain number and clock. Chains that share a clock
# split its flops evenly.
set level_chains {
  snn_tile    {0 clk 1 clk 2 ring_clk}
  snn_cluster {12 clk 13 ring_clk}
}

set block  [ord::get_db_block]
set chains [dict get $level_chains $::env(DESIGN_NAME)]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Each band of the region is swept out along its lane nearer the scan input
# and back along the other lane, which closes the flops into a loop. The
# loop is opened where the two port wires add least over the step they
# replace.
proc loop_order {flops in_point out_point lane} {
  lassign $in_point in_x in_y
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set from_top   [expr {abs($in_y - $y_high) < abs($in_y - $y_low)}]
  set from_right [expr {abs($in_x - $x_high) < abs($in_x - $x_low)}]
  set bands      [expr {int(($y_high - $y_low) / (2 * $lane)) + 1}]

  set keys {}
  foreach flop $flops x $xs y $ys {
    set depth [expr {$from_top ? $y_high - $y : $y - $y_low}]
    set band  [expr {int($depth / (2 * $lane))}]
    set back  [expr {int($depth / $lane) % 2}]
    set pass  [expr {$back ? 2 * $bands - 1 - $band : $band}]
    set leftward [expr {($from_right + $band + $back) % 2}]
    lappend keys [list $pass [expr {$leftward ? -$x : $x}] $flop]
  }
  set keys [lsort -real -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  set loop [lmap key $keys {lindex $key 2}]

  set cut  0
  set best inf
  set previous [lindex $loop end]
  for {set i 0} {$i < [llength $loop]} {incr i} {
    set flop [lindex $loop $i]
    set cost [expr {[distance $in_point [$flop getLocation]]
                    + [distance [$previous getLocation] $out_point]
                    - [distance [$previous getLocation] [$flop getLocation]]}]
    if {$cost < $best} {
      set best $cost
      set cut  $i
    }
    set previous $flop
  }
  return [concat [lrange $loop $cut end] [lrange $loop 0 $cut-1]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc pin_point {block port} {
  set box [[$block findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_stage {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# Moves the nearest flop that is no synchronizer stage to the head
proc clear_head {flops patterns} {
  for {set i 0} {$i < [llength $flops]} {incr i} {
    if {![is_stage [lindex $flops $i] $patterns]} {
      return [linsert [lreplace $flops $i $i] 0 [lindex $flops $i]]
    }
  }
  utl::error FLW 151 "every flop of a chain is a synchronizer stage"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the clock port that reaches its clock pin through
# buffers, inverters and clock gates. An inverted clock would need a lockup
# latch, which no chain has.
set domain {}
foreach clock [lsort -unique [dict values $chains]] {
  set pending [list [[$block findBTerm $clock] getNet] 0]
  while {[llength $pending]} {
    set inverted [lindex $pending end]
    set net      [lindex $pending end-1]
    set pending  [lrange $pending 0 end-2]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master findMTerm SCD] ne "NULL" && $pin eq "CLK"} {
        if {$inverted} {
          utl::error FLW 152 "[$inst getName] takes $clock inverted and would need a lockup latch"
        }
        if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
          utl::error FLW 153 "[$inst getName] is clocked by both [dict get $domain $inst] and $clock"
        }
        dict set domain $inst $clock
      } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet] $inverted
      } elseif {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet] [expr {$inverted ^ [string match *inv* [$master getName]]}]
          }
        }
      }
    }
  }
}

foreach flop $scan_flops {
  if {![dict exists $domain $flop]} {
    utl::error FLW 154 "[$flop getName] is reached by no chain clock"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Lanes of four rows gave the shortest tile chains, 58 mm for both clk
# chains against 75 mm at two rows and 61 mm at eight
set lane [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# First stages of level and reset synchronizers stay off both chain ends,
# because a scan port there would count as a second load or a second
# foreign input of the synchronizer in the crossing check.
set synchronizer_stages {*.stage1$* *_reset.stage2$*}
set stage_count 0
foreach flop $scan_flops {
  incr stage_count [is_stage $flop $synchronizer_stages]
}
if {$stage_count == 0} {
  utl::error FLW 155 "no synchronizer stage found by name"
}

set order {}
foreach clock [lsort -unique [dict values $chains]] {
  set numbers [dict keys [dict filter $chains value $clock]]
  set pin_x   [lindex [pin_point $block "scan_in\[[lindex $numbers 0]\]"] 0]

  # Columns by distance from the pins, one a chain
  set keys {}
  dict for {flop flop_clock} $domain {
    if {$flop_clock eq $clock} {
      lappend keys [list [expr {abs([lindex [$flop getLocation] 0] - $pin_x)}] $flop]
    }
  }
  set flops [lmap key [lsort -real -index 0 $keys] {lindex $key 1}]
  set count [llength $numbers]
  set total [llength $flops]
  set index 0
  foreach number $numbers {
    set first  [expr {$index * $total / $count}]
    set last   [expr {($index + 1) * $total / $count - 1}]
    set column [loop_order [lrange $flops $first $last] \
                  [pin_point $block "scan_in\[$number\]"] [pin_point $block "scan_out\[$number\]"] $lane]
    set column [clear_head $column $synchronizer_stages]
    set column [lreverse [clear_head [lreverse $column] $synchronizer_stages]]
    dict set order $number $column
    incr index
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

dict for {number flops} $order {
  set scan_in  [[$block findBTerm "scan_in\[$number\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$number\]"] getNet]

  set previous $scan_in
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 156 "[$flop getName] has no Q net to carry its chain"
    }
  }

  # The port's tie cell gives way to a buffer beside the last flop
  set drivers [$scan_out getITerms]
  if {[llength $drivers] != 1 || ![string match *tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    utl::error FLW 157 "scan_out\[$number\] is not driven by a tie cell of its own"
  }
  odb::dbInst_destroy [[lindex $drivers 0] getInst]

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
}

# New buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# One chain line each (number, clock, length, ports), then the flops from
# scan input to scan output
set list_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $list_file w]
dict for {number flops} $order {
  puts $stream "chain $number [dict get $chains $number] [llength $flops] scan_in\[$number\] scan_out\[$number\]"
}
dict for {number flops} $order {
  foreach flop $flops {
    puts $stream "flop $number [$flop getName]"
  }
}
close $stream

# Chain wire, Manhattan from port to port
set micron [$block getDbUnitsPerMicron]
dict for {number flops} $order {
  set path [list [pin_point $block "scan_in\[$number\]"]]
  foreach flop $flops {
    lappend path [$flop getLocation]
  }
  lappend path [pin_point $block "scan_out\[$number\]"]
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  utl::info FLW 158 [format "chain %d on %s: %d flops, %.1f mm" \
    $number [dict get $chains $number] [llength $flops] [expr {$length / $micron / 1000.0}]]
}
utl::info FLW 159 "chain list in $list_file, $stage_count synchronizer stages kept off the ends"
