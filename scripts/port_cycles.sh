#!/usr/bin/env bash
# ============================================================================
# port_cycles.sh : workload cycles on both kits' netlists
# ============================================================================
# usage: scripts/port_cycles.sh IHP_TILE_NETLIST IHP_CLUSTER_NETLIST SKY130_NETLIST
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "PORT-CYCLES FAIL: usage: $0 IHP_TILE_NETLIST IHP_CLUSTER_NETLIST SKY130_NETLIST"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${PORT_CYCLES_SIMULATOR:-}
if [ -z "$simulator" ]; then
  echo "PORT-CYCLES FAIL: no simulator command, which tools/port_sim.mk sets"
  exit 1
fi

for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "PORT-CYCLES FAIL: $netlist is missing"
    exit 1
  fi
done

# The end of the workload is observed over the ring, whose clock is fixed
# at 40 ns, so the count moves with the core period. Both kits must run at
# the same period for their counts to be compared.
ihp_period=${IHP_PERIOD_NS:-7.5}
sky130_period=${SKY130_PERIOD_NS:-7.5}

logs=${PORT_CYCLES_LOGS:-$(mktemp -d)}
mkdir -p "$logs"

# Kit models
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sky130_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sky130_sram=${SKY130_SRAM_MODELS:-$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog}

# The testbench's own file list and the package, as the design description
# gives them (another description with PORT_DESIGN)
design=$root/${PORT_DESIGN:-designs/snn_cluster.json}
bench=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$design" "$root") || { echo "PORT-CYCLES FAIL: no testbench file list"; exit 1; }
package=$root/$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$design") \
  || { echo "PORT-CYCLES FAIL: no package in $design"; exit 1; }
if [ -z "$bench" ]; then
  echo "PORT-CYCLES FAIL: the testbench file list is empty"
  exit 1
fi

# File lists
printf '%s\n' "$package" "$2" "$1" \
  "$ihp_cells/sg13g2_udp.v" "$ihp_cells/sg13g2_stdcell.v" \
  "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$ihp_sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$ihp_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$ihp_sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $bench > "$logs/ihp.f"

printf '%s\n' "$package" "$3" \
  "$sky130_cells/primitives.v" "$sky130_cells/sky130_fd_sc_hd.v" \
  "$sky130_sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sky130_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $bench > "$logs/sky130.f"

# Both runs side by side. The sky130 SRAM models print every access,
# which is dropped to keep the log short.
run() {
  local kit=$1
  local period=$2
  local start=$SECONDS
  $simulator -f "$logs/$kit.f" +test=workload +seed=1 +period_ns="$period" 2>&1 \
    | grep -v " Reading \| Writing " > "$logs/$kit.log"
  echo $((SECONDS - start)) > "$logs/$kit.seconds"
}

run ihp "$ihp_period" &
ihp_job=$!
run sky130 "$sky130_period" &
sky130_job=$!
wait $ihp_job $sky130_job

# Verdict per kit
status=0
for kit in ihp sky130; do
  period=$ihp_period
  if [ $kit = sky130 ]; then
    period=$sky130_period
  fi
  cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" { print $3 }' "$logs/$kit.log" | tail -n 1)
  rate=$(awk '$1 == "FIGURE" && $2 == "syn_per_cycle_per_tile" { print $3 }' "$logs/$kit.log" | tail -n 1)
  verdict=$(grep -o "^BENCH PASS\|^BENCH FAIL.*" "$logs/$kit.log" | tail -n 1)
  printf 'PORT-CYCLES %-7s %5s ns  cycles %-6s  syn/cycle/tile %-6s  %3s s  %s\n' \
    $kit "$period" "${cycles:-none}" "${rate:-none}" "$(cat "$logs/$kit.seconds")" "${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$cycles" ]; then
    grep -m 5 "BENCH FAIL\|rror" "$logs/$kit.log"
    status=1
  fi
  printf -v "cycles_$kit" '%s' "$cycles"
done

if [ $status -ne 0 ]; then
  echo "PORT-CYCLES FAIL: a run did not pass, logs in $logs"
  exit 1
fi
if [ "$cycles_ihp" != "$cycles_sky130" ]; then
  echo "PORT-CYCLES FAIL: $cycles_ihp cycles on IHP against $cycles_sky130 on sky130"
  exit 1
fi
echo "PORT-CYCLES PASS: $cycles_ihp cycles on both kits"
