#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan chains shifted through the gate netlists
# ============================================================================
# usage: scripts/scan_shift.sh TILE_NETLIST TILE_CHAINS [CLUSTER_NETLIST CLUSTER_CHAINS]
set -euo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "SCAN-SHIFT FAIL: usage: $0 TILE_NETLIST TILE_CHAINS [CLUSTER_NETLIST CLUSTER_CHAINS]"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${SCAN_SHIFT_SIMULATOR:-}
if [ -z "$simulator" ]; then
  echo "SCAN-SHIFT FAIL: no simulator command, which tools/sim.mk sets"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

tile_netlist=$1
tile_chains=$2
if [ "$(awk '$1 == "chain"' "$tile_chains" | wc -l)" -ne 3 ]; then
  echo "SCAN-SHIFT FAIL: $tile_chains does not list three tile chains"
  exit 1
fi

# Chain lengths from the chain lists. At the cluster, chain 3k+j is chain j
# of tile k, and the cluster's own chains keep their numbers.
if [ $# -eq 4 ]; then
  cluster_netlist=$3
  cluster_chains=$4
  if [ "$(awk '$1 == "chain"' "$cluster_chains" | wc -l)" -ne 2 ]; then
    echo "SCAN-SHIFT FAIL: $cluster_chains does not list two cluster chains"
    exit 1
  fi
  lengths="$(awk '$1 == "chain" { for (tile = 0; tile < 4; tile++) printf "+length%d=%d ", 3 * tile + $2, $4 }' "$tile_chains")
           $(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$cluster_chains")"

  # A one-line define ahead of the testbench selects the cluster
  echo '`define SCAN_SHIFT_CLUSTER' > "$work/cluster.svh"
  design="$work/cluster.svh $cluster_netlist $tile_netlist"
else
  lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$tile_chains")
  design=$tile_netlist
fi

# The verdict is the testbench's own line, so a run that stops early fails
$simulator $models $design "$root/tests/cases/scan_shift_tb.sv" $lengths > "$work/sim.log" 2>&1 || true
grep "SCAN-SHIFT\|passed, .* failed" "$work/sim.log" || tail -n 20 "$work/sim.log"
grep -q "^SCAN-SHIFT PASS" "$work/sim.log"
