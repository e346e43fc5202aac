#!/usr/bin/env bash
# ============================================================================
# bench_periods.sh : the cluster testbench on the RTL at several clk periods
# ============================================================================
# usage: scripts/bench_periods.sh MODELS BUILD_DIR TB_DIR "PERIODS" "TESTS"
#
# Builds the testbench of designs/snn_cluster.json, with its tb/ files taken
# from TB_DIR (tb, or a spoiled copy), runs each test at each clk period
# (ring_clk stays at 40 ns), four runs at a time, and prints for each period
# the verdict and simulator wall time of every run and the clk phase bins
# that the two phase loops of the resets run reached. It fails when a run
# does not pass, when its log has no verdict, or when a loop missed a bin:
# the first-cycle clear must reach bins 0 to 3 and the read-and-clear from
# the first ring cycle bins 0 and 2, each at every node (5 nodes).
set -uo pipefail

fail() {
  echo "BENCH-PERIODS FAIL: $*"
  exit 1
}

if [ $# -ne 5 ]; then
  fail "usage: $0 MODELS BUILD_DIR TB_DIR \"PERIODS\" \"TESTS\""
fi
models=$(realpath -m "$1")
build=$(realpath -m "$2")
tb_dir=$(realpath -m "$3")
periods=$4
tests=$5
root=$(cd "$(dirname "$0")/.." && pwd)
nodes=5

[ -f "$models" ] || fail "the kit's simulation models $models are missing"
[ -d "$tb_dir" ] || fail "no testbench folder $tb_dir"
[ -n "$periods" ] || fail "no period given"
[ -n "$tests" ] || fail "no test given"
command -v verilator > /dev/null || fail "verilator is not on the path"

cd "$root"
files=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
tb = sys.argv[2]
names = []
for name in design["files"] + design["bench"]["files"]:
    names.append(tb + name[2:] if name.startswith("tb/") else name)
print(" ".join(names))' designs/snn_cluster.json "$tb_dir") \
  || fail "no file list in designs/snn_cluster.json"
for f in $files; do
  [ -f "$f" ] || fail "$f is missing"
done

# ----------------------------------------------------------------------------
# Build, as the workload seeds do; again only when a source changed
# ----------------------------------------------------------------------------
mkdir -p "$build"
digest=$(cat "$models" $files | sha256sum)
if [ ! -x "$build/obj/bench" ] || [ "$(cat "$build/files" 2> /dev/null)" != "$digest" ]; then
  rm -rf "$build/obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
    --prefix Vbench --top-module snn_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Imodel -I"$tb_dir" -Irtl -Irtl/ihp -I. \
    "$models" $files > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "the testbench did not build, log in $build/build.log"; }
  make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "the testbench did not compile, log in $build/build.log"; }
  echo "$digest" > "$build/files"
fi

# ----------------------------------------------------------------------------
# Runs, four at a time
# ----------------------------------------------------------------------------
jobs=()
for period in $periods; do
  for test in $tests; do
    jobs+=("$period $test")
  done
done
printf '%s\n' "${jobs[@]}" | xargs -P 4 -L 1 sh -c \
  '"$0/obj/bench" +verilator+seed+1 +test="$2" +seed=1 +period_ns="$1" > "$0/$2_$1.log" 2>&1; echo $? > "$0/$2_$1.status"' \
  "$build"

# ----------------------------------------------------------------------------
# Verdicts and phase bins
# ----------------------------------------------------------------------------
status=0
for period in $periods; do
  echo "== clk $period ns, ring_clk 40 ns"
  total=0
  for test in $tests; do
    log=$build/${test}_${period}.log
    rc=$(cat "$build/${test}_${period}.status" 2> /dev/null || echo none)
    verdict=$(grep -m 1 -o "BENCH PASS\|BENCH FAIL.*" "$log" 2> /dev/null | head -n 1)
    wall=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log" 2> /dev/null | head -n 1)
    [ -n "$verdict" ] || verdict="no verdict"
    if [ -n "$wall" ]; then
      total=$(python3 -c "print(round($total + $wall, 3))")
    else
      wall=none
    fi
    printf '  %-16s %-8s %7s s  %s\n' "$test" "exit $rc" "$wall" "${verdict:0:110}"
    if [ "$rc" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      echo "  ^ $test at $period ns did not pass, log in $log"
      status=1
    fi
    if [ "$test" = resets ]; then
      for loop in "first-cycle clear:0 1 2 3" "read-and-clear from the first ring cycle:0 2"; do
        name=${loop%%:*}
        for bin in ${loop#*:}; do
          count=$(sed -n "s/^  resets: $name clk phase bin $bin of 4: \([0-9]*\)$/\1/p" "$log")
          [ -n "$count" ] || count=0
          printf '    %-42s bin %s: %s of %s nodes\n' "$name" "$bin" "$count" "$nodes"
          if [ "$count" != "$nodes" ]; then
            echo "    ^ $name reached bin $bin at $count of $nodes nodes at $period ns"
            status=1
          fi
        done
      done
    fi
  done
  echo "  simulator wall time of the runs that reported it, together: $total s"
done

if [ $status -ne 0 ]; then
  fail "see the lines marked ^ above"
fi
echo "BENCH-PERIODS PASS: $(echo $tests | wc -w) runs at each of $periods ns, every phase bin reached"
