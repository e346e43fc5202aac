# ============================================================================
# Makefile : Silvereye-SNN build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/pnr.mk
include flow/cluster.mk
include flow/scan.mk

# ============================================================================
# Checks of every landing
# ============================================================================
SIGNOFF := signoff
CI_OUT  := $(BUILD_DIR)/signoff

TILE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,1P_512x64 2P_512x32 2P_256x32 1P_256x48, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: ci ci-function ci-eco ci-gate ci-early ci-floorplan reset-x reset-x-netlist model signoff

CI_STEPS = ci-function ci-eco tile-place ci-gate equiv-placed ci-early ci-floorplan reset-x

ci: $(CI_STEPS)
	@echo "CI: $(words $(CI_STEPS)) passed, 0 failed"

# Lock, design, bench, coverage and mutants at the cluster; the tile's bench
# is the cluster's, judged at its first instance, with coverage of the
# tile's own modules
ci-function:
	$(SIGNOFF) run signoff/snn_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-cluster-function
	$(SIGNOFF) run signoff/snn_tile.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-tile-function

# The counter-clear ECO's patched copy: its locked limits, design and
# bench at both levels, and the early constraint check on its netlists
ci-eco: eco-source synth-tile-eco synth-cluster-eco
	$(SIGNOFF) run signoff/snn_cluster_eco.toml --only lock,design,bench --out $(CI_OUT)/ci-cluster-eco
	$(SIGNOFF) run signoff/snn_tile_eco.toml --only lock,design,bench --out $(CI_OUT)/ci-tile-eco
	$(SIGNOFF) run signoff/snn_tile_eco.toml --early $(SYNTH_TILE_ECO_DIR)/netlist.v --out $(CI_OUT)/ci-tile-eco-early
	$(SIGNOFF) run signoff/snn_cluster_eco.toml --early $(SYNTH_CLUSTER_ECO_DIR)/netlist.v --out $(CI_OUT)/ci-cluster-eco-early

# The placed tile: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
ci-gate: tile-place
	@GATE_DEF=$(TILE_RESULTS)/3_place.def GATE_LEFS="$(TILE_LEFS)" GATE_LIBS="$(TILE_SLOW_LIBS)" \
	  GATE_SDCS="constraints/snn_tile.func.sdc constraints/snn_tile.shift.sdc" \
	  openroad -exit -no_splash scripts/ci_gate.tcl > $(PNR_BUILD)/ci_gate.log 2>&1; \
	  status=$$?; grep "^GATE" $(PNR_BUILD)/ci_gate.log; exit $$status

# Constraints of every level before routing: the tile on its placed
# layout, the cluster on its synthesized netlist
ci-early: tile-place synth-cluster
	$(SIGNOFF) run signoff/snn_tile.toml --early $(TILE_RESULTS)/3_place.def --out $(CI_OUT)/ci-tile-early
	$(SIGNOFF) run signoff/snn_cluster.toml --early $(SYNTH_CLUSTER_DIR)/netlist.v --out $(CI_OUT)/ci-cluster-early

ci-floorplan: tile-place
	@$(call check,snn_tile,$(TILE_RESULTS)/3_place.def,$(TILE_LEFS),CHECK_FLOORPLAN_DEF=$(TILE_RESULTS)/2_floorplan.def)

# The RTL folder, or the ECO's patched copy (eco.mk)
RESET_X_RTL ?= rtl

reset-x:
	tools/reset_x.sh $(RESET_X_RTL)

# The same on the routed netlists of both levels
reset-x-netlist: tile-final cluster-final
	tools/reset_x.sh $(CLUSTER_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Workload figure at stimulus seeds 1 to 10, outside CI. The sign-off
# command's design check writes the kit's simulation models that the
# testbench build takes.
SEEDS_BUILD  ?= $(BUILD_DIR)/workload_seeds
SEEDS_CONFIG ?= signoff/snn_cluster.toml
SEEDS_DESIGN ?= designs/snn_cluster.json

.PHONY: workload-seeds

workload-seeds:
	$(SIGNOFF) run $(SEEDS_CONFIG) --only design --out $(SEEDS_BUILD)/design
	SEEDS_DESIGN=$(SEEDS_DESIGN) scripts/workload_seeds.sh $(SEEDS_BUILD)/design/design/models.sv $(SEEDS_BUILD)

include flow/port.mk
include flow/handoff.mk
include flow/eco.mk

# ============================================================================
# Sign-off of both levels, outside CI
# ============================================================================
# Every level from its sources to GDS, then the sign-off command on the tile
# and the cluster of release 1.1, one after the other, and the project's own
# checks; then the same for the counter-clear ECO of release 1.2 on them
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the four runs
SIGNOFF_FLAGS ?=

signoff: tile-abstract cluster-final
	$(SIGNOFF) run signoff/snn_tile.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/snn_cluster.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory scan-shift reset-x reset-x-netlist tile-clocks cluster-flat-timing cluster-flat-timing-rc \
	  cluster-clock-latency check-floorplan port-cycles workload-seeds
	$(MAKE) --no-print-directory eco synth-sky130-eco
	$(SIGNOFF) run signoff/snn_tile_eco.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/snn_cluster_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-unit eco-assert-broken eco-checks
