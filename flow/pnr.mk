# ============================================================================
# pnr.mk : layout stages of both levels, tile targets
# ============================================================================

include tools/pnr.mk

PNR_BUILD   ?= build/pnr
SYNTH_BUILD ?= build/synth
PNR_CORES   ?= 4
ROUTE_CORES ?= 4

TILE_NETLIST    ?= $(SYNTH_BUILD)/snn_tile/netlist.v
TILE_SDC        ?= constraints/snn_tile.flow.sdc
CLUSTER_NETLIST ?= $(SYNTH_BUILD)/snn_cluster/netlist.v
CLUSTER_SDC     ?= constraints/snn_cluster.func.sdc

STAGE := flow/common/stage.sh

# The release's layouts are the flow variant base. A functional ECO's
# layouts are the variant eco (eco.mk), which the checks and views read
# with LAYOUT_VARIANT=eco.
LAYOUT_VARIANT ?= base

results = $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(LAYOUT_VARIANT)
stamps  = $(PNR_BUILD)/$(1)/stamps

TILE_RESULTS    := $(call results,snn_tile)
CLUSTER_RESULTS := $(call results,snn_cluster)

# One call of the stock flow: $(call flow,LEVEL,TARGETS AND VARIABLES)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         WORK_HOME=$(CURDIR)/$(PNR_BUILD)/$(1) FLOW_VARIANT=$(LAYOUT_VARIANT) \
         OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(PNR_CORES) \
         TILE_VIEWS=$(CURDIR)/$(TILE_RESULTS) $(2)

# A DEF of a saved stage: $(call write_def,LEVEL,STAGE)
write_def = $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl \
              STAGE_NAME=$(2) RUN_LOG_NAME_STEM=write_def)

# Splits a level's config.mk at its ruled titles, so that each stage
# hashes only its own settings. A title stands between two rules, and
# "Clock tree" goes to config.clock_tree.
config_sections = awk -v dir=$(call stamps,$(1)) \
  'BEGIN { name = "head" } \
   /^\# =+$$/ { ruled = (titled == NR - 1) ? 0 : NR; next } \
   ruled && ruled == NR - 1 && /^\# [A-Z]/ { name = tolower(substr($$0, 3)); gsub(/ /, "_", name); titled = NR; printf "" > (dir "/config." name); next } \
   { print > (dir "/config." name) }' \
  flow/$(1)/config.mk

COMMON_TCL = flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/tie_share.tcl flow/common/post_floorplan.tcl

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-clocks
.PHONY: cluster-floorplan cluster-place check-floorplan layout-images

# ============================================================================
# Floorplan and placement of one level
# ============================================================================
# $(call floorplan_steps,LEVEL,NETLIST,SDC,VIEWS,FLOORPLAN SCRIPTS)
define floorplan_steps
	@mkdir -p $(call results,$(1)) $(call stamps,$(1))
	@$(call config_sections,$(1))
	@$(STAGE) $(call stamps,$(1))/synth.hash $(call results,$(1))/1_synth.odb \
	  $(2) $(3) $(4) $(call stamps,$(1))/config.head $(call stamps,$(1))/config.inputs -- \
	  sh -c 'cp $(2) $(call results,$(1))/1_2_yosys.v && \
	         cp $(3) $(call results,$(1))/1_2_yosys.sdc && \
	         $(call flow,$(1),do-1_synth)'
	@$(STAGE) $(call stamps,$(1))/floorplan.hash $(call results,$(1))/2_1_floorplan.odb \
	  $(call stamps,$(1))/synth.hash $(call stamps,$(1))/config.floorplan \
	  $(call stamps,$(1))/config.spare_cells flow/common/spares.tcl $(COMMON_TCL) $(5) -- \
	  $(call flow,$(1),do-2_1_floorplan)
	@$(STAGE) $(call stamps,$(1))/macro.hash $(call results,$(1))/2_2_floorplan_macro.odb \
	  $(call stamps,$(1))/floorplan.hash flow/$(1)/macro_place.tcl -- \
	  $(call flow,$(1),do-2_2_floorplan_macro)
	@$(STAGE) $(call stamps,$(1))/tapcell.hash $(call results,$(1))/2_3_floorplan_tapcell.odb \
	  $(call stamps,$(1))/macro.hash flow/$(1)/tapcell.tcl -- \
	  $(call flow,$(1),do-2_3_floorplan_tapcell)
	@$(STAGE) $(call stamps,$(1))/pdn.hash $(call results,$(1))/2_floorplan.def \
	  $(call stamps,$(1))/tapcell.hash flow/$(1)/pdn.tcl flow/common/check_grid.tcl -- \
	  sh -c '$(call flow,$(1),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc) && \
	         $(call write_def,$(1),2_floorplan)'
endef

# $(call place_steps,LEVEL,EXTRA INPUTS)
define place_steps
	@$(STAGE) $(call stamps,$(1))/place.hash $(call results,$(1))/3_place.def \
	  $(call stamps,$(1))/pdn.hash $(call stamps,$(1))/config.placement \
	  flow/common/report_place.tcl $(2) -- \
	  sh -c '$(call flow,$(1),do-place) && \
	         $(call write_def,$(1),3_place) && \
	         $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	           CORNERS=slow RUN_LOG_NAME_STEM=report_place)'
endef

# ============================================================================
# Clock tree, routing and finishing of one level
# ============================================================================
# $(call cts_steps,LEVEL,HOOKS)
define cts_steps
	@$(call config_sections,$(1))
	@$(STAGE) $(call stamps,$(1))/cts.hash $(call results,$(1))/4_cts.odb \
	  $(call stamps,$(1))/place.hash $(call stamps,$(1))/config.clock_tree \
	  flow/common/report_timing.tcl $(2) -- \
	  $(call flow,$(1),do-cts)
endef

# $(call route_steps,LEVEL,GLOBAL ROUTE HOOKS)
define route_steps
	@$(call config_sections,$(1))
	@$(STAGE) $(call stamps,$(1))/grt.hash $(call results,$(1))/5_1_grt.odb \
	  $(call stamps,$(1))/cts.hash $(call stamps,$(1))/config.global_route $(2) -- \
	  $(call flow,$(1),do-5_1_grt)
	@$(STAGE) $(call stamps,$(1))/route.hash $(call results,$(1))/5_route.odb \
	  $(call stamps,$(1))/grt.hash $(call stamps,$(1))/config.detailed_route -- \
	  $(call flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES))
endef

# $(call finish_steps,LEVEL,HOOKS)
define finish_steps
	@$(call config_sections,$(1))
	@$(STAGE) $(call stamps,$(1))/final.hash $(call results,$(1))/6_final.gds \
	  $(call stamps,$(1))/route.hash $(call stamps,$(1))/config.finishing $(2) -- \
	  sh -c '$(call flow,$(1),do-finish) && $(call flow,$(1),do-gds)'
endef

# ============================================================================
# Tile
# ============================================================================
tile-floorplan: synth-tile
	$(call floorplan_steps,snn_tile,$(TILE_NETLIST),$(TILE_SDC),,flow/common/fastroute.tcl)

tile-place: tile-floorplan
	$(call place_steps,snn_tile,flow/snn_tile/pins.tcl flow/common/scan_stitch.tcl flow/common/reset_tree.tcl flow/common/reset_hold.tcl flow/common/post_global_place.tcl)

tile-cts: tile-place
	$(call cts_steps,snn_tile,flow/common/pre_cts.tcl flow/common/macro_clock.tcl flow/common/post_cts.tcl)

tile-route: tile-cts
	$(call route_steps,snn_tile,flow/snn_tile/global_route.tcl flow/common/post_global_route.tcl flow/common/report_timing.tcl)

# The tile's finishing ends with a hold and setup repair on the routed
# database, timed on the flow's own extraction (flow/common/eco.tcl), and
# a second final report. The global-route estimate times the gated clock
# branches late, so paths from them into the SRAM data inputs lose up to
# 0.17 ns of hold once extracted, which only a repair after routing sees.
tile-final: tile-route
	@$(call config_sections,snn_tile)
	@$(STAGE) $(call stamps,snn_tile)/final.hash $(TILE_RESULTS)/6_final.gds \
	  $(call stamps,snn_tile)/route.hash $(call stamps,snn_tile)/config.finishing \
	  $(call stamps,snn_tile)/config.eco flow/common/eco.tcl \
	  flow/common/post_final_report.tcl flow/common/report_timing.tcl -- \
	  sh -c '$(call flow,snn_tile,do-finish) && \
	         $(call flow,snn_tile,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	           RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=6_final) && \
	         $(call flow,snn_tile,do-6_report) && $(call flow,snn_tile,do-gds)'

# Views of the routed tile, on its extracted wires. Each corner's timing
# view comes from a session of its own, because a session with several
# corners writes the slow clock-to-output into all. The views leave out
# the SDC's driving cells, which name the slow library and would be
# counted into every input arc.
TILE_GDS = $(TILE_RESULTS)/6_final.gds

tile-abstract: tile-final
	@$(STAGE) $(call stamps,snn_tile)/abstract.hash $(TILE_RESULTS)/snn_tile_typ.lib \
	  $(call stamps,snn_tile)/final.hash -- \
	  sh -c 'ln -sf 6_final.odb $(TILE_RESULTS)/6_9_abstract.odb && \
	         ln -sf 6_final.spef $(TILE_RESULTS)/6_9_abstract.spef && \
	         grep -v "^set_driving_cell" $(TILE_RESULTS)/6_final.sdc > $(TILE_RESULTS)/6_9_abstract.sdc && \
	         $(call flow,snn_tile,do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=slow) && \
	         $(call flow,snn_tile,do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=fast) && \
	         $(call flow,snn_tile,do-generate_abstract ABSTRACT_SOURCE=6_9_abstract CORNERS=typ)'

# ============================================================================
# Views of the kit
# ============================================================================
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_NAMES    = $(foreach m,1P_512x64 2P_512x32 2P_256x32 1P_256x48,RM_IHPSG13_$(m)_c2_bm_bist)
SRAM_LEFS     = $(foreach m,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
TILE_LEFS     = $(PLATFORM_LEFS) $(SRAM_LEFS)
CLUSTER_LEFS  = $(PLATFORM_LEFS) $(TILE_RESULTS)/snn_tile.lef

# $(call libs,CELL CORNER,SRAM CORNER)
libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
       $(foreach m,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$(2).lib)
TILE_LIBS_slow = $(call libs,slow_1p08V_125C,slow_1p08V_125C)
TILE_LIBS_fast = $(call libs,fast_1p32V_m40C,fast_1p32V_m55C)
TILE_LIBS_typ  = $(call libs,typ_1p20V_25C,typ_1p20V_25C)

# ============================================================================
# Clock report of a routed level
# ============================================================================
# Extracted parasitics of the flow, one file for both corners unless the
# sign-off run's own files are named
TILE_SPEF_slow ?= $(TILE_RESULTS)/6_final.spef
TILE_SPEF_fast ?= $(TILE_RESULTS)/6_final.spef
TILE_SPEF_typ  ?= $(TILE_RESULTS)/6_final.spef

tile-clocks: tile-final
	@mkdir -p $(PNR_BUILD)/clocks
	@CLOCK_TOP=snn_tile CLOCK_CORNERS="slow fast" CLOCK_LEFS="$(TILE_LEFS)" \
	  CLOCK_LIBS_slow="$(TILE_LIBS_slow)" CLOCK_LIBS_fast="$(TILE_LIBS_fast)" \
	  CLOCK_NETLISTS=$(TILE_RESULTS)/6_final.v CLOCK_SDC=constraints/snn_tile.func.sdc \
	  CLOCK_SPEF_slow="$(TILE_SPEF_slow)" CLOCK_SPEF_fast="$(TILE_SPEF_fast)" \
	  CLOCK_REPORT=$(PNR_BUILD)/clocks/snn_tile.rpt \
	  $(LAYOUT_EXE) -threads $(PNR_CORES) -exit scripts/clock_report.tcl > $(PNR_BUILD)/clocks/snn_tile.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/clocks/snn_tile.log; exit 1; }
	@cat $(PNR_BUILD)/clocks/snn_tile.rpt

# ============================================================================
# SRAM clock advance
# ============================================================================
# Least nominal advance of each SYN and RB macro's clock over its read
# registers (specification, section 13.2). NS and PT are reported without
# a bound.
MACRO_ADVANCE_MIN ?= RM_IHPSG13_2P_512x32 0.41 RM_IHPSG13_1P_512x64 0.30
MACRO_BUILD = $(PNR_BUILD)/macro_clocks

# $(call macro_clocks,STAGE,BOUNDS,NAME) writes $(MACRO_BUILD)/NAME.rpt
macro_clocks = mkdir -p $(MACRO_BUILD) && \
  $(call flow,snn_tile,run RUN_SCRIPT=$(CURDIR)/scripts/macro_clocks.tcl RUN_LOG_NAME_STEM=$(3) \
    MACRO_STAGE=$(1) MACRO_ADVANCE_MIN="$(2)" MACRO_REPORT=$(CURDIR)/$(MACRO_BUILD)/$(3).rpt) \
    > $(MACRO_BUILD)/$(3).log 2>&1

.PHONY: tile-macro-clocks tile-macro-clocks-broken

# On the built tree and on the routed tile, both reported before either fails
tile-macro-clocks: tile-final
	@failed=0; \
	for stage in 4_cts 6_final; do \
	  $(call macro_clocks,$$stage,$(MACRO_ADVANCE_MIN),macro_clocks_$$stage) || failed=1; \
	  cat $(MACRO_BUILD)/macro_clocks_$$stage.rpt || tail -n 20 $(MACRO_BUILD)/macro_clocks_$$stage.log; \
	done; \
	exit $$failed

# A bound that no layout meets must fail the check
tile-macro-clocks-broken: tile-final
	@if $(call macro_clocks,6_final,RM_IHPSG13_1P_512x64 5.0,macro_clocks_broken); then \
	  echo "tile-macro-clocks-broken: the check should have failed"; exit 1; \
	fi; \
	grep "below 5.000 ns" $(MACRO_BUILD)/macro_clocks_broken.rpt && \
	  echo "tile-macro-clocks-broken: failed on the bound, as it must"

# ============================================================================
# SRAM clocks against clock gates
# ============================================================================
# Every SRAM clock pin must reach the clock port without passing a clock
# gate, on the built tree and on the routed tile
SRAM_GATES_BUILD = $(PNR_BUILD)/sram_clock_gates

# $(call sram_gates,DATABASE,NAME) writes $(SRAM_GATES_BUILD)/NAME.rpt and
# fails unless it ends with a pass
sram_gates = mkdir -p $(SRAM_GATES_BUILD) && \
  SRAM_GATES_ODB=$(1) SRAM_GATES_MASTERS="RM_IHPSG13_*" SRAM_GATES_REPORT=$(SRAM_GATES_BUILD)/$(2).rpt \
    $(LAYOUT_EXE) -threads $(PNR_CORES) -exit -no_splash scripts/sram_clock_gates.tcl \
    > $(SRAM_GATES_BUILD)/$(2).log 2>&1 && \
  grep -q "^sram_clock_gates: PASS" $(SRAM_GATES_BUILD)/$(2).rpt

.PHONY: tile-sram-clock-gates tile-sram-clock-gates-broken

tile-sram-clock-gates: tile-final
	@failed=0; \
	for stage in 4_cts 6_final; do \
	  $(call sram_gates,$(TILE_RESULTS)/$$stage.odb,sram_clock_gates_$$stage) || failed=1; \
	  cat $(SRAM_GATES_BUILD)/sram_clock_gates_$$stage.rpt || tail -n 20 $(SRAM_GATES_BUILD)/sram_clock_gates_$$stage.log; \
	done; \
	exit $$failed

# A copy of the tree database with SYN clocked from the output of the
# clock gate nearest to it must fail the check
tile-sram-clock-gates-broken: tile-final
	@mkdir -p $(SRAM_GATES_BUILD)
	@SRAM_BREAK_SOURCE=$(TILE_RESULTS)/4_cts.odb SRAM_BREAK_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  SRAM_BREAK_COPY=$(SRAM_GATES_BUILD)/gated_4_cts.odb \
	  $(LAYOUT_EXE) -threads $(PNR_CORES) -exit -no_splash scripts/sram_clock_gated_copy.tcl \
	  > $(SRAM_GATES_BUILD)/gated_copy.log 2>&1 || { tail -n 20 $(SRAM_GATES_BUILD)/gated_copy.log; exit 1; }
	@grep "^sram_clock_gated_copy:" $(SRAM_GATES_BUILD)/gated_copy.log
	@if $(call sram_gates,$(SRAM_GATES_BUILD)/gated_4_cts.odb,sram_clock_gates_broken); then \
	  echo "tile-sram-clock-gates-broken: the check should have failed"; exit 1; \
	fi; \
	grep "^FAIL .* is below clock gate" $(SRAM_GATES_BUILD)/sram_clock_gates_broken.rpt && \
	  echo "tile-sram-clock-gates-broken: failed on the gated SRAM clock, as it must"

# ============================================================================
# Floorplan check and pictures
# ============================================================================
# $(call check,LEVEL,DEF,LEFS,VARIABLES) prints the check's verdicts and
# fails with it
check = mkdir -p $(PNR_BUILD)/check && \
  CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" $(4) \
  openroad -exit -no_splash scripts/check_floorplan.tcl > $(PNR_BUILD)/check/$(1).log 2>&1; \
  status=$$?; grep -v "^\[INFO" $(PNR_BUILD)/check/$(1).log; exit $$status

check-floorplan: tile-place cluster-place
	@$(call check,snn_tile,$(TILE_RESULTS)/3_place.def,$(TILE_LEFS),CHECK_FLOORPLAN_DEF=$(TILE_RESULTS)/2_floorplan.def)
	@$(call check,snn_cluster,$(CLUSTER_RESULTS)/3_place.def,$(CLUSTER_LEFS),CHECK_TILE_DEF=$(TILE_RESULTS)/3_place.def)

# Spare cells of each level: against the level's data in the floorplan
# database and in the routed one, which must hold the same spares at the
# same places; the routed pass writes each group's distance to its unit
SPARE_BUILD = $(PNR_BUILD)/spares

# $(call spare_check,LEVEL,DATABASE,PASS,EXTRA VARIABLES)
spare_check = ( mkdir -p $(SPARE_BUILD) && \
  SPARE_ODB=$(2) SPARE_CONFIG=flow/$(1)/config.mk SPARE_TABLE=$(SPARE_BUILD)/$(1)_$(3).txt $(4) \
  $(LAYOUT_EXE) -exit scripts/check_spares.tcl > $(SPARE_BUILD)/$(1)_$(3).log 2>&1; \
  status=$$?; grep "^PASS\|^FAIL\|^NOTE\|^check_spares\|Error" $(SPARE_BUILD)/$(1)_$(3).log; exit $$status )

spare_levels = $(call spare_check,$(1),$(2)/2_floorplan.odb,floorplan) && \
  $(call spare_check,$(1),$(2)/6_final.odb,routed,SPARE_BASELINE=$(SPARE_BUILD)/$(1)_floorplan.txt SPARE_REPORT=$(SPARE_BUILD)/$(1)_groups.txt)

.PHONY: check-spares check-spares-broken spare-report

check-spares: tile-final cluster-final
	@echo "== snn_tile floorplan, then routed"; $(call spare_levels,snn_tile,$(TILE_RESULTS))
	@echo "== snn_cluster floorplan, then routed"; $(call spare_levels,snn_cluster,$(CLUSTER_RESULTS))

# Each level's routed layout with its spare cells marked in red
SPARE_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=2400 IMAGE_PREFIX=spare_ \
  openroad -exit -no_splash flow/common/save_eco_image.tcl

# $(call spare_image,LEVEL,LEFS,RESULTS)
spare_image = IMAGE_LEFS="$(2)" IMAGE_DEF=$(3)/6_final.def \
    IMAGE_FILE=$(PNR_BUILD)/images/$(1)_spares.png IMAGE_MARKS=$(PNR_BUILD)/images/$(1)_spares.marks \
    $(SPARE_IMAGE) > $(PNR_BUILD)/images/$(1)_spares.log 2>&1 && \
  scripts/eco_marks.py $(PNR_BUILD)/images/$(1)_spares.png $(PNR_BUILD)/images/$(1)_spares.marks \
    $(PNR_BUILD)/images/$(1)_spares_marked.png && \
  $(SHRINK) $(PNR_BUILD)/images/$(1)_spares_marked.png PNG8:doc/images/$(1)_spares.png

.PHONY: spare-images

spare-images: tile-final cluster-final
	@mkdir -p doc/images $(PNR_BUILD)/images
	@$(call spare_image,snn_tile,$(TILE_LEFS),$(TILE_RESULTS))
	@$(call spare_image,snn_cluster,$(CLUSTER_LEFS),$(CLUSTER_RESULTS))

# runs/spare_groups.rst from the routed pass's reports; SPARE_RUN names the
# runs that made them
SPARE_RUN ?= this build

spare-report: check-spares
	python3 scripts/spare_report.py --tile $(SPARE_BUILD)/snn_tile_groups.txt \
	  --cluster $(SPARE_BUILD)/snn_cluster_groups.txt --run "$(SPARE_RUN)" --out runs/spare_groups.rst

# The routed tile, spoiled in memory, must fail at the item named
SPARE_BREAKS = missing:spares_present changed:spare_cells untied:spare_ties driven:spare_outputs moved:spares_unchanged

check-spares-broken: tile-final
	@$(call spare_check,snn_tile,$(TILE_RESULTS)/2_floorplan.odb,floorplan) > /dev/null
	@for entry in $(SPARE_BREAKS); do \
	  mode=$${entry%%:*}; item=$${entry#*:}; \
	  SPARE_BREAK=$$mode SPARE_ODB=$(TILE_RESULTS)/6_final.odb SPARE_CONFIG=flow/snn_tile/config.mk \
	    SPARE_TABLE=$(SPARE_BUILD)/broken_$$mode.txt SPARE_BASELINE=$(SPARE_BUILD)/snn_tile_floorplan.txt \
	    $(LAYOUT_EXE) -exit scripts/check_spares.tcl > $(SPARE_BUILD)/broken_$$mode.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$item " $(SPARE_BUILD)/broken_$$mode.log; then \
	    echo "check-spares-broken: $$mode failed at $$item, as it must"; \
	  else \
	    echo "check-spares-broken: $$mode should have failed at $$item"; exit 1; \
	  fi; \
	done

# Drawn offscreen from the DEF at three times the size, so that cells
# show as grey once scaled down, then cut to 32 colours to stay small
IMAGE  = QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=2400 openroad -exit -no_splash flow/common/save_image.tcl
SHRINK = convert -resize 800x800 -colors 32 -strip

layout-images: tile-final cluster-place
	@mkdir -p doc/images $(PNR_BUILD)/images
	@IMAGE_LEFS="$(TILE_LEFS)" IMAGE_DEF=$(TILE_RESULTS)/3_place.def \
	  IMAGE_FILE=$(PNR_BUILD)/images/snn_tile_placed.png $(IMAGE) > $(PNR_BUILD)/images/snn_tile.log 2>&1
	@IMAGE_LEFS="$(CLUSTER_LEFS)" IMAGE_DEF=$(CLUSTER_RESULTS)/3_place.def \
	  IMAGE_FILE=$(PNR_BUILD)/images/snn_cluster_placed.png $(IMAGE) > $(PNR_BUILD)/images/snn_cluster.log 2>&1
	@IMAGE_LEFS="$(TILE_LEFS)" IMAGE_DEF=$(TILE_RESULTS)/6_final.def \
	  IMAGE_FILE=$(PNR_BUILD)/images/snn_tile.png $(IMAGE) > $(PNR_BUILD)/images/snn_tile_routed.log 2>&1
	@$(SHRINK) $(PNR_BUILD)/images/snn_tile_placed.png PNG8:doc/images/snn_tile_placed.png
	@$(SHRINK) $(PNR_BUILD)/images/snn_tile.png PNG8:doc/images/snn_tile.png
	@$(SHRINK) $(PNR_BUILD)/images/snn_cluster_placed.png PNG8:doc/images/snn_cluster_placed.png
