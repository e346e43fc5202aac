# ============================================================================
# scan_swap.tcl : plain flops to scan flops
# ============================================================================

# Flops are swapped here, before the power grid, because the kit's own
# scan replacement fails once the grid exists. Chains are stitched after
# global placement; until then each scan input loops back from its own Q,
# which is inert while scan_en is low.

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en drives no net"
}

# Plain flops
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# Swap
set swapped 0
set no_q    0
foreach inst $plain_flops {
  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }

  [$flop findITerm SCE] connect $scan_enable
  if {[dict exists $pins Q]} {
    [$flop findITerm SCD] connect [dict get $pins Q]
  } else {
    [$flop findITerm SCD] connect [dict get $pins Q_N]
    incr no_q
  }
  incr swapped
}

utl::info FLW 102 "swapped $swapped flops for scan flops, $no_q with scan data from Q_N"
