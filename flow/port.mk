# ============================================================================
# port.mk : workload cycle check across both kits
# ============================================================================

include tools/port_sim.mk

PORT_BUILD ?= $(BUILD_DIR)/port

# Routed netlists of both levels, or the synthesized ones where a level
# has not been routed
PORT_TILE_NETLIST    ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.v) $(SYNTH_TILE_DIR)/netlist.v)
PORT_CLUSTER_NETLIST ?= $(firstword $(wildcard $(CLUSTER_RESULTS)/6_final.v) $(SYNTH_CLUSTER_DIR)/netlist.v)
PORT_SKY130_NETLIST  ?= $(SYNTH_SKY130_DIR)/netlist.v

PORT_SYNTH_TARGETS := synth-sky130 \
  $(if $(filter $(SYNTH_TILE_DIR)/%,$(PORT_TILE_NETLIST)),synth-tile) \
  $(if $(filter $(SYNTH_CLUSTER_DIR)/%,$(PORT_CLUSTER_NETLIST)),synth-cluster)

PORT_DESIGN ?= designs/snn_cluster.json
PORT_CYCLES  = PORT_CYCLES_SIMULATOR="$(PORT_CYCLES_SIMULATOR)" PORT_DESIGN=$(PORT_DESIGN) scripts/port_cycles.sh
PORT_NETLISTS = $(PORT_TILE_NETLIST) $(PORT_CLUSTER_NETLIST) $(PORT_SKY130_NETLIST)

.PHONY: port-cycles port-cycles-broken

# ============================================================================
# Both kits at either kit's period
# ============================================================================
# IHP's clk and the sky130 reference's 80 MHz
PORT_IHP_PERIOD_NS    = 7.5
PORT_SKY130_PERIOD_NS = 12.5

port-cycles: $(PORT_SYNTH_TARGETS)
	@echo "port cycles, IHP netlists $(PORT_TILE_NETLIST) $(PORT_CLUSTER_NETLIST)"
	@IHP_PERIOD_NS=$(PORT_IHP_PERIOD_NS) SKY130_PERIOD_NS=$(PORT_IHP_PERIOD_NS) \
	  PORT_CYCLES_LOGS=$(PORT_BUILD)/period_$(PORT_IHP_PERIOD_NS) $(PORT_CYCLES) $(PORT_NETLISTS)
	@IHP_PERIOD_NS=$(PORT_SKY130_PERIOD_NS) SKY130_PERIOD_NS=$(PORT_SKY130_PERIOD_NS) \
	  PORT_CYCLES_LOGS=$(PORT_BUILD)/period_$(PORT_SKY130_PERIOD_NS) $(PORT_CYCLES) $(PORT_NETLISTS)

# ============================================================================
# Bad input
# ============================================================================
# Copies of the sky130 SRAM models return read data one IHP clock period
# (7.5 ns) later than the kit's, and the check runs at that period. It must
# then fail on sky130.
PORT_LATE_SRAM := $(PORT_BUILD)/late_sram

port-cycles-broken: $(PORT_SYNTH_TARGETS)
	@mkdir -p $(PORT_LATE_SRAM)
	@for model in $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*kbyte_1rw1r_32x*_8.v; do \
	  sed 's/parameter DELAY = 3 ;/parameter DELAY = 10.5 ;/' $$model > $(PORT_LATE_SRAM)/$$(basename $$model); \
	done
	@grep -q "DELAY = 10.5" $(PORT_LATE_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@SKY130_SRAM_MODELS=$(PORT_LATE_SRAM) PORT_CYCLES_LOGS=$(PORT_BUILD)/late_sram_run \
	  IHP_PERIOD_NS=$(PORT_IHP_PERIOD_NS) SKY130_PERIOD_NS=$(PORT_IHP_PERIOD_NS) \
	  $(PORT_CYCLES) $(PORT_NETLISTS) > $(PORT_BUILD)/late_sram.log; \
	  status=$$?; cat $(PORT_BUILD)/late_sram.log; \
	  if [ $$status -ne 0 ] && grep -q "^PORT-CYCLES sky130 .*BENCH FAIL\|^PORT-CYCLES sky130 .*no verdict" $(PORT_BUILD)/late_sram.log; then \
	    echo "port-cycles-broken: the sky130 run failed as it must"; \
	  else \
	    echo "port-cycles-broken: the sky130 run should have failed"; exit 1; \
	  fi
