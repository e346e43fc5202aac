# ============================================================================
# sim.mk : simulator command of the scan shift check
# ============================================================================

# Kit cell models without timing paths, SRAM models in functional form.
# The check appends its sources and plusargs.
SCAN_SHIFT_SIMULATOR ?= poppy sim -DFUNCTIONAL -nospecify --seed 1 --top scan_shift_tb

# Unit testbench of the counter clear. The check appends its sources.
CLEAR_UNIT_SIMULATOR ?= poppy sim --seed 1 --top snn_counter_clear_tb

# Cluster testbench on a spoiled copy of the sources. The check appends
# its file list and plusargs.
BENCH_SIMULATOR ?= poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --top snn_tb
