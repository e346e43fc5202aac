# ============================================================================
# eco.mk : functional ECO on the routed tile and cluster
# ============================================================================
# Release 1.2 made the counter clear this way on release 1.1's routed
# databases (its own commit builds it). Since release 2.0 the clear is in
# the sources, and the stage takes the next change as a patch of rtl/,
# model/ and tb/ against the current sources and the current layouts:
#
#   make tile-eco cluster-eco ECO_PATCH=FILE
#
# It is not part of make signoff. Only the plan's bad-input check
# (eco-plan-broken) runs without a patch.
ECO_PATCH     ?=
ECO_REGISTERS ?= u_access.*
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
	@if [ -z "$(ECO_PATCH)" ] || [ ! -f "$(ECO_PATCH)" ]; then \
	  echo "eco-source: give the change as ECO_PATCH=FILE (a patch of rtl/, model/ and tb/)"; exit 1; fi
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
      --hold scan_en=0 test_mode=0 --prefix eco_ --registers '$(ECO_REGISTERS)' \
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
# Floorplan check of the changed layouts
# ============================================================================
# The routed layouts, against the base floorplan's starting utilization.
# The rest of the project's checks take the ECO's layouts with
# LAYOUT_VARIANT=eco and the patched netlists' folders (SYNTH_*_DIR); the
# sign-off configurations of a change are written with the change.
.PHONY: eco-check-floorplan

eco-check-floorplan: eco
	@$(call check,snn_tile,$(TILE_ECO_RESULTS)/6_final.def,$(TILE_LEFS),CHECK_FLOORPLAN_DEF=$(TILE_BASE_RESULTS)/2_floorplan.def)
	@$(call check,snn_cluster,$(CLUSTER_ECO_RESULTS)/6_final.def,$(PLATFORM_LEFS) $(TILE_ECO_RESULTS)/snn_tile.lef,CHECK_TILE_DEF=$(TILE_ECO_RESULTS)/6_final.def)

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
# Bad input of the plan
# ============================================================================
# The plan from the routed tile to a copy of its own synthesized netlist
# with PT's write enable on its macro enable's net differs beyond register
# next states, and the plan must stop.
ECO_BROKEN_PLAN = $(ECO_BUILD)/broken_plan

.PHONY: eco-plan-broken

eco-plan-broken: synth-tile tile-final
	@mkdir -p $(ECO_BROKEN_PLAN)
	@awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_WEN\(/ { sub(/\.A_WEN\([^)]*\)/, ".A_WEN(" men ")"); inside = 0 } \
	      { print }' men=$$(awk '/u_pt.u_macro  \(/ { inside = 1 } inside && /\.A_MEN\(/ { match($$0, /\.A_MEN\([^)]*\)/); print substr($$0, RSTART + 7, RLENGTH - 8); exit }' $(SYNTH_TILE_DIR)/netlist.v) \
	  $(SYNTH_TILE_DIR)/netlist.v > $(ECO_BROKEN_PLAN)/netlist.v
	@if cmp -s $(SYNTH_TILE_DIR)/netlist.v $(ECO_BROKEN_PLAN)/netlist.v; then echo "eco-plan-broken: the copy was not changed"; exit 1; fi
	@python3 scripts/eco_cones.py --liberty $(ECO_STDCELL_LIB) --lef $(SRAM_LEFS) \
	  --routed $(TILE_BASE_RESULTS)/6_final.v --def $(TILE_BASE_RESULTS)/6_final.def --new $(ECO_BROKEN_PLAN)/netlist.v \
	  --top snn_tile --hold scan_en=0 test_mode=0 --registers '$(ECO_REGISTERS)' \
	  --plan $(ECO_BROKEN_PLAN)/plan.tcl --report $(ECO_BROKEN_PLAN)/plan.rpt > $(ECO_BROKEN_PLAN)/plan.log 2>&1; \
	  status=$$?; grep "differs" $(ECO_BROKEN_PLAN)/plan.rpt; \
	  if [ $$status -ne 0 ] && grep -q "differs u_pt.u_macro/A_WEN" $(ECO_BROKEN_PLAN)/plan.rpt; then \
	    echo "eco-plan-broken: the plan stopped on the changed macro pin, as it must"; \
	  else \
	    echo "eco-plan-broken: the plan should have stopped"; exit 1; \
	  fi
