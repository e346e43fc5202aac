# ============================================================================
# power.mk : power breakdown of a laid-out level
# ============================================================================

POWER_BUILD ?= $(BUILD_DIR)/power

# The stage is cts (placement estimate of the wires) or final (extracted).
# It is not named STAGE, which runs the layout steps in flow/pnr.mk.
POWER_STAGE          ?= final
POWER_NAME           ?= $(POWER_STAGE)
POWER_RUN            ?= $(POWER_NAME)
POWER_TILE_RUN       ?= $(POWER_RUN)
POWER_CLUSTER_RUN    ?= $(POWER_RUN)
POWER_TILE_LAYOUT    ?= $(TILE_RESULTS)
POWER_CLUSTER_LAYOUT ?= $(CLUSTER_RESULTS)

# Sign-off's power_mw of the same layouts, where it is known
POWER_SIGNOFF_TILE_MW    ?=
POWER_SIGNOFF_CLUSTER_MW ?=
POWER_TOLERANCE_PCT      ?= 3
POWER_ANNOTATED_PCT      ?= 95

ifeq ($(filter cts final,$(POWER_STAGE)),)
  $(error POWER_STAGE is $(POWER_STAGE), not cts or final)
endif

POWER_DIR   = $(POWER_BUILD)/$(POWER_NAME)
POWER_ODB   = $(if $(filter cts,$(POWER_STAGE)),4_cts.odb,6_final.odb)
POWER_RC    = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# RTL, testbench and model of the checkout, or of the commit that made the
# layouts (POWER_SOURCE_COMMIT), which is taken out under the build folder
# whenever make reads this file, so that its file lists can be formed
POWER_SOURCE_COMMIT ?=
ifneq ($(POWER_SOURCE_COMMIT),)
  POWER_SOURCE := $(POWER_BUILD)/source/$(POWER_SOURCE_COMMIT)
  POWER_SOURCE_TAKEN := $(shell rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE) && \
    git archive $(POWER_SOURCE_COMMIT) rtl tb model designs | tar -x -C $(POWER_SOURCE) && echo yes)
  ifneq ($(POWER_SOURCE_TAKEN),yes)
    $(error the sources of $(POWER_SOURCE_COMMIT) could not be taken out)
  endif
  POWER_SOURCE_NAME = $(POWER_SOURCE_COMMIT)
else
  POWER_SOURCE := .
  POWER_SOURCE_NAME = the checkout
endif

# The same list as RTL_IHP, in the same order
POWER_RTL := $(if $(POWER_SOURCE_COMMIT),$(POWER_SOURCE)/rtl/snn_pkg.sv \
  $(filter-out %/snn_pkg.sv,$(sort $(wildcard $(POWER_SOURCE)/rtl/*.sv))) $(sort $(wildcard $(POWER_SOURCE)/rtl/ihp/*.sv)),$(RTL_IHP))
POWER_BENCH  = $(addprefix $(POWER_SOURCE)/,$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"]))' $(POWER_SOURCE)/designs/snn_cluster.json))

# $(call power_window,LEVEL) gives from_ns, to_ns and from_ns in ps
power_window = $(shell python3 -c 'import sys, tomllib; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(p["from_ns"], p["to_ns"], round(p["from_ns"] * 1000))' signoff/$(1).toml)

# The layouts are built first only where they are this build's own
power_layout = $(if $(filter $(2),$(1)),$(3))
POWER_TILE_STEPS    = $(call power_layout,$(POWER_TILE_LAYOUT),$(TILE_RESULTS),$(if $(filter cts,$(POWER_STAGE)),tile-cts,tile-final))
POWER_CLUSTER_STEPS = $(call power_layout,$(POWER_CLUSTER_LAYOUT),$(CLUSTER_RESULTS),$(if $(filter cts,$(POWER_STAGE)),cluster-cts,cluster-final)) \
                      $(call power_layout,$(POWER_TILE_LAYOUT),$(TILE_RESULTS),tile-final)

.PHONY: power-activity-tile power-breakdown-tile power-activity-cluster power-breakdown-cluster power-breakdown-broken

# ============================================================================
# Steps of one level
# ============================================================================
# $(call power_views,LEVEL,LAYOUT,EXTRA VARIABLES) writes the stage's netlist
# and DEF
define power_views
	@mkdir -p $(POWER_DIR)/$(1)/views
	@$(STAGE) $(POWER_DIR)/$(1)/views.hash $(POWER_DIR)/$(1)/views/$(1).def \
	  $(2)/$(POWER_ODB) scripts/power_views.tcl -- \
	  sh -c 'POWER_VIEW_ODB=$(2)/$(POWER_ODB) POWER_VIEW_NETLIST=$(POWER_DIR)/$(1)/views/$(1).v \
	         POWER_VIEW_DEF=$(POWER_DIR)/$(1)/views/$(1).def $(3) \
	         $(LAYOUT_EXE) -threads 4 -exit -no_splash scripts/power_views.tcl > $(POWER_DIR)/$(1)/views/views.log 2>&1 \
	         || { tail -n 20 $(POWER_DIR)/$(1)/views/views.log; exit 1; }'
endef

# $(call power_activity,LEVEL) runs the workload on the level's netlist
define power_activity
	@mkdir -p $(POWER_DIR)/$(1)/activity
	@printf '%s\n' '$(POWER_SIMULATOR)' > $(POWER_DIR)/$(1)/activity/command.txt
	@$(STAGE) $(POWER_DIR)/$(1)/activity.hash $(POWER_DIR)/$(1)/activity/activity.saif \
	  $(POWER_DIR)/$(1)/views/$(1).v $(POWER_RTL) $(POWER_BENCH) $(POWER_SOURCE)/designs/snn_cluster.json \
	  tests/cases/power_window.sv scripts/power_activity.sh signoff/$(1).toml $(POWER_DIR)/$(1)/activity/command.txt -- \
	  env POWER_SIMULATOR='$(POWER_SIMULATOR)' POWER_SOURCE=$(POWER_SOURCE) POWER_RTL='$(POWER_RTL)' scripts/power_activity.sh $(1) \
	    $(abspath $(POWER_DIR)/$(1)/views/$(1).v) $(abspath $(POWER_DIR)/$(1)/activity/activity.saif) \
	    $(word 2,$(call power_window,$(1)))
	@grep -h "^POWER-WINDOW END" $(POWER_DIR)/$(1)/activity/simulation.log
	@echo "$(1) activity: $$(cat $(POWER_DIR)/$(1)/activity/simulation.seconds) s of simulation"
endef

# $(call power_variables,LEVEL,SAIF) sets the analysis and report inputs
power_variables = POWER_SCOPE=$(POWER_SCOPE_$(1)) \
  POWER_FROM_NS=$(word 1,$(call power_window,$(1))) POWER_TO_NS=$(word 2,$(call power_window,$(1))) \
  POWER_CONFIG=signoff/$(1).toml POWER_LEFS='$(POWER_LEFS_$(1))' POWER_LIBS='$(POWER_LIBS_$(1))' \
  POWER_DEF=$(POWER_DIR)/$(1)/views/$(1).def POWER_SDC=constraints/$(1).func.sdc \
  POWER_SPEF=$(if $(filter final,$(POWER_STAGE)),$(POWER_LAYOUT_$(1))/6_final.spef) POWER_RC=$(POWER_RC) \
  POWER_RUN='$(POWER_RUN_$(1))' POWER_STAGE=$(POWER_STAGE) POWER_LAYOUT=$(POWER_LAYOUT_$(1)) \
  POWER_SOURCE_NAME='$(POWER_SOURCE_NAME)' \
  POWER_SIGNOFF_MW=$(POWER_SIGNOFF_MW_$(1)) POWER_TOLERANCE_PCT=$(POWER_TOLERANCE_PCT) \
  POWER_ANNOTATED_PCT=$(POWER_ANNOTATED_PCT) POWER_BLOCKS='$(POWER_BLOCKS_$(1))' \
  POWER_SIMULATION_SECONDS=$(dir $(2))simulation.seconds

# $(call power_breakdown,LEVEL,EXTRA INPUTS) reports the level's power
define power_breakdown
	@printf '%s\n' "$(call power_variables,$(1),$(POWER_DIR)/$(1)/activity/activity.saif)" > $(POWER_DIR)/$(1)/settings.txt
	@$(STAGE) $(POWER_DIR)/$(1)/breakdown.hash $(POWER_DIR)/$(1)/breakdown/breakdown.rpt \
	  $(POWER_DIR)/$(1)/views/$(1).def $(POWER_DIR)/$(1)/activity/activity.saif \
	  $(if $(filter final,$(POWER_STAGE)),$(POWER_LAYOUT_$(1))/6_final.spef) constraints/$(1).func.sdc \
	  signoff/$(1).toml scripts/power_breakdown.sh scripts/power_breakdown.tcl scripts/power_report.py \
	  $(POWER_DIR)/$(1)/settings.txt $(2) -- \
	  env $(call power_variables,$(1),$(POWER_DIR)/$(1)/activity/activity.saif) \
	    scripts/power_breakdown.sh $(1) $(POWER_DIR)/$(1)/activity/activity.saif $(POWER_DIR)/$(1)/breakdown
	@sed -n '/^1 Groups/,/^sign-off/p' $(POWER_DIR)/$(1)/breakdown/breakdown.rpt
	@echo "report: $(POWER_DIR)/$(1)/breakdown/breakdown.rpt"
endef

# ============================================================================
# Tile
# ============================================================================
# Sign-off simulates the workload through the cluster and takes the
# activity of the first tile instance
POWER_SCOPE_snn_tile     = snn_tb.dut.u_tile0
POWER_LAYOUT_snn_tile    = $(POWER_TILE_LAYOUT)
POWER_LEFS_snn_tile      = $(TILE_LEFS)
POWER_LIBS_snn_tile      = $(TILE_LIBS_typ)
POWER_SIGNOFF_MW_snn_tile = $(POWER_SIGNOFF_TILE_MW)
POWER_RUN_snn_tile       = $(POWER_TILE_RUN)
POWER_BLOCKS_snn_tile    =

power-activity-tile: POWER_SAIF    = $(POWER_DIR)/snn_tile/activity/activity.saif
power-activity-tile: POWER_SCOPE   = $(POWER_SCOPE_snn_tile)
power-activity-tile: POWER_FROM_PS = $(word 3,$(call power_window,snn_tile))
power-activity-tile: $(POWER_TILE_STEPS)
	$(call power_views,snn_tile,$(POWER_TILE_LAYOUT))
	$(call power_activity,snn_tile)

power-breakdown-tile: power-activity-tile
	$(call power_breakdown,snn_tile)

# ============================================================================
# Cluster
# ============================================================================
# The tiles stay hardened blocks. Each tile instance counts the tile's own
# total, and the cluster's own cells are timed against the tile's typical
# model, written from the routed tile.
POWER_TILE_VIEWS = $(POWER_DIR)/snn_cluster/views/tile

POWER_SCOPE_snn_cluster      = snn_tb.dut
POWER_LAYOUT_snn_cluster     = $(POWER_CLUSTER_LAYOUT)
POWER_LEFS_snn_cluster       = $(PLATFORM_LEFS) $(POWER_TILE_VIEWS)/snn_tile.lef
POWER_LIBS_snn_cluster       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_TILE_VIEWS)/snn_tile_typ.lib
POWER_SIGNOFF_MW_snn_cluster = $(POWER_SIGNOFF_CLUSTER_MW)
POWER_RUN_snn_cluster        = $(POWER_CLUSTER_RUN)
POWER_BLOCKS_snn_cluster     = snn_tile=$(POWER_DIR)/snn_tile/breakdown/summary.json

power-activity-cluster: POWER_SAIF    = $(POWER_DIR)/snn_cluster/activity/activity.saif
power-activity-cluster: POWER_SCOPE   = $(POWER_SCOPE_snn_cluster)
power-activity-cluster: POWER_FROM_PS = $(word 3,$(call power_window,snn_cluster))
power-activity-cluster: $(POWER_CLUSTER_STEPS)
	$(call power_views,snn_cluster,$(POWER_CLUSTER_LAYOUT))
	@mkdir -p $(POWER_TILE_VIEWS)
	@$(STAGE) $(POWER_DIR)/snn_cluster/tile_views.hash $(POWER_TILE_VIEWS)/snn_tile.lef \
	  $(POWER_TILE_LAYOUT)/6_final.odb $(POWER_TILE_LAYOUT)/6_final.spef constraints/snn_tile.func.sdc scripts/power_views.tcl -- \
	  sh -c 'POWER_VIEW_ODB=$(POWER_TILE_LAYOUT)/6_final.odb POWER_VIEW_LIBS="$(TILE_LIBS_typ)" \
	         POWER_VIEW_NETLIST=$(POWER_TILE_VIEWS)/snn_tile.v POWER_VIEW_DEF=$(POWER_TILE_VIEWS)/snn_tile.def \
	         POWER_VIEW_LIBERTY=$(POWER_TILE_VIEWS)/snn_tile_typ.lib POWER_VIEW_LEF=$(POWER_TILE_VIEWS)/snn_tile.lef \
	         POWER_VIEW_SDC=constraints/snn_tile.func.sdc POWER_VIEW_SPEF=$(POWER_TILE_LAYOUT)/6_final.spef \
	         $(LAYOUT_EXE) -threads 4 -exit -no_splash scripts/power_views.tcl > $(POWER_TILE_VIEWS)/views.log 2>&1 \
	         || { tail -n 20 $(POWER_TILE_VIEWS)/views.log; exit 1; }'
	$(call power_activity,snn_cluster)

power-breakdown-cluster: power-activity-cluster power-breakdown-tile
	$(call power_breakdown,snn_cluster,$(POWER_TILE_VIEWS)/snn_tile_typ.lib $(POWER_DIR)/snn_tile/breakdown/summary.json)

# ============================================================================
# Bad input
# ============================================================================
# The tile's breakdown must stop with a message, and write no report, on an
# activity file that is missing, empty, cut off halfway, or well formed but
# holding only every tenth net (activity on too few pins)
POWER_BROKEN = $(POWER_DIR)/broken
POWER_BROKEN_CASES = missing empty truncated sparse

power-breakdown-broken: power-activity-tile
	@rm -rf $(POWER_BROKEN) && mkdir -p $(POWER_BROKEN)
	@: > $(POWER_BROKEN)/empty.saif
	@saif=$(POWER_DIR)/snn_tile/activity/activity.saif; \
	  head -c $$(( $$(stat -c %s $$saif) / 2 )) $$saif > $(POWER_BROKEN)/truncated.saif; \
	  awk '!/\(T0 / || ++nets % 10 == 0' $$saif > $(POWER_BROKEN)/sparse.saif
	@for case in $(POWER_BROKEN_CASES); do \
	  env $(call power_variables,snn_tile,$(POWER_BROKEN)/$$case.saif) \
	    scripts/power_breakdown.sh snn_tile $(POWER_BROKEN)/$$case.saif $(POWER_BROKEN)/$$case > $(POWER_BROKEN)/$$case.log 2>&1; \
	  status=$$?; grep -m 1 "POWER-BREAKDOWN FAIL" $(POWER_BROKEN)/$$case.log; \
	  if [ $$status -ne 0 ] && grep -q "POWER-BREAKDOWN FAIL" $(POWER_BROKEN)/$$case.log \
	     && [ ! -f $(POWER_BROKEN)/$$case/breakdown.rpt ]; then \
	    echo "power-breakdown-broken: the $$case activity file stopped the breakdown, as it must"; \
	  else \
	    echo "power-breakdown-broken: the $$case activity file should have stopped the breakdown"; exit 1; \
	  fi; \
	done
