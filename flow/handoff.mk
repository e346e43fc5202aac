# ============================================================================
# handoff.mk : hand-off views of the tile and the cluster
# ============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_COMMIT  := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
HANDOFF_RUN     ?= $(HANDOFF_COMMIT)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_STAMPS   = $(HANDOFF_WORK)/stamps
HANDOFF_REPORTS  = $(HANDOFF_DIR)/reports

# Layout targets whose databases the views are written from
HANDOFF_LAYOUTS ?= tile-abstract cluster-final

HANDOFF_LEVELS  = snn_tile snn_cluster
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow typ fast

OPENROAD_BATCH = openroad -no_splash -no_init -threads $(PNR_CORES) -exit
LAYOUT_BATCH   = $(LAYOUT_EXE) -threads $(PNR_CORES) -exit

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
HANDOFF_CELLS_slow = slow_1p08V_125C
HANDOFF_CELLS_typ  = typ_1p20V_25C
HANDOFF_CELLS_fast = fast_1p32V_m40C
HANDOFF_SRAMS_slow = slow_1p08V_125C
HANDOFF_SRAMS_typ  = typ_1p20V_25C
HANDOFF_SRAMS_fast = fast_1p32V_m55C

# Slow takes maximum RC, fast minimum. The extremes scale the nominal
# capacitance as the sign-off command's own corner files do.
HANDOFF_RC_slow       = max
HANDOFF_RC_typ        = typ
HANDOFF_RC_fast       = min
HANDOFF_RC_SCALE_max  = 1.12
HANDOFF_RC_SCALE_min  = 0.88
HANDOFF_RULES         = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Slack of the standalone constraints may differ from the project's by
# rounding only (ns)
HANDOFF_SDC_TOLERANCE = 0.001

# ----------------------------------------------------------------------------
# Files by level
# ----------------------------------------------------------------------------
HANDOFF_LEFS_snn_tile    = $(TILE_LEFS)
HANDOFF_LEFS_snn_cluster = $(CLUSTER_LEFS)
HANDOFF_SYNTH_snn_tile    = $(SYNTH_TILE_DIR)/netlist.v
HANDOFF_SYNTH_snn_cluster = $(SYNTH_CLUSTER_DIR)/netlist.v
HANDOFF_BLOCKS_snn_tile    =
HANDOFF_BLOCKS_snn_cluster = $(CLUSTER_TILES)

# $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $(if $(filter snn_tile,$(1)),$(call libs,$(HANDOFF_CELLS_$(2)),$(HANDOFF_SRAMS_$(2))),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(2)).lib $(TILE_RESULTS)/snn_tile_$(2).lib)

# $(call handoff_file,LEVEL,SUFFIX) and the files named from it
handoff_file = $(HANDOFF_DIR)/$(1)/$(1)$(2)
handoff_odb  = $(HANDOFF_WORK)/$(1).odb
handoff_spef = $(call handoff_file,$(1),_rc_$(HANDOFF_RC_$(2)).spef)
handoff_sdc  = $(call handoff_file,$(1),_$(2)_$(3).sdc)
handoff_libs_out = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),_$(corner).lib))

# The make fragment is an input of every step, so that a changed recipe
# builds its views again
HANDOFF_MK = flow/handoff.mk

.PHONY: handoff-views handoff-dirs handoff-gds handoff-spef handoff-lef handoff-liberty handoff-netlists
.PHONY: handoff-sdc handoff-models handoff-chains handoff-broken

# The manifest lists what the steps before it left, with checksums. make
# handoff writes the base release's views, and eco.mk's eco-handoff those
# of a metal-only change.
.PHONY: handoff

handoff: handoff-views

handoff-views: handoff-gds handoff-spef handoff-lef handoff-liberty handoff-netlists handoff-sdc handoff-models \
  handoff-chains
	@scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_RUN) $(HANDOFF_COMMIT) $(HANDOFF_LEVELS)

handoff-dirs:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_STAMPS) $(HANDOFF_REPORTS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))

# ============================================================================
# GDS
# ============================================================================
# The flow merges the tile's GDS into the cluster's. The check holds the
# cluster's copy and its four placements to the tile's GDS and the DEF.
handoff-gds: $(HANDOFF_LAYOUTS) handoff-dirs
	@$(STAGE) $(HANDOFF_STAMPS)/snn_tile_gds.hash $(call handoff_file,snn_tile,.gds) \
	  $(TILE_GDS) $(HANDOFF_MK) -- \
	  cp $(TILE_GDS) $(call handoff_file,snn_tile,.gds)
	@$(STAGE) $(HANDOFF_STAMPS)/snn_cluster_gds.hash $(call handoff_file,snn_cluster,.gds) \
	  $(TILE_GDS) $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.def $(TILE_RESULTS)/snn_tile.lef \
	  scripts/handoff_gds.py $(HANDOFF_MK) -- \
	  sh -c '$(call logged,$(HANDOFF_REPORTS)/snn_cluster_gds.log,scripts/handoff_gds.py $(TILE_GDS) \
	    $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_RESULTS)/6_final.def $(TILE_RESULTS)/snn_tile.lef) && \
	    cp $(CLUSTER_RESULTS)/6_final.gds $(call handoff_file,snn_cluster,.gds)'
	@grep "^CHECK [pF]" $(HANDOFF_REPORTS)/snn_cluster_gds.log

# ============================================================================
# Scan chain lists
# ============================================================================
# The chains of each routed level, traced in its final database and held to
# the stitched lists (scan.mk), as the scan shift check reads them
handoff-chains: scan-chains handoff-dirs
	@test "$(SCAN_STAGE)" = 6_final || { echo "handoff-chains: the chain lists are taken at 6_final, not $(SCAN_STAGE)"; exit 1; }
	@cp $(TILE_CHAINS) $(call handoff_file,snn_tile,_scan_chains.txt)
	@cp $(CLUSTER_CHAINS) $(call handoff_file,snn_cluster,_scan_chains.txt)

# ============================================================================
# Parasitics
# ============================================================================
# One extraction a level from the routed DEF, with sign-off's rules and
# tool. Its database copy serves the later sessions of that tool.
handoff-spef: $(HANDOFF_LAYOUTS) handoff-dirs
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(STAGE) $(HANDOFF_STAMPS)/$(level)_spef.hash $(call handoff_file,$(level),_rc_min.spef) \
	    $(call results,$(level))/6_final.def $(HANDOFF_LEFS_$(level)) $(HANDOFF_RULES) \
	    scripts/handoff_spef.tcl $(HANDOFF_MK) -- \
	    sh -c '$(call logged,$(HANDOFF_WORK)/$(level)_spef.log, \
	      env HANDOFF_LEFS="$(HANDOFF_LEFS_$(level))" HANDOFF_DEF=$(call results,$(level))/6_final.def \
	        HANDOFF_ODB=$(call handoff_odb,$(level)) HANDOFF_RULES=$(HANDOFF_RULES) \
	        HANDOFF_SPEF_NOMINAL=$(call handoff_file,$(level),_rc_typ.spef) \
	        HANDOFF_SPEF_SCALED="$(foreach rc,max min,$(call handoff_file,$(level),_rc_$(rc).spef) $(HANDOFF_RC_SCALE_$(rc)))" \
	        $(OPENROAD_BATCH) scripts/handoff_spef.tcl)' && ) true

# ============================================================================
# Liberty
# ============================================================================
# Each level's model is written one corner a session from its routed
# database and final constraints without driving cells, on the hand-off
# SPEF of the corner's RC (maximum at slow, minimum at fast). The cluster's
# models read the tile's hand-off models of the same corner, so that both
# levels rest on one extraction.
handoff_abstract_sdc = $(HANDOFF_WORK)/$(1)_abstract.sdc

# $(call handoff_model_libs,LEVEL,CORNER)
handoff_model_libs = $(if $(filter snn_tile,$(1)),$(call handoff_libs,snn_tile,$(2)),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(2)).lib $(call handoff_file,snn_tile,_$(2).lib))

handoff-liberty: $(HANDOFF_LAYOUTS) handoff-dirs handoff-spef
	@$(foreach level,$(HANDOFF_LEVELS), \
	  grep -v "^set_driving_cell" $(call results,$(level))/6_final.sdc > $(call handoff_abstract_sdc,$(level)) && \
	  $(STAGE) $(HANDOFF_STAMPS)/$(level)_liberty.hash $(call handoff_file,$(level),_fast.lib) \
	    $(call results,$(level))/6_final.odb $(call handoff_abstract_sdc,$(level)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)) $(call handoff_model_libs,$(level),$(corner))) \
	    scripts/handoff_liberty.tcl scripts/handoff_annotation.tcl $(HANDOFF_MK) -- \
	    sh -c '$(foreach corner,$(HANDOFF_CORNERS), \
	      $(call logged,$(HANDOFF_WORK)/$(level)_liberty_$(corner).log, \
	        env HANDOFF_LIBS="$(call handoff_model_libs,$(level),$(corner))" HANDOFF_ODB=$(call results,$(level))/6_final.odb \
	          HANDOFF_SDC=$(call handoff_abstract_sdc,$(level)) HANDOFF_SPEF=$(call handoff_spef,$(level),$(corner)) \
	          HANDOFF_LIB_OUT=$(call handoff_file,$(level),_$(corner).lib) \
	          $(LAYOUT_BATCH) scripts/handoff_liberty.tcl) && ) true' && ) true

# ============================================================================
# LEF
# ============================================================================
# The cluster's abstract is written again over its L-shaped outline. Both
# are read back against their DEF, and so are the pins of their models.
handoff-lef: $(HANDOFF_LAYOUTS) handoff-dirs handoff-liberty
	@$(STAGE) $(HANDOFF_STAMPS)/snn_tile_lef.hash $(call handoff_file,snn_tile,.lef) \
	  $(TILE_RESULTS)/snn_tile.lef $(HANDOFF_MK) -- \
	  cp $(TILE_RESULTS)/snn_tile.lef $(call handoff_file,snn_tile,.lef)
	@$(STAGE) $(HANDOFF_STAMPS)/snn_cluster_lef.hash $(call handoff_file,snn_cluster,.lef) \
	  $(CLUSTER_RESULTS)/6_final.odb scripts/handoff_lef.tcl $(HANDOFF_MK) -- \
	  sh -c '$(call logged,$(HANDOFF_WORK)/snn_cluster_lef.log, \
	    env HANDOFF_ODB=$(CLUSTER_RESULTS)/6_final.odb HANDOFF_LEF_OUT=$(call handoff_file,snn_cluster,.lef) \
	      HANDOFF_LEF_RAW=$(HANDOFF_WORK)/snn_cluster_raw.lef \
	      $(LAYOUT_BATCH) scripts/handoff_lef.tcl)'
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(STAGE) $(HANDOFF_STAMPS)/$(level)_lef_check.hash $(HANDOFF_REPORTS)/$(level)_lef_check.log \
	    $(call handoff_file,$(level),.lef) $(call results,$(level))/6_final.def $(HANDOFF_LEFS_$(level)) \
	    $(call handoff_libs_out,$(level)) scripts/handoff_lef_check.tcl $(HANDOFF_MK) -- \
	    sh -c '$(call logged,$(HANDOFF_REPORTS)/$(level)_lef_check.log, \
	      env HANDOFF_LEFS="$(HANDOFF_LEFS_$(level))" HANDOFF_DEF=$(call results,$(level))/6_final.def \
	        HANDOFF_LEF=$(call handoff_file,$(level),.lef) HANDOFF_LIBS="$(call handoff_libs_out,$(level))" \
	        $(OPENROAD_BATCH) scripts/handoff_lef_check.tcl)' && \
	  grep "^CHECK [pF]" $(HANDOFF_REPORTS)/$(level)_lef_check.log && ) true

# ============================================================================
# Netlists
# ============================================================================
# Synthesized, and routed with and without the physical-only cells. Each
# routed one is read back and linked by the other tool.
handoff-netlists: $(HANDOFF_LAYOUTS) handoff-dirs
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(STAGE) $(HANDOFF_STAMPS)/$(level)_synth.hash $(call handoff_file,$(level),_synth.v) \
	    $(HANDOFF_SYNTH_$(level)) $(HANDOFF_MK) -- \
	    cp $(HANDOFF_SYNTH_$(level)) $(call handoff_file,$(level),_synth.v) && \
	  $(STAGE) $(HANDOFF_STAMPS)/$(level)_netlist.hash $(HANDOFF_REPORTS)/$(level)_netlist_check.log \
	    $(call results,$(level))/6_final.odb $(HANDOFF_LEFS_$(level)) \
	    scripts/handoff_netlist.tcl scripts/handoff_netlist_check.tcl $(HANDOFF_MK) -- \
	    sh -c '$(call logged,$(HANDOFF_WORK)/$(level)_netlist.log, \
	      env HANDOFF_ODB=$(call results,$(level))/6_final.odb \
	        HANDOFF_NETLIST_PHYSICAL=$(call handoff_file,$(level),_routed_physical.v) \
	        HANDOFF_NETLIST=$(call handoff_file,$(level),_routed.v) \
	        HANDOFF_COUNTS=$(HANDOFF_WORK)/$(level)_netlist_counts.txt \
	        $(LAYOUT_BATCH) scripts/handoff_netlist.tcl) && \
	      rm -f $(HANDOFF_REPORTS)/$(level)_netlist_check.log && \
	      for netlist in $(call handoff_file,$(level),_routed_physical.v) $(call handoff_file,$(level),_routed.v); do \
	        $(call logged,$(HANDOFF_WORK)/$(level)_netlist_check.log, \
	          env HANDOFF_LEFS="$(HANDOFF_LEFS_$(level))" HANDOFF_NETLIST=$$netlist HANDOFF_TOP=$(level) \
	            HANDOFF_COUNTS=$(HANDOFF_WORK)/$(level)_netlist_counts.txt \
	            $(OPENROAD_BATCH) scripts/handoff_netlist_check.tcl) && \
	        grep "FLW-0386" $(HANDOFF_WORK)/$(level)_netlist_check.log >> $(HANDOFF_REPORTS)/$(level)_netlist_check.log || exit 1; \
	      done' && \
	  cat $(HANDOFF_REPORTS)/$(level)_netlist_check.log && ) true

# ============================================================================
# Constraints
# ============================================================================
# A step for each level, mode and corner: the project's constraints timed
# and written back with numbers, then the written file timed alone
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc-$(1)-$(2)-$(3): $(HANDOFF_LAYOUTS) handoff-dirs handoff-spef
	@$(STAGE) $(HANDOFF_STAMPS)/$(1)_$(2)_$(3)_sdc.hash $(HANDOFF_WORK)/$(1)_$(2)_$(3).standalone.slacks \
	  $(call handoff_odb,$(1)) $(call handoff_spef,$(1),$(3)) $(call handoff_libs,$(1),$(3)) \
	  constraints/$(1).$(2).sdc $(SIGNOFF_SDC_HELPER) scripts/handoff_sdc.tcl $(HANDOFF_MK) -- \
	  sh -c '$(call logged,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log, \
	    env HANDOFF_SDC_ROLE=write HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	      HANDOFF_ODB=$(call handoff_odb,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	      HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_ROOT=$(CURDIR) HANDOFF_CORNER=$(3) \
	      HANDOFF_TITLE="$(1) in $(2) mode at the $(3) corner" HANDOFF_SDC_OUT=$(call handoff_sdc,$(1),$(2),$(3)) \
	      HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).project.slacks \
	      $(OPENROAD_BATCH) scripts/handoff_sdc.tcl) && \
	    $(call logged,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc_check.log, \
	    env HANDOFF_SDC_ROLE=check HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	      HANDOFF_ODB=$(call handoff_odb,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	      HANDOFF_SDC=$(call handoff_sdc,$(1),$(2),$(3)) HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	      HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).standalone.slacks \
	      HANDOFF_SLACKS_PROJECT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).project.slacks \
	      $(OPENROAD_BATCH) scripts/handoff_sdc.tcl)'
	@scripts/handoff_compare.py "$(1), $(2) mode, $(3) corner: project's constraints (A) and standalone (B)" \
	  A $(HANDOFF_WORK)/$(1)_$(2)_$(3).project.slacks B $(HANDOFF_WORK)/$(1)_$(2)_$(3).standalone.slacks \
	  > $(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_sdc.txt
	@grep "FLW-0317" $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc_check.log | sed 's/^/$(1) $(2) $(3): /'
endef

HANDOFF_SDC_STEPS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(level)-$(mode)-$(corner))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDC_STEPS)

# ============================================================================
# Models against flat timing
# ============================================================================
# Port slack of each level's model in a wrapper, against the routed
# netlists linked flat as the flow's flat timing links them, on the
# hand-off SPEF of the corner's RC that the model was written on, with the
# tiles' read by instance. Both take the standalone functional constraints,
# so that the port delays are the same numbers.
HANDOFF_MODEL_CORNERS = slow fast

# $(call handoff_spefs,LEVEL,CORNER)
handoff_spefs = $(call handoff_spef,$(1),$(2)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block)=$(call handoff_spef,snn_tile,$(2)))

define handoff_model_rule
.PHONY: handoff-model-$(1)-$(2)
handoff-model-$(1)-$(2): $(HANDOFF_LAYOUTS) handoff-dirs handoff-liberty handoff-sdc handoff-timing-netlists
	@$(call logged,$(HANDOFF_WORK)/$(1)_model_flat_$(2).log, \
	  env HANDOFF_ROLE=flat HANDOFF_TOP=$(1) HANDOFF_LIBS="$(call handoff_libs,snn_tile,$(2))" \
	    HANDOFF_NETLISTS="$(HANDOFF_WORK)/$(1)_timing.v $(if $(HANDOFF_BLOCKS_$(1)),$(HANDOFF_WORK)/snn_tile_timing.v)" \
	    HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(1))" HANDOFF_SPEF="$(call handoff_spefs,$(1),$(2))" \
	    HANDOFF_SDC=$(call handoff_sdc,$(1),func,$(2)) HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2).flat.slacks \
	    $(LAYOUT_BATCH) scripts/handoff_model.tcl)
	@$(call logged,$(HANDOFF_WORK)/$(1)_model_lib_$(2).log, \
	  env HANDOFF_ROLE=model HANDOFF_TOP=$(1) \
	    HANDOFF_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(2)).lib $(call handoff_file,$(1),_$(2).lib)" \
	    HANDOFF_PORTS_FROM=$(HANDOFF_WORK)/$(1)_timing.v HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v \
	    HANDOFF_SDC=$(call handoff_sdc,$(1),func,$(2)) HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2).model.slacks \
	    $(LAYOUT_BATCH) scripts/handoff_model.tcl)
	@scripts/handoff_compare.py "$(1), func mode, $(2) corner: flat (A) and the level's model (B)" \
	  flat $(HANDOFF_WORK)/$(1)_$(2).flat.slacks model $(HANDOFF_WORK)/$(1)_$(2).model.slacks \
	  --margin $(HANDOFF_REPORTS)/$(1)_margin_$(2).tsv --skip clk ring_clk > $(HANDOFF_REPORTS)/$(1)_model_$(2).txt
	@cat $(HANDOFF_REPORTS)/$(1)_model_$(2).txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_MODEL_CORNERS), \
  $(eval $(call handoff_model_rule,$(level),$(corner)))))

# Spacers are left out and antenna diodes kept, as for the flat timing
.PHONY: handoff-timing-netlists
handoff-timing-netlists: $(HANDOFF_LAYOUTS) handoff-dirs
	@$(foreach level,$(HANDOFF_LEVELS), \
	  $(call logged,$(HANDOFF_WORK)/$(level)_timing_netlist.log, \
	    env TIMING_NETLIST_ODB=$(call results,$(level))/6_final.odb TIMING_NETLIST_OUT=$(HANDOFF_WORK)/$(level)_timing.v \
	      $(LAYOUT_EXE) -threads 1 -exit scripts/timing_netlist.tcl) && ) true

handoff-models: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_MODEL_CORNERS),handoff-model-$(level)-$(corner)))

# ============================================================================
# Bad input
# ============================================================================
# The abstract as the writer leaves it blocks the notch and has no OVERLAP
# shapes, one input delay moved by 0.1 ns changes a slack, and a SPEF
# without its first net leaves a driver unannotated: each check must stop
# on its case.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken

handoff-broken: handoff-lef handoff-sdc handoff-liberty
	@mkdir -p $(HANDOFF_BROKEN)
	@env HANDOFF_LEFS="$(CLUSTER_LEFS)" HANDOFF_DEF=$(CLUSTER_RESULTS)/6_final.def \
	  HANDOFF_LEF=$(HANDOFF_WORK)/snn_cluster_raw.lef HANDOFF_LIBS="$(call handoff_libs_out,snn_cluster)" \
	  $(OPENROAD_BATCH) scripts/handoff_lef_check.tcl > $(HANDOFF_BROKEN)/lef_check.log 2>&1; \
	  status=$$?; grep "^CHECK FAIL" $(HANDOFF_BROKEN)/lef_check.log; \
	  if [ $$status -ne 0 ] && grep -q "CHECK FAIL  OVERLAP" $(HANDOFF_BROKEN)/lef_check.log \
	     && grep -q "CHECK FAIL  no obstruction outside" $(HANDOFF_BROKEN)/lef_check.log; then \
	    echo "handoff-broken: the writer's own abstract failed as it must"; \
	  else \
	    echo "handoff-broken: the writer's own abstract should have failed"; exit 1; \
	  fi
	@awk '!moved && /^set_input_delay .* -max .*get_ports \{ev_valid\}/ { $$2 = sprintf("%.6f", $$2 + 0.1); moved = 1 } { print }' \
	  $(call handoff_sdc,snn_cluster,func,slow) > $(HANDOFF_BROKEN)/snn_cluster_func_slow.sdc
	@env HANDOFF_SDC_ROLE=check HANDOFF_LIBS="$(call handoff_libs,snn_cluster,slow)" \
	  HANDOFF_ODB=$(call handoff_odb,snn_cluster) HANDOFF_SPEF=$(call handoff_spef,snn_cluster,slow) \
	  HANDOFF_SDC=$(HANDOFF_BROKEN)/snn_cluster_func_slow.sdc HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	  HANDOFF_SLACKS=$(HANDOFF_BROKEN)/snn_cluster_func_slow.slacks \
	  HANDOFF_SLACKS_PROJECT=$(HANDOFF_WORK)/snn_cluster_func_slow.project.slacks \
	  $(OPENROAD_BATCH) scripts/handoff_sdc.tcl > $(HANDOFF_BROKEN)/sdc_check.log 2>&1; \
	  status=$$?; grep "FLW-0316" $(HANDOFF_BROKEN)/sdc_check.log | head -n 1; \
	  if [ $$status -ne 0 ] && grep -q "FLW-0316" $(HANDOFF_BROKEN)/sdc_check.log; then \
	    echo "handoff-broken: the moved input delay failed as it must"; \
	  else \
	    echo "handoff-broken: the moved input delay should have failed"; exit 1; \
	  fi
	@awk '/^\*D_NET/ && !cut { skip = 1 } skip { if (/^\*END/) { skip = 0; cut = 1 }; next } { print }' \
	  $(call handoff_spef,snn_cluster,slow) > $(HANDOFF_BROKEN)/snn_cluster_rc_max.spef
	@rm -f $(HANDOFF_BROKEN)/snn_cluster_slow.lib
	@env HANDOFF_LIBS="$(call handoff_model_libs,snn_cluster,slow)" HANDOFF_ODB=$(CLUSTER_RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(call handoff_abstract_sdc,snn_cluster) HANDOFF_SPEF=$(HANDOFF_BROKEN)/snn_cluster_rc_max.spef \
	  HANDOFF_LIB_OUT=$(HANDOFF_BROKEN)/snn_cluster_slow.lib \
	  $(LAYOUT_BATCH) scripts/handoff_liberty.tcl > $(HANDOFF_BROKEN)/liberty.log 2>&1; \
	  status=$$?; grep "FLW-0335" $(HANDOFF_BROKEN)/liberty.log | head -n 1; \
	  if [ $$status -ne 0 ] && grep -q "FLW-0335" $(HANDOFF_BROKEN)/liberty.log \
	     && [ ! -f $(HANDOFF_BROKEN)/snn_cluster_slow.lib ]; then \
	    echo "handoff-broken: the model stopped on the net without parasitics as it must"; \
	  else \
	    echo "handoff-broken: the model should have stopped on the net without parasitics"; exit 1; \
	  fi
