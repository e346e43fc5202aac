# ============================================================================
# global_route.tcl : cluster route capacity and diodes at the tiles
# ============================================================================

source $::env(FASTROUTE_TCL)

# ---------------------------------------------------------------------------
# Diodes beside the tiles
# ---------------------------------------------------------------------------
# A tile's abstract may state no gate or diffusion area for a pin, and the
# antenna check then passes a long top wire into a gate inside the tile,
# or from a tile output into a top gate, while the mask breaks the rule.
# Every tile input gets a diode beside its pin, and every top gate that a
# tile output without diffusion area drives gets one beside it. The
# diodes are legalized at once.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set diodes 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  foreach tile_pin [$tile getITerms] {
    set net [$tile_pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set places {}
    if {[$tile_pin isInputSignal]} {
      lappend places [lrange [$tile_pin getAvgXY] 1 2]
    } elseif {[llength [[$tile_pin getMTerm] getDiffArea]] == 0} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set cell [odb::dbInst_create $block $diode "tile_diode_$diodes"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      incr diodes
    }
  }
}
utl::info FLW 161 "$diodes diodes beside the tiles"

global_connect
detailed_placement
check_placement -verbose
