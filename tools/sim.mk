# ============================================================================
# sim.mk : simulator command of the scan shift check
# ============================================================================

# Kit cell models without timing paths, SRAM models in functional form.
# The check appends its sources and plusargs.
SCAN_SHIFT_SIMULATOR ?= poppy sim -DFUNCTIONAL -nospecify --seed 1 --top scan_shift_tb
