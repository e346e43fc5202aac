# ============================================================================
# sim.mk : simulator command of the scan shift check
# ============================================================================

# Kit cell models without timing paths, SRAM models in functional form.
# The check appends its sources and plusargs.
SCAN_SHIFT_SIMULATOR ?= poppy sim -DFUNCTIONAL -nospecify --seed 1 --top scan_shift_tb

# Unit testbench of the counter clear. The check appends its sources.
CLEAR_UNIT_SIMULATOR ?= poppy sim --seed 1 --top snn_counter_clear_tb

# Unit testbench of the row fetch, with the kit's own cell models for the
# clock gates. The check appends its sources and plusargs.
FETCH_UNIT_SIMULATOR ?= poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top snn_row_fetch_tb

# Cluster testbench on a spoiled copy of the sources. The check appends
# its file list and plusargs.
BENCH_SIMULATOR ?= poppy sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --top snn_tb

# Workload on one level's netlist, for power. Zero-delay cell models and
# functional SRAM models, with a second top that ends the run at the
# window's end. Registers, cell states and memories start at zero: from
# unknown, about 10,600 of the tile's 24,600 nets are unknown for part of
# the window (18 us on average in release 3.0), and an unknown net counts
# no toggles. Activity covers the nets of POWER_SCOPE, from POWER_FROM_PS
# (in ticks of the 1 ps precision) on. The check appends its file list and
# plusargs.
POWER_SIMULATOR ?= poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
  --x-initial 0 -initreg 0 --threads 4 --seed 1 --top snn_tb --top power_window \
  --activity $(POWER_SAIF) --activity-scope $(POWER_SCOPE) --activity-from $(POWER_FROM_PS)

# Workload with the tile's SRAM monitor as the top, around the cluster
# testbench. The check appends its file list and plusargs.
SRAM_MONITOR_SIMULATOR ?= poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --seed 1 --top sram_monitor
