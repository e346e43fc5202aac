#!/usr/bin/env bash
# ============================================================================
# bench_run.sh : one testbench run at a given clk period
# ============================================================================
# usage: scripts/bench_run.sh MODELS BUILD_DIR TEST PERIOD_NS
set -uo pipefail

fail() {
  echo "BENCH-RUN FAIL: $*"
  exit 1
}

if [ $# -ne 4 ]; then
  fail "usage: $0 MODELS BUILD_DIR TEST PERIOD_NS"
fi
models=$(realpath -m "$1")
build=$(realpath -m "$2")
test=$3
period=$4
root=$(cd "$(dirname "$0")/.." && pwd)

if [ ! -f "$models" ]; then
  fail "the kit's simulation models $models are missing"
fi
command -v verilator > /dev/null || fail "verilator is not on the path"

cd "$root"
files=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' designs/snn_cluster.json) \
  || fail "no file list in designs/snn_cluster.json"

# ----------------------------------------------------------------------------
# Build, as the workload seeds do
# ----------------------------------------------------------------------------
mkdir -p "$build"
if [ ! -x "$build/obj/bench" ] || [ "$(cat "$build/files" 2> /dev/null)" != "$(cat "$models" $files | sha256sum)" ]; then
  rm -rf "$build/obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
    --prefix Vbench --top-module snn_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Imodel -Itb -Irtl -Irtl/ihp -I. \
    "$models" $files > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "the testbench did not build, log in $build/build.log"; }
  make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "the testbench did not compile, log in $build/build.log"; }
  cat "$models" $files | sha256sum > "$build/files"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$build/${test}_${period}.log
"$build/obj/bench" +verilator+seed+1 +test="$test" +seed=1 +period_ns="$period" > "$log" 2>&1
status=$?
grep -m 1 "BENCH PASS\|BENCH FAIL" "$log" || echo "no verdict in $log"
if [ $status -ne 0 ] || ! grep -q "BENCH PASS" "$log"; then
  fail "$test at $period ns, log in $log"
fi
echo "BENCH-RUN PASS: $test at $period ns"
