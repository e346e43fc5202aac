#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove a gate netlist equal to its RTL
# ============================================================================
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with every input one level below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# Scan outputs carry the stitched chains only in the netlist, so both sides
# lose them
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" --remove-port scan_out "$@"
python3 tools/drop_ports.py "$netlist" "$top" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves (a read past the end of a store, say) may take any
# value in the netlist, so such findings turn it into a don't-care
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files:"
  printf "  - '%s'\n" "${libraries[@]}"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  # Two clocks: glitches on clocks and resets are left to the crossing check
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a pass, because a real difference can also end as no answer
cd "$work"
eqcheck --config job.yaml
