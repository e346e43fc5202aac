#!/usr/bin/env bash
# ============================================================================
# synth_table.sh : cells, flops and area of each netlist
# ============================================================================
set -euo pipefail

printf '%-22s %8s %8s %12s %8s %12s\n' netlist cells flops "cell um2" macros "macro um2"
for folder in "$@"; do
  awk -v name="$(basename "$folder")" '
    FILENAME ~ /results.rpt$/ && $1 == "registers" { flops = $2 }
    FILENAME ~ /cells.rpt$/ && NF == 3 && $3 ~ /^(RM_|sky130_sram_|snn_tile)/ { macros += $1; macro_area += $2 }
    FILENAME ~ /cells.rpt$/ && NF == 3 && $3 == "cells" { cells = $1; area = $2 }
    END { printf "%-22s %8d %8d %12.0f %8d %12.0f\n", name, cells - macros, flops, area - macro_area, macros, macro_area }
  ' "$folder/results.rpt" "$folder/cells.rpt"
done
