#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset check of RTL or netlist
# ============================================================================
# usage: tools/reset_x.sh RTL_DIR|NETLIST.v [TILE_NETLIST.v]
# RESET_X_ARGS=+no_reset runs without reset, which must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

if [ -d "$1" ]; then
  rtl=$(cd "$1" && pwd)
  design="$rtl/snn_pkg.sv $(ls "$rtl"/*.sv | grep -v snn_pkg.sv) $(ls "$rtl"/ihp/*.sv)"
else
  design="$*"
fi

log=$(mktemp)
poppy sim -DFUNCTIONAL -nospecify --top reset_x_tb $design $macros "$root/tests/cases/reset_x_tb.sv" ${RESET_X_ARGS:-} > "$log" 2>&1 || true
grep -E "RESET-X" "$log" || { tail -20 "$log"; echo "RESET-X FAIL: no verdict"; rm -f "$log"; exit 1; }
status=0
grep -q "RESET-X PASS" "$log" || status=1
rm -f "$log"
exit $status
