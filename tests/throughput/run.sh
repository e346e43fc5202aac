#!/usr/bin/env bash
# ============================================================================
# run.sh : build the probed testbench and run the workload by seed
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
source_dir=$(cd "$here/../.." && pwd)
out_dir=
models=$source_dir/build/so/cl_final/bench/models.sv
jobs=4

while getopts "s:o:m:j:" option; do
  case $option in
    s) source_dir=$(cd "$OPTARG" && pwd) ;;
    o) out_dir=$OPTARG ;;
    m) models=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3)

if [ -z "$out_dir" ]; then
  echo "run.sh: give a build folder with -o" >&2
  exit 2
fi
if [ ! -f "$models" ]; then
  echo "run.sh: no simulation models at $models" >&2
  exit 1
fi
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
design=$source_dir/designs/snn_cluster.json
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

cd "$source_dir"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out_dir/obj" --cc --main --exe \
  --prefix Vprobe --top-module snn_throughput_top -o probe --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Imodel -Itb -Irtl -Irtl/ihp -I. \
  "$models" "${files[@]}" "$here/snn_throughput_probe.sv" "$here/snn_throughput_top.sv" \
  > "$out_dir/build.log" 2>&1
make -s -C "$out_dir/obj" -f Vprobe.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out_dir/build.log" 2>&1

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
running=0
for seed in "${seeds[@]}"; do
  "$out_dir/obj/probe" +verilator+seed+1 +test=workload "+period_ns=$period" "+seed=$seed" \
    > "$out_dir/seed$seed.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

logs=()
for seed in "${seeds[@]}"; do
  logs+=("$out_dir/seed$seed.log")
done
python3 "$here/summary.py" "${logs[@]}"
