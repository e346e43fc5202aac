# ============================================================================
# port_sim.mk : simulator command of the port cycle check
# ============================================================================

# Kit cell models in zero delay, SRAM models in functional form. The
# check appends the file list and plusargs. Each kit's run takes two
# threads, and both run side by side.
PORT_CYCLES_SIMULATOR ?= poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --timescale 1ns/1ps --threads 2 --seed 1 --top snn_tb
