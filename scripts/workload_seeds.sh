#!/usr/bin/env bash
# ============================================================================
# workload_seeds.sh : workload figure at ten stimulus seeds
# ============================================================================
# usage: scripts/workload_seeds.sh MODELS BUILD_DIR
set -uo pipefail

fail() {
  echo "WORKLOAD-SEEDS FAIL: $*"
  exit 1
}

if [ $# -ne 2 ]; then
  fail "usage: $0 MODELS BUILD_DIR"
fi
models=$(realpath -m "$1")
build=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)

goal=1.2
seeds="1 2 3 4 5 6 7 8 9 10"
jobs=4

if [ ! -f "$models" ]; then
  fail "the kit's simulation models $models are missing"
fi
command -v verilator > /dev/null || fail "verilator is not on the path"

# Design and testbench files and the core period, as the design
# description gives them (the ECO's patched copy with SEEDS_DESIGN)
cd "$root"
design=${SEEDS_DESIGN:-designs/snn_cluster.json}
files=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$design") \
  || fail "no file list in $design"
period=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "no core period in $design"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$build"
rm -rf "$build/obj" "$build"/seed_*.log
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module snn_tb -o bench --x-initial unique --x-assign unique \
  --output-groups $jobs --output-split-cfuncs 1000 -Imodel -Itb -Irtl -Irtl/ihp -I. \
  "$models" $files > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "the testbench did not build, log in $build/build.log"; }
make -s -C "$build/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "the testbench did not compile, log in $build/build.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run is a single thread, so at most four run at a time
running=0
for seed in $seeds; do
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  "$build/obj/bench" +verilator+seed+1 +test=workload +seed="$seed" +period_ns="$period" \
    > "$build/seed_$seed.log" 2>&1 &
  running=$((running + 1))
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
status=0
minimum=""
for seed in $seeds; do
  log=$build/seed_$seed.log
  line=$(grep "^FIGURE syn_per_cycle_per_tile " "$log" | tail -n 1)
  figure=$(echo "$line" | awk '{ print $3 }')
  if grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed: $(grep -m 1 "BENCH FAIL" "$log")"
    status=1
  elif [ -z "$figure" ]; then
    echo "seed $seed: no FIGURE line"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "seed $seed: $line, but no BENCH PASS"
    status=1
  else
    echo "seed $seed: $line"
  fi
  if [ -n "$figure" ]; then
    if awk -v value="$figure" -v goal=$goal 'BEGIN { exit !(value < goal) }'; then
      status=1
    fi
    if [ -z "$minimum" ] || awk -v value="$figure" -v low="$minimum" 'BEGIN { exit !(value < low) }'; then
      minimum=$figure
      minimum_seed=$seed
    fi
  fi
done

if [ -z "$minimum" ]; then
  fail "no seed printed a figure, logs in $build"
fi
echo "minimum $minimum at seed $minimum_seed, goal $goal"
if [ $status -ne 0 ]; then
  fail "a seed reads below $goal or did not pass, logs in $build"
fi
echo "WORKLOAD-SEEDS PASS: every seed at $goal or more"
