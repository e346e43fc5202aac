# ============================================================================
# cluster.mk : layout of the cluster top
# ============================================================================

# Scan enable and test mode stay free in the layout flow, so that scan_en
# gets its buffer tree and the shift paths their hold repair
CLUSTER_SDC = constraints/snn_cluster.flow.sdc

TILE_VIEW_FILES = $(TILE_RESULTS)/snn_tile.lef $(TILE_RESULTS)/snn_tile_slow.lib \
                  $(TILE_RESULTS)/snn_tile_fast.lib $(TILE_RESULTS)/snn_tile_typ.lib

.PHONY: cluster-cts cluster-route cluster-final

cluster-floorplan: tile-abstract synth-cluster
	$(call floorplan_steps,snn_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(TILE_VIEW_FILES),flow/snn_cluster/fastroute.tcl flow/snn_cluster/pins.tcl flow/snn_cluster/post_floorplan.tcl)

cluster-place: cluster-floorplan
	$(call place_steps,snn_cluster,flow/common/scan_stitch.tcl flow/snn_cluster/scan_buffers.tcl)

cluster-cts: cluster-place
	$(call cts_steps,snn_cluster,flow/common/post_cts.tcl flow/common/report_timing.tcl)

cluster-route: cluster-cts
	$(call route_steps,snn_cluster,flow/snn_cluster/global_route.tcl flow/common/post_global_route.tcl flow/common/report_timing.tcl)

cluster-final: cluster-route
	$(call finish_steps,snn_cluster,flow/common/post_final_report.tcl flow/common/report_timing.tcl $(TILE_GDS))

# ============================================================================
# Flat timing across the tile boundaries
# ============================================================================
# Extracted parasitics of the flow, one file a level for both corners,
# unless the sign-off runs' own files are named
CLUSTER_TILES      = u_tile0 u_tile1 u_tile2 u_tile3
CLUSTER_SPEF_slow ?= $(CLUSTER_RESULTS)/6_final.spef
CLUSTER_SPEF_fast ?= $(CLUSTER_RESULTS)/6_final.spef
CLUSTER_SPEF_typ  ?= $(CLUSTER_RESULTS)/6_final.spef
FLAT_BUILD        ?= $(PNR_BUILD)/flat
FLAT_MODES        ?= func shift

# $(call flat_spefs,CORNER,TILES) lists the top's file and one INSTANCE=FILE
# for each tile named
flat_spefs = $(CLUSTER_SPEF_$(1)) $(foreach t,$(2),$(t)=$(TILE_SPEF_$(1)))

# The same at sign-off's RC corners: each level's hand-off SPEF, maximum RC
# at slow and minimum at fast
flat_spefs_rc = $(call handoff_spef,snn_cluster,$(1)) $(foreach t,$(2),$(t)=$(call handoff_spef,snn_tile,$(1)))

# $(call flat_timing,TILES WITH PARASITICS,REPORT,MODE,PARASITICS)
flat_timing = FLAT_TOP=snn_cluster FLAT_CORNERS="slow fast" FLAT_BLOCKS="$(CLUSTER_TILES)" \
  FLAT_LIBS_slow="$(TILE_LIBS_slow)" FLAT_LIBS_fast="$(TILE_LIBS_fast)" \
  FLAT_NETLISTS="$(FLAT_BUILD)/snn_cluster_timing.v $(FLAT_BUILD)/snn_tile_timing.v" \
  FLAT_SDC=constraints/snn_cluster.$(3).sdc \
  FLAT_SPEF_slow="$(call $(4),slow,$(1))" FLAT_SPEF_fast="$(call $(4),fast,$(1))" \
  FLAT_REPORT=$(FLAT_BUILD)/$(2).rpt \
  $(LAYOUT_EXE) -threads $(PNR_CORES) -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(2).log 2>&1

# $(call flat_modes,REPORT STEM,PARASITICS) times every mode, prints each
# summary, and fails once all have run if any failed
flat_modes = failed=0; \
  $(foreach mode,$(FLAT_MODES), \
    rm -f $(FLAT_BUILD)/$(1)_$(mode).rpt; \
    $(call flat_timing,$(CLUSTER_TILES),$(1)_$(mode),$(mode),$(2)) || failed=1; \
    echo "$(mode) mode:"; \
    grep -E "FLW-01[78]" $(FLAT_BUILD)/$(1)_$(mode).log; \
    if [ -f $(FLAT_BUILD)/$(1)_$(mode).rpt ]; then cat $(FLAT_BUILD)/$(1)_$(mode).rpt; fi; ) \
  exit $$failed

.PHONY: cluster-flat-timing cluster-flat-timing-rc cluster-flat-timing-broken flat-netlists cluster-clock-latency

# Netlists of both levels with the antenna diodes kept
flat-netlists: cluster-final
	@mkdir -p $(FLAT_BUILD)
	@for level in snn_cluster snn_tile; do \
	  results=$(PNR_BUILD)/$$level/results/ihp-sg13g2/$$level/$(LAYOUT_VARIANT); \
	  TIMING_NETLIST_ODB=$$results/6_final.odb TIMING_NETLIST_OUT=$(FLAT_BUILD)/$${level}_timing.v \
	    $(LAYOUT_EXE) -threads 1 -exit scripts/timing_netlist.tcl > $(FLAT_BUILD)/$${level}_timing.log 2>&1 \
	    || { echo "flat-netlists: $$level failed, see $(FLAT_BUILD)/$${level}_timing.log"; exit 1; }; \
	done

cluster-flat-timing: flat-netlists
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_modes,snn_cluster,flat_spefs)

cluster-flat-timing-rc: flat-netlists handoff-spef
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_modes,snn_cluster_rc,flat_spefs_rc)

# Bad input: tile 2's parasitics are left out, and the run must stop on it
cluster-flat-timing-broken: flat-netlists
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/snn_cluster_broken.rpt
	@$(call flat_timing,$(filter-out u_tile2,$(CLUSTER_TILES)),snn_cluster_broken,func,flat_spefs); status=$$?; \
	  grep -E "FLW-01[78]" $(FLAT_BUILD)/snn_cluster_broken.log; \
	  if [ $$status -ne 0 ] && grep -q "no parasitics for u_tile2" $(FLAT_BUILD)/snn_cluster_broken.log \
	     && [ ! -f $(FLAT_BUILD)/snn_cluster_broken.rpt ]; then \
	    echo "cluster-flat-timing-broken: stopped on the missing tile 2 parasitics as it must"; \
	  else \
	    echo "cluster-flat-timing-broken: the run should have stopped on tile 2"; exit 1; \
	  fi

# Clock arrival at every sink of clk and ring_clk across both levels, one
# corner a session, since a session with several corners mixes latencies
cluster-clock-latency: flat-netlists
	@mkdir -p $(FLAT_BUILD)
	@for corner in slow typ fast; do \
	  LATENCY_CORNER=$$corner LATENCY_TOP=snn_cluster LATENCY_BLOCKS="$(CLUSTER_TILES)" \
	  LATENCY_LIBS="$$(case $$corner in slow) echo "$(TILE_LIBS_slow)";; typ) echo "$(TILE_LIBS_typ)";; fast) echo "$(TILE_LIBS_fast)";; esac)" \
	  LATENCY_SPEF="$$(case $$corner in slow) echo "$(call flat_spefs,slow,$(CLUSTER_TILES))";; typ) echo "$(call flat_spefs,typ,$(CLUSTER_TILES))";; fast) echo "$(call flat_spefs,fast,$(CLUSTER_TILES))";; esac)" \
	  LATENCY_NETLISTS="$(FLAT_BUILD)/snn_cluster_timing.v $(FLAT_BUILD)/snn_tile_timing.v" \
	  LATENCY_SDC=constraints/snn_cluster.func.sdc LATENCY_REPORT=$(FLAT_BUILD)/latency_$$corner.rpt \
	    $(LAYOUT_EXE) -threads $(PNR_CORES) -exit scripts/clock_latency.tcl > $(FLAT_BUILD)/latency_$$corner.log 2>&1 \
	    || { tail -n 5 $(FLAT_BUILD)/latency_$$corner.log; exit 1; }; \
	  cat $(FLAT_BUILD)/latency_$$corner.rpt; \
	done

# ============================================================================
# Picture of the routed cluster
# ============================================================================
.PHONY: cluster-image

cluster-image: cluster-final
	@mkdir -p doc/images $(PNR_BUILD)/images
	@IMAGE_LEFS="$(CLUSTER_LEFS)" IMAGE_DEF=$(CLUSTER_RESULTS)/6_final.def \
	  IMAGE_FILE=$(PNR_BUILD)/images/snn_cluster.png $(IMAGE) > $(PNR_BUILD)/images/snn_cluster_routed.log 2>&1
	@$(SHRINK) $(PNR_BUILD)/images/snn_cluster.png PNG8:doc/images/snn_cluster.png

