#!/usr/bin/env bash
# ============================================================================
# power_activity.sh : workload activity of one level's netlist
# ============================================================================
# usage: scripts/power_activity.sh LEVEL NETLIST SAIF TO_NS
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "POWER-ACTIVITY FAIL: usage: $0 snn_tile|snn_cluster NETLIST SAIF TO_NS"
  exit 1
fi
level=$1
netlist=$2
saif=$3
to_ns=$4

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${POWER_SIMULATOR:-}
if [ -z "$simulator" ]; then
  echo "POWER-ACTIVITY FAIL: no simulator command, which tools/sim.mk sets"
  exit 1
fi
source_dir=${POWER_SOURCE:-$root}
if [ -z "${POWER_RTL:-}" ]; then
  echo "POWER-ACTIVITY FAIL: no RTL file list"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "POWER-ACTIVITY FAIL: $netlist is missing or empty"
  exit 1
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The level's own module comes from its netlist, every other module from
# the RTL. At the cluster the tiles therefore stay RTL, which the
# equivalence proof and the port cycle check tie to the tile's netlist.
rtl=""
replaced=0
for file in $POWER_RTL; do
  if [ "$(basename "$file")" = "$level.sv" ] && [ "$(basename "$(dirname "$file")")" = rtl ]; then
    replaced=$((replaced + 1))
    continue
  fi
  rtl="$rtl $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
done
if [ $replaced -ne 1 ]; then
  echo "POWER-ACTIVITY FAIL: rtl/$level.sv is not in the RTL list once"
  exit 1
fi

design=$source_dir/designs/snn_cluster.json
bench=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$design" "$(cd "$source_dir" && pwd)") || { echo "POWER-ACTIVITY FAIL: no testbench file list in $design"; exit 1; }
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || { echo "POWER-ACTIVITY FAIL: no clock period in $design"; exit 1; }
if [ -z "$bench" ]; then
  echo "POWER-ACTIVITY FAIL: the testbench file list is empty"
  exit 1
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

work=$(dirname "$saif")
mkdir -p "$work"
printf '%s\n' $rtl "$netlist" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $bench "$root/tests/cases/power_window.sv" > "$work/files.f"

# ----------------------------------------------------------------------------
# Workload run up to the window's end
# ----------------------------------------------------------------------------
rm -f "$saif"
start=$SECONDS
$simulator -f "$work/files.f" +test=workload +seed=1 +period_ns="$period" +power_to_ns="$to_ns" \
  > "$work/simulation.log" 2>&1
status=$?
seconds=$((SECONDS - start))
echo "$seconds" > "$work/simulation.seconds"

if [ $status -ne 0 ] || ! grep -q "^POWER-WINDOW END" "$work/simulation.log"; then
  grep -m 5 "FAIL\|rror" "$work/simulation.log"
  echo "POWER-ACTIVITY FAIL: $level run did not reach the window's end, see $work/simulation.log"
  exit 1
fi
if [ ! -s "$saif" ]; then
  echo "POWER-ACTIVITY FAIL: $level run wrote no activity"
  exit 1
fi
echo "POWER-ACTIVITY PASS: $level, $(grep -m 1 "^POWER-WINDOW END" "$work/simulation.log" | cut -d' ' -f3-), $seconds s, $saif"
