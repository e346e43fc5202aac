# ============================================================================
# eco.mk : counter-clear ECO on the routed tile and cluster
# ============================================================================

ECO_PATCH := eco/counter_clear.patch
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SRC   := $(ECO_BUILD)/src

# Files that the patch may touch, copied before it is applied
ECO_COPIED = $(RTL_IHP) $(sort $(wildcard rtl/sky130/*.sv)) model/snn_model_pkg.sv $(sort $(wildcard tb/*.sv))

# The frozen layouts that the ECO starts from, and its own
TILE_BASE_RESULTS    := $(PNR_BUILD)/snn_tile/results/ihp-sg13g2/snn_tile/base
CLUSTER_BASE_RESULTS := $(PNR_BUILD)/snn_cluster/results/ihp-sg13g2/snn_cluster/base
TILE_ECO_RESULTS     := $(PNR_BUILD)/snn_tile/results/ihp-sg13g2/snn_tile/eco
CLUSTER_ECO_RESULTS  := $(PNR_BUILD)/snn_cluster/results/ihp-sg13g2/snn_cluster/eco

.PHONY: eco-source eco-plan-tile eco-plan-cluster tile-eco tile-eco-abstract cluster-eco eco

eco: tile-eco-abstract cluster-eco

# ============================================================================
# Patched copy of the sources
# ============================================================================
eco-source:
	@mkdir -p $(ECO_SRC)
	@$(STAGE) $(ECO_BUILD)/source.hash $(ECO_SRC)/rtl/snn_tile_access.sv $(ECO_PATCH) $(ECO_COPIED) -- \
	  sh -c 'rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb && \
	         tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC) && \
	         patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)'

# ============================================================================
# Plans: the changed registers' cones, cut where the routed netlist has
# the same logic
# ============================================================================
ECO_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call eco_plan,LEVEL,ROUTED RESULTS,NEW NETLIST,MACRO LEFS)
eco_plan = mkdir -p $(ECO_BUILD)/$(1) && \
  $(STAGE) $(ECO_BUILD)/$(1)/plan.hash $(ECO_BUILD)/$(1)/plan.tcl \
    scripts/eco_cones.py $(2)/6_final.v $(2)/6_final.def $(3) -- \
    python3 scripts/eco_cones.py --liberty $(ECO_STDCELL_LIB) --lef $(4) \
      --routed $(2)/6_final.v --def $(2)/6_final.def --new $(3) --top $(1) \
      --hold scan_en=0 test_mode=0 --prefix eco_ --registers 'u_access.*' \
      --plan $(ECO_BUILD)/$(1)/plan.tcl --report $(ECO_BUILD)/$(1)/plan.rpt

eco-plan-tile: synth-tile-eco tile-final
	@$(call eco_plan,snn_tile,$(TILE_BASE_RESULTS),$(SYNTH_TILE_ECO_DIR)/netlist.v,$(SRAM_LEFS))
	@cat $(ECO_BUILD)/snn_tile/plan.rpt | sed -n '1,12p'

eco-plan-cluster: synth-cluster-eco cluster-final
	@$(call eco_plan,snn_cluster,$(CLUSTER_BASE_RESULTS),$(SYNTH_CLUSTER_ECO_DIR)/netlist.v,$(TILE_BASE_RESULTS)/snn_tile.lef)
	@cat $(ECO_BUILD)/snn_cluster/plan.rpt | sed -n '1,12p'

# ============================================================================
# ECO stages
# ============================================================================
# Antenna repair of the rerouted nets
ECO_DIODE = sg13g2_antennanp

# $(call eco_layout,LEVEL,START RESULTS,ECO RESULTS,EXTRA VARIABLES): the
# start's routed database is copied into the ECO's own flow variant, the
# plan is put in, and the flow's final report and GDS follow.
eco_layout = mkdir -p $(3) && \
  cp $(2)/6_final.odb $(3)/6_0_start.odb && cp $(2)/6_final.sdc $(3)/6_0_start.sdc && \
  cp $(2)/scan_chains.txt $(3)/scan_chains.txt && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) run RUN_SCRIPT=$(CURDIR)/flow/common/functional_eco.tcl \
    ECO_DIODE=$(ECO_DIODE) ECO_PLAN=$(CURDIR)/$(ECO_BUILD)/$(1)/plan.tcl RUN_LOG_NAME_STEM=6_0_functional_eco) && \
  cp $(3)/6_1_fill.sdc $(3)/6_final.sdc && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) do-6_report) && \
  $(call flow,$(1),FLOW_VARIANT=eco $(4) do-gds)

tile-eco: eco-plan-tile
	@$(call config_sections,snn_tile)
	@$(STAGE) $(call stamps,snn_tile)/eco.hash $(TILE_ECO_RESULTS)/6_final.gds \
	  $(call stamps,snn_tile)/final.hash $(ECO_BUILD)/snn_tile/plan.tcl \
	  flow/common/functional_eco.tcl flow/common/post_final_report.tcl flow/common/report_timing.tcl -- \
	  sh -c '$(call eco_layout,snn_tile,$(TILE_BASE_RESULTS),$(TILE_ECO_RESULTS))'

# Views of the changed tile, one corner a session as for the frozen tile
tile-eco-abstract: tile-eco
	@$(STAGE) $(call stamps,snn_tile)/eco_abstract.hash $(TILE_ECO_RESULTS)/snn_tile_typ.lib \
	  $(call stamps,snn_tile)/eco.hash -- \
	  sh -c 'ln -sf 6_final.odb $(TILE_ECO_RESULTS)/6_9_abstract.odb && \
	         ln -sf 6_final.spef $(TILE_ECO_RESULTS)/6_9_abstract.spef && \
	         grep -v "^set_driving_cell" $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_RESULTS)/6_9_abstract.sdc && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=slow) && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=fast) && \
	         $(call flow,snn_tile,FLOW_VARIANT=eco do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=typ)'
	@if cmp -s $(TILE_BASE_RESULTS)/snn_tile.lef $(TILE_ECO_RESULTS)/snn_tile.lef; then \
	  echo "tile-eco-abstract: LEF abstract equal to the frozen tile's"; \
	else \
	  echo "tile-eco-abstract: LEF abstract differs from the frozen tile's"; \
	fi

TILE_ECO_VIEW_FILES = $(TILE_ECO_RESULTS)/snn_tile.lef $(TILE_ECO_RESULTS)/snn_tile_slow.lib \
                      $(TILE_ECO_RESULTS)/snn_tile_fast.lib $(TILE_ECO_RESULTS)/snn_tile_typ.lib \
                      $(TILE_ECO_RESULTS)/6_final.gds

# The cluster's ECO starts from the frozen top and takes the changed
# tile's views
cluster-eco: eco-plan-cluster tile-eco-abstract
	@$(call config_sections,snn_cluster)
	@$(STAGE) $(call stamps,snn_cluster)/eco.hash $(CLUSTER_ECO_RESULTS)/6_final.gds \
	  $(call stamps,snn_cluster)/final.hash $(ECO_BUILD)/snn_cluster/plan.tcl \
	  $(TILE_ECO_VIEW_FILES) flow/common/functional_eco.tcl flow/common/post_final_report.tcl \
	  flow/common/report_timing.tcl -- \
	  sh -c '$(call eco_layout,snn_cluster,$(CLUSTER_BASE_RESULTS),$(CLUSTER_ECO_RESULTS),TILE_VIEWS=$(CURDIR)/$(TILE_ECO_RESULTS))'

# ============================================================================
# The project's own checks on the changed design
# ============================================================================
# The same targets as for release 1.1, on the ECO's layouts, netlists,
# patched RTL and patched testbench. The frozen layouts and netlists are
# held as they are.
ECO_MODE = LAYOUT_VARIANT=eco \
  SYNTH_TILE_DIR=$(SYNTH_TILE_ECO_DIR) SYNTH_CLUSTER_DIR=$(SYNTH_CLUSTER_ECO_DIR) \
  SYNTH_SKY130_DIR=$(SYNTH_SKY130_ECO_DIR) RESET_X_RTL=$(ECO_SRC)/rtl \
  PORT_DESIGN=designs/snn_cluster_eco.json PORT_BUILD=$(BUILD_DIR)/port_eco \
  SEEDS_CONFIG=signoff/snn_cluster_eco.toml SEEDS_DESIGN=designs/snn_cluster_eco.json \
  SEEDS_BUILD=$(BUILD_DIR)/workload_seeds_eco SCAN_STAGE=6_final SCAN_BUILD=$(PNR_BUILD)/scan_eco \
  FLAT_BUILD=$(PNR_BUILD)/flat_eco HANDOFF_LAYOUTS="tile-eco-abstract cluster-eco"

ECO_HELD = $(foreach target,synth-tile synth-cluster synth-sky130 tile-place cluster-place \
             tile-final tile-abstract cluster-final,-o $(target))

.PHONY: eco-checks eco-check-floorplan

eco-checks: eco synth-sky130-eco
	$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_MODE) scan-shift reset-x reset-x-netlist tile-clocks \
	  cluster-flat-timing cluster-flat-timing-rc cluster-clock-latency eco-check-floorplan port-cycles workload-seeds

# The routed layouts, against the frozen floorplan's starting utilization
eco-check-floorplan: eco
	@$(call check,snn_tile,$(TILE_ECO_RESULTS)/6_final.def,$(TILE_LEFS),CHECK_FLOORPLAN_DEF=$(TILE_BASE_RESULTS)/2_floorplan.def)
	@$(call check,snn_cluster,$(CLUSTER_ECO_RESULTS)/6_final.def,$(PLATFORM_LEFS) $(TILE_ECO_RESULTS)/snn_tile.lef,CHECK_TILE_DEF=$(TILE_ECO_RESULTS)/6_final.def)

# ============================================================================
# Hand-off
# ============================================================================
# Release 1.2's views are the ECO's
.PHONY: handoff

handoff: eco synth-eco
	$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_MODE) handoff-views

# ============================================================================
# Pictures
# ============================================================================
# Each level's routed layout with its new cells marked in red
ECO_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=2400 openroad -exit -no_splash flow/common/save_eco_image.tcl

# $(call eco_image,LEVEL,LEFS,START RESULTS,ECO RESULTS)
eco_image = IMAGE_LEFS="$(2)" IMAGE_DEF=$(4)/6_final.def IMAGE_START=$(3)/6_final.def \
    IMAGE_FILE=$(PNR_BUILD)/images/$(1)_eco.png IMAGE_MARKS=$(PNR_BUILD)/images/$(1)_eco.marks \
    $(ECO_IMAGE) > $(PNR_BUILD)/images/$(1)_eco.log 2>&1 && \
  scripts/eco_marks.py $(PNR_BUILD)/images/$(1)_eco.png $(PNR_BUILD)/images/$(1)_eco.marks \
    $(PNR_BUILD)/images/$(1)_eco_marked.png && \
  $(SHRINK) $(PNR_BUILD)/images/$(1)_eco_marked.png PNG8:doc/images/$(1)_eco.png

.PHONY: eco-images

eco-images: eco
	@mkdir -p doc/images $(PNR_BUILD)/images
	@$(call eco_image,snn_tile,$(TILE_LEFS),$(TILE_BASE_RESULTS),$(TILE_ECO_RESULTS))
	@$(call eco_image,snn_cluster,$(PLATFORM_LEFS) $(TILE_ECO_RESULTS)/snn_tile.lef,$(CLUSTER_BASE_RESULTS),$(CLUSTER_ECO_RESULTS))

# ============================================================================
# Unit testbench of the clear
# ============================================================================
# Both access units alone, with counters forced to their wrap values, which
# no run through the ports reaches. The RTL's assertions that a clearing
# cycle loads its step must fail on a copy that loads zero.
ECO_UNIT_FILES  = rtl/snn_pkg.sv rtl/snn_tile_access.sv rtl/snn_cluster_access.sv tb/snn_counter_clear_tb.sv
ECO_BROKEN      = $(ECO_BUILD)/loads_zero

.PHONY: eco-unit eco-assert-broken

eco-unit: eco-source
	@cd $(ECO_SRC) && $(ECO_UNIT_SIMULATOR) $(ECO_UNIT_FILES) > ../unit.log 2>&1; \
	  status=$$?; grep "COUNTER-CLEAR" ../unit.log || echo "eco-unit: no verdict, see $(ECO_BUILD)/unit.log"; \
	  if [ $$status -ne 0 ] || ! grep -q "COUNTER-CLEAR PASS" ../unit.log; then exit 1; fi

eco-assert-broken: eco-source
	@rm -rf $(ECO_BROKEN) && mkdir -p $(ECO_BROKEN) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BROKEN)/
	@sed -i "s/clear_events ? COUNT_BITS'(event_step)/clear_events ? '0/" $(ECO_BROKEN)/rtl/snn_tile_access.sv
	@grep -q "clear_events ? '0" $(ECO_BROKEN)/rtl/snn_tile_access.sv || { echo "eco-assert-broken: the copy was not changed"; exit 1; }
	@cd $(ECO_BROKEN) && $(ECO_UNIT_SIMULATOR) $(ECO_UNIT_FILES) > unit.log 2>&1; \
	  status=$$?; grep -m 3 "clear lost its step\|COUNTER-CLEAR" unit.log; \
	  if [ $$status -ne 0 ] && grep -q "EVENTS clear lost its step" unit.log; then \
	    echo "eco-assert-broken: the assertion failed on the copy that loads zero, as it must"; \
	  else \
	    echo "eco-assert-broken: the assertion should have failed"; exit 1; \
	  fi

# ============================================================================
# Bad input of the plan
# ============================================================================
# A copy of the patched tile netlist with PT's write enable on its macro
# enable's net differs beyond register next states, and the plan must stop.
ECO_BROKEN_PLAN = $(ECO_BUILD)/broken_plan

.PHONY: eco-plan-broken

eco-plan-broken: synth-tile-eco tile-final
	@mkdir -p $(ECO_BROKEN_PLAN)
	@awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_WEN\(/ { sub(/\.A_WEN\([^)]*\)/, ".A_WEN(" men ")"); inside = 0 } \
	      { print }' men=$$(awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_MEN\(/ { match($$0, /\.A_MEN\([^)]*\)/); print substr($$0, RSTART + 7, RLENGTH - 8); exit }' $(SYNTH_TILE_ECO_DIR)/netlist.v) \
	  $(SYNTH_TILE_ECO_DIR)/netlist.v > $(ECO_BROKEN_PLAN)/netlist.v
	@if cmp -s $(SYNTH_TILE_ECO_DIR)/netlist.v $(ECO_BROKEN_PLAN)/netlist.v; then echo "eco-plan-broken: the copy was not changed"; exit 1; fi
	@python3 scripts/eco_cones.py --liberty $(ECO_STDCELL_LIB) --lef $(SRAM_LEFS) \
	  --routed $(TILE_BASE_RESULTS)/6_final.v --def $(TILE_BASE_RESULTS)/6_final.def --new $(ECO_BROKEN_PLAN)/netlist.v \
	  --top snn_tile --hold scan_en=0 test_mode=0 --registers 'u_access.*' \
	  --plan $(ECO_BROKEN_PLAN)/plan.tcl --report $(ECO_BROKEN_PLAN)/plan.rpt > $(ECO_BROKEN_PLAN)/plan.log 2>&1; \
	  status=$$?; grep "differs" $(ECO_BROKEN_PLAN)/plan.rpt; \
	  if [ $$status -ne 0 ] && grep -q "differs u_pt.u_macro/A_WEN" $(ECO_BROKEN_PLAN)/plan.rpt; then \
	    echo "eco-plan-broken: the plan stopped on the changed macro pin, as it must"; \
	  else \
	    echo "eco-plan-broken: the plan should have stopped"; exit 1; \
	  fi
