# ============================================================================
# Makefile : Silvereye-SNN build, checks and sign-off
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/pnr.mk
include flow/cluster.mk
include flow/scan.mk
include flow/power.mk
include flow/sram_power.mk

# ============================================================================
# Checks of every landing
# ============================================================================
SIGNOFF := signoff
CI_OUT  := $(BUILD_DIR)/signoff

TILE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,1P_512x64 2P_512x32 2P_256x32 1P_256x48, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: ci ci-function clear-unit clear-assert-broken clear-bench-broken ci-gate ci-early ci-floorplan reset-x reset-x-netlist
.PHONY: fetch-unit fetch-unit-broken
.PHONY: model signoff

CI_STEPS = ci-function clear-unit clear-assert-broken fetch-unit tile-place ci-gate equiv-placed ci-early ci-floorplan reset-x

ci: $(CI_STEPS)
	@echo "CI: $(words $(CI_STEPS)) passed, 0 failed"

# Lock, design, bench, coverage and mutants at the cluster; the tile's bench
# is the cluster's, judged at its first instance, with coverage of the
# tile's own modules
ci-function:
	$(SIGNOFF) run signoff/snn_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-cluster-function
	$(SIGNOFF) run signoff/snn_tile.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-tile-function

# The counter clear's unit testbench: both access units alone, with
# counters forced to their wrap values, which no run through the ports
# reaches. The RTL's assertions that a clearing cycle loads its step must
# fail on a copy that loads zero.
CLEAR_BUILD      = $(BUILD_DIR)/clear_unit
CLEAR_UNIT_FILES = rtl/snn_pkg.sv rtl/snn_tile_access.sv rtl/snn_cluster_access.sv rtl/ihp/snn_clock_gate.sv \
                   $(FETCH_CELLS)/sg13g2_udp.v $(FETCH_CELLS)/sg13g2_stdcell.v tb/snn_counter_clear_tb.sv

clear-unit:
	@mkdir -p $(CLEAR_BUILD)
	@$(CLEAR_UNIT_SIMULATOR) $(CLEAR_UNIT_FILES) > $(CLEAR_BUILD)/unit.log 2>&1; \
	  status=$$?; grep "COUNTER-CLEAR" $(CLEAR_BUILD)/unit.log || echo "clear-unit: no verdict, see $(CLEAR_BUILD)/unit.log"; \
	  if [ $$status -ne 0 ] || ! grep -q "COUNTER-CLEAR PASS" $(CLEAR_BUILD)/unit.log; then exit 1; fi

clear-assert-broken:
	@rm -rf $(CLEAR_BUILD)/loads_zero && mkdir -p $(CLEAR_BUILD)/loads_zero && cp -r rtl tb $(CLEAR_BUILD)/loads_zero/
	@sed -i "s/clear_events ? COUNT_BITS'(event_step)/clear_events ? '0/" $(CLEAR_BUILD)/loads_zero/rtl/snn_tile_access.sv
	@grep -q "clear_events ? '0" $(CLEAR_BUILD)/loads_zero/rtl/snn_tile_access.sv || { echo "clear-assert-broken: the copy was not changed"; exit 1; }
	@cd $(CLEAR_BUILD)/loads_zero && $(CLEAR_UNIT_SIMULATOR) $(CLEAR_UNIT_FILES) > unit.log 2>&1; \
	  status=$$?; grep -m 3 "clear lost its step\|COUNTER-CLEAR" unit.log; \
	  if [ $$status -ne 0 ] && grep -q "EVENTS clear lost its step" unit.log; then \
	    echo "clear-assert-broken: the assertion failed on the copy that loads zero, as it must"; \
	  else \
	    echo "clear-assert-broken: the assertion should have failed"; exit 1; \
	  fi

# The cluster testbench's workload run, whose read-and-clears meet counted
# events, on the same spoiled copy must fail the assertion too. The design
# check writes the kit's simulation models that the bench takes, and the
# design description gives the files and the clock period.
clear-bench-broken: clear-assert-broken
	@$(SIGNOFF) run signoff/snn_cluster.toml --only design --out $(CLEAR_BUILD)/design > /dev/null
	@cp -r model $(CLEAR_BUILD)/loads_zero/
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  designs/snn_cluster.json > $(CLEAR_BUILD)/loads_zero/files.f
	@echo $(abspath $(CLEAR_BUILD))/design/design/models.sv >> $(CLEAR_BUILD)/loads_zero/files.f
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/snn_cluster.json); \
	  cd $(CLEAR_BUILD)/loads_zero && $(BENCH_SIMULATOR) -f files.f +test=workload +seed=1 +period_ns=$$period > bench.log 2>&1; \
	  status=$$?; grep -m 3 "clear lost its step" bench.log; \
	  if [ $$status -ne 0 ] && grep -q "EVENTS clear lost its step" bench.log; then \
	    echo "clear-bench-broken: the assertion failed in the workload run, as it must"; \
	  else \
	    echo "clear-bench-broken: the assertion should have failed, see $(CLEAR_BUILD)/loads_zero/bench.log"; exit 1; \
	  fi

# The row fetch's unit testbench: long decode stalls fill all three skid
# entries with words that must reach the decode intact, which the cluster
# runs leave to chance. The broken target takes three copies of the fetch,
# entry 2's data bit 51 stuck at 1, entry 2's store condition inverted and
# bit 39 of the word that entry 2 stores inverted, and passes only when the
# testbench finds a wrong word in each.
FETCH_BUILD      = $(BUILD_DIR)/fetch_unit
FETCH_CELLS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FETCH_UNIT_FILES = rtl/snn_pkg.sv rtl/snn_row_fetch.sv rtl/ihp/snn_clock_gate.sv \
                   $(FETCH_CELLS)/sg13g2_udp.v $(FETCH_CELLS)/sg13g2_stdcell.v tests/cases/snn_row_fetch_tb.sv
FETCH_UNIT_SEEDS ?= 1 2 3 4
FETCH_COPIES     = stuck_bit51 store_inverted stored_bit39

fetch-unit:
	@mkdir -p $(FETCH_BUILD)
	@status=0; \
	  for seed in $(FETCH_UNIT_SEEDS); do \
	    log=$(FETCH_BUILD)/seed_$$seed.log; \
	    $(FETCH_UNIT_SIMULATOR) $(FETCH_UNIT_FILES) +seed=$$seed > $$log 2>&1; \
	    result=$$?; verdict=$$(grep "^FETCH-UNIT" $$log | tail -1); \
	    echo "fetch-unit seed $$seed: $${verdict:-no verdict, see $$log}"; \
	    if [ $$result -ne 0 ] || [ "$$verdict" != "FETCH-UNIT PASS" ]; then status=1; fi; \
	  done; \
	  exit $$status

fetch-unit-broken:
	@for copy in $(FETCH_COPIES); do rm -rf $(FETCH_BUILD)/$$copy && mkdir -p $(FETCH_BUILD)/$$copy && \
	  cp rtl/snn_row_fetch.sv $(FETCH_BUILD)/$$copy/; done
	@sed -i "s/^    assign skid_data\[i\] = data;$$/    assign skid_data[i] = (i == 2) ? (data | (64'd1 << 51)) : data;/" \
	  $(FETCH_BUILD)/stuck_bit51/snn_row_fetch.sv
	@sed -i "s/^      if (store_here\[i\]) begin$$/      if ((i == 2) ? !store_here[i] : store_here[i]) begin/" \
	  $(FETCH_BUILD)/store_inverted/snn_row_fetch.sv
	@sed -i "s/^        data <= syn_rdata_q;$$/        data <= (i == 2) ? (syn_rdata_q ^ (64'd1 << 39)) : syn_rdata_q;/" \
	  $(FETCH_BUILD)/stored_bit39/snn_row_fetch.sv
	@grep -q "64'd1 << 51" $(FETCH_BUILD)/stuck_bit51/snn_row_fetch.sv && \
	  grep -q "(i == 2) ? !store_here" $(FETCH_BUILD)/store_inverted/snn_row_fetch.sv && \
	  grep -q "64'd1 << 39" $(FETCH_BUILD)/stored_bit39/snn_row_fetch.sv || \
	  { echo "fetch-unit-broken: a copy was not changed"; exit 1; }
	@status=0; \
	  for copy in $(FETCH_COPIES); do \
	    log=$(FETCH_BUILD)/$$copy/unit.log; \
	    $(FETCH_UNIT_SIMULATOR) $(subst rtl/snn_row_fetch.sv,$(FETCH_BUILD)/$$copy/snn_row_fetch.sv,$(FETCH_UNIT_FILES)) \
	      +seed=1 > $$log 2>&1; \
	    result=$$?; grep -m 1 "wrong word" $$log; \
	    if [ $$result -ne 0 ] && grep -q "^FETCH-UNIT FAIL" $$log && grep -q "wrong word" $$log; then \
	      echo "fetch-unit-broken: $$copy failed with a wrong word, as it must"; \
	    else \
	      echo "fetch-unit-broken: $$copy should have failed with a wrong word, see $$log"; status=1; \
	    fi; \
	  done; \
	  exit $$status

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

# The RTL folder, or an ECO's patched copy (eco.mk)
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

# The whole cluster testbench on the RTL at sign-off's 7.5 ns and at 8.5,
# 10.0 (4:1 against ring_clk, one phase at every ring edge) and 12.5 ns,
# with the clk phase bins that the resets run's two phase loops reached.
# The broken run takes a copy of the testbench whose phase move does
# nothing, in which those loops cannot end at 7.5 or 10.0 ns, and must see
# the check fail.
PERIODS_BUILD ?= $(BUILD_DIR)/bench_periods
BENCH_PERIODS ?= 7.5 8.5 10.0 12.5
BENCH_TESTS   := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/snn_cluster.json"))["bench"]["plusargs"]))')

.PHONY: bench-periods bench-periods-broken

bench-periods:
	$(SIGNOFF) run signoff/snn_cluster.toml --only design --out $(PERIODS_BUILD)/design > /dev/null
	scripts/bench_periods.sh $(PERIODS_BUILD)/design/design/models.sv $(PERIODS_BUILD)/bench tb \
	  "$(BENCH_PERIODS)" "$(BENCH_TESTS)"

bench-periods-broken: bench-periods
	@rm -rf $(PERIODS_BUILD)/broken_tb && cp -r tb $(PERIODS_BUILD)/broken_tb
	@sed -i '/^    task move_clk_phase(/,/^      now_ns  = \$$realtime;/ s/^      now_ns  = \$$realtime;/      return;\n&/' \
	  $(PERIODS_BUILD)/broken_tb/snn_tb_pkg.sv
	@grep -q '^      return;$$' $(PERIODS_BUILD)/broken_tb/snn_tb_pkg.sv || \
	  { echo "bench-periods-broken: the phase move was not taken out of the copy"; exit 1; }
	@if scripts/bench_periods.sh $(PERIODS_BUILD)/design/design/models.sv $(PERIODS_BUILD)/broken \
	  $(PERIODS_BUILD)/broken_tb "7.5 10.0" "resets"; then \
	  echo "bench-periods-broken: the copy that moves no phase should have failed"; exit 1; fi
	@grep -q "watchdog" $(PERIODS_BUILD)/broken/resets_7.5.log && grep -q "watchdog" $(PERIODS_BUILD)/broken/resets_10.0.log && \
	  echo "bench-periods-broken: with no phase move the resets run stopped at its watchdog at 7.5 and 10.0 ns, and the check failed"

include flow/port.mk
include flow/handoff.mk
include flow/eco.mk

# ============================================================================
# Sign-off of both levels, outside CI
# ============================================================================
# Every level from its sources to GDS, then the sign-off command on the tile
# and the cluster, one after the other, and the project's own checks, the
# last of which compares the routed DEF and GDS with the release's record
# for the next metal-only change.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the two runs
SIGNOFF_FLAGS ?=

signoff: tile-abstract cluster-final
	@status=0; \
	  $(SIGNOFF) run signoff/snn_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(SIGNOFF) run signoff/snn_cluster.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k scan-shift scan-shift-broken reset-x reset-x-netlist tile-clocks cluster-flat-timing \
	    cluster-flat-timing-rc cluster-clock-latency check-floorplan check-spares port-cycles workload-seeds \
	    clear-unit clear-assert-broken clear-bench-broken fetch-unit fetch-unit-broken \
	    tile-macro-clocks tile-macro-clocks-broken \
	    tile-sram-clock-gates tile-sram-clock-gates-broken sram-power sram-power-broken \
	    bench-periods bench-periods-broken eco-base eco-base-broken || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: a level or a check above did not pass"; fi; \
	  exit $$status
