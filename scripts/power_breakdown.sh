#!/usr/bin/env bash
# ============================================================================
# power_breakdown.sh : activity table, power analysis and report
# ============================================================================
# usage: scripts/power_breakdown.sh LEVEL SAIF OUT_DIR
# The level's views, window and limits come in POWER_* variables (flow/power.mk).
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "POWER-BREAKDOWN FAIL: usage: $0 LEVEL SAIF OUT_DIR"
  exit 1
fi
level=$1
saif=$2
out=$3

root=$(cd "$(dirname "$0")/.." && pwd)
for name in POWER_SCOPE POWER_FROM_NS POWER_TO_NS POWER_CONFIG POWER_LEFS POWER_LIBS POWER_DEF POWER_SDC \
            POWER_RUN POWER_STAGE POWER_LAYOUT POWER_TOLERANCE_PCT POWER_ANNOTATED_PCT; do
  if [ -z "${!name:-}" ]; then
    echo "POWER-BREAKDOWN FAIL: $name is not set"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/analysis"

# ----------------------------------------------------------------------------
# Activity of every net in the window
# ----------------------------------------------------------------------------
if [ ! -f "$saif" ]; then
  echo "POWER-BREAKDOWN FAIL: activity file $saif is missing"
  exit 1
fi
python3 "$root/scripts/power_report.py" activity --saif "$saif" --scope "$POWER_SCOPE" \
  --from-ns "$POWER_FROM_NS" --to-ns "$POWER_TO_NS" --out "$out/activity.tsv" || exit 1

# ----------------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------------
if [ -n "${POWER_SPEF:-}" ]; then
  parasitics="extracted, $(basename "$POWER_SPEF")"
else
  parasitics="estimated from placement"
fi
start=$SECONDS
POWER_OUT=$out/analysis POWER_ACTIVITY=$out/activity.tsv \
  openroad -no_splash -no_init -threads 4 -exit "$root/scripts/power_breakdown.tcl" > "$out/analysis.log" 2>&1
status=$?
analysis_seconds=$((SECONDS - start))
if [ $status -ne 0 ]; then
  grep -m 5 "Error\|ERROR" "$out/analysis.log"
  echo "POWER-BREAKDOWN FAIL: the analysis stopped, see $out/analysis.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
options=()
if [ -n "${POWER_SIGNOFF_MW:-}" ]; then
  options+=(--signoff-mw "$POWER_SIGNOFF_MW")
fi
for block in ${POWER_BLOCKS:-}; do
  options+=(--block "$block")
done
if [ -n "${POWER_SIMULATION_SECONDS:-}" ] && [ -f "$POWER_SIMULATION_SECONDS" ]; then
  options+=(--times "simulation=$(cat "$POWER_SIMULATION_SECONDS")")
fi
options+=(--times "analysis=$analysis_seconds")

python3 "$root/scripts/power_report.py" report --dir "$out/analysis" --activity "$out/activity.tsv" \
  --config "$POWER_CONFIG" --level "$level" --stage "$POWER_STAGE" --run "$POWER_RUN" \
  --layout "$POWER_LAYOUT" --sources "${POWER_SOURCE_NAME:-the checkout}" --saif-name "$saif" --parasitics "$parasitics" \
  --tolerance "$POWER_TOLERANCE_PCT" --min-annotated "$POWER_ANNOTATED_PCT" \
  --out "$out/breakdown.rpt" --summary "$out/summary.json" "${options[@]}"
