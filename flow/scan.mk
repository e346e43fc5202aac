# ============================================================================
# scan.mk : scan shift check of both levels
# ============================================================================

include tools/sim.mk

SCAN_BUILD ?= $(PNR_BUILD)/scan

# The routed netlists, which the hand-off delivers
SCAN_STAGE ?= 6_final

# Chain lists of the stage, traced in its database and held to the lists
# that the stitch wrote after placement
TILE_CHAINS    = $(TILE_RESULTS)/$(SCAN_STAGE)_scan_chains.txt
CLUSTER_CHAINS = $(CLUSTER_RESULTS)/$(SCAN_STAGE)_scan_chains.txt
TILE_SCAN_V    = $(SCAN_BUILD)/snn_tile.v
CLUSTER_SCAN_V = $(SCAN_BUILD)/snn_cluster.v

# $(call scan_netlist,LEVEL,NETLIST). The old netlist goes first, so a
# failed write can never leave a stale one behind.
scan_netlist = rm -f $(2) && \
  $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
    STAGE_NAME=$(SCAN_STAGE) NETLIST_FILE=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=write_netlist) > /dev/null

# $(call scan_trace,LEVEL,CHAINS OUT,LOG[,STITCHED LIST]). The same: the old
# list goes first.
scan_trace = rm -f $(2) && \
  $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/scan_trace.tcl \
    STAGE_NAME=$(SCAN_STAGE) SCAN_CHAINS_OUT=$(CURDIR)/$(2) SCAN_CHAINS_IN=$(4) \
    RUN_LOG_NAME_STEM=scan_trace) > $(3) 2>&1

# The stage's layout targets
SCAN_LAYOUTS_3_place = tile-place cluster-place
SCAN_LAYOUTS_6_final = tile-abstract cluster-final
SCAN_LAYOUTS ?= $(SCAN_LAYOUTS_$(SCAN_STAGE))

SCAN_SHIFT = SCAN_SHIFT_SIMULATOR="$(SCAN_SHIFT_SIMULATOR)" scripts/scan_shift.sh

.PHONY: scan-chains
scan-chains: $(SCAN_LAYOUTS)
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_trace,snn_tile,$(TILE_CHAINS),$(SCAN_BUILD)/snn_tile_trace.log) || \
	  { grep "FLW-04" $(SCAN_BUILD)/snn_tile_trace.log; exit 1; }
	@grep "FLW-0447\|FLW-0450" $(SCAN_BUILD)/snn_tile_trace.log
	@$(call scan_trace,snn_cluster,$(CLUSTER_CHAINS),$(SCAN_BUILD)/snn_cluster_trace.log) || \
	  { grep "FLW-04" $(SCAN_BUILD)/snn_cluster_trace.log; exit 1; }
	@grep "FLW-0447\|FLW-0450" $(SCAN_BUILD)/snn_cluster_trace.log

.PHONY: scan-shift scan-shift-broken

# ============================================================================
# Every chain of both levels
# ============================================================================
# The cluster runs with the tile's netlist, so its tile chains pass through
# the tile of the same stage.
scan-shift: scan-chains
	@$(call scan_netlist,snn_tile,$(TILE_SCAN_V))
	@$(call scan_netlist,snn_cluster,$(CLUSTER_SCAN_V))
	@echo "scan shift, snn_tile at $(SCAN_STAGE)"
	@$(SCAN_SHIFT) $(TILE_SCAN_V) $(TILE_CHAINS)
	@echo "scan shift, snn_cluster at $(SCAN_STAGE)"
	@$(SCAN_SHIFT) $(TILE_SCAN_V) $(TILE_CHAINS) $(CLUSTER_SCAN_V) $(CLUSTER_CHAINS)

# ============================================================================
# Bad input
# ============================================================================
# The middle flop of tile chain 1 is bypassed in a copy of the tile netlist
# of the stage. The shift must then fail on chain 1 alone. Two neighbouring
# flops of chain 1 are swapped in a copy of the stitched list, and the
# trace must then stop on chain 1 alone.
scan-shift-broken: scan-chains
	@$(call scan_netlist,snn_tile,$(TILE_SCAN_V))
	@scripts/scan_skip_flop.sh $(TILE_SCAN_V) $(TILE_CHAINS) 1 \
	  $$(awk '$$1 == "chain" && $$2 == 1 { print int($$4 / 2) }' $(TILE_CHAINS)) > $(SCAN_BUILD)/snn_tile_skip.v
	@$(SCAN_SHIFT) $(SCAN_BUILD)/snn_tile_skip.v $(TILE_CHAINS) > $(SCAN_BUILD)/snn_tile_skip.log; \
	  status=$$?; cat $(SCAN_BUILD)/snn_tile_skip.log; \
	  if [ $$status -ne 0 ] && grep -q "^2 passed, 1 failed" $(SCAN_BUILD)/snn_tile_skip.log \
	     && grep -q "chain 1 length [0-9]*: fail" $(SCAN_BUILD)/snn_tile_skip.log; then \
	    echo "scan-shift-broken: chain 1 of the $(SCAN_STAGE) netlist failed as it must"; \
	  else \
	    echo "scan-shift-broken: chain 1 of the $(SCAN_STAGE) netlist alone should have failed"; exit 1; \
	  fi
	@awk '$$1 == "flop" && $$2 == 1 && ++n == 10 { held = $$0; next } \
	      { print } held != "" && $$1 == "flop" && $$2 == 1 { print held; held = "" }' \
	  $(TILE_RESULTS)/scan_chains.txt > $(SCAN_BUILD)/snn_tile_swapped_chains.txt
	@cmp -s $(TILE_RESULTS)/scan_chains.txt $(SCAN_BUILD)/snn_tile_swapped_chains.txt && \
	  { echo "scan-shift-broken: no flops were swapped in the copy"; exit 1; } || true
	@$(call scan_trace,snn_tile,$(SCAN_BUILD)/snn_tile_swapped_trace.txt,$(SCAN_BUILD)/snn_tile_swapped_trace.log,$(CURDIR)/$(SCAN_BUILD)/snn_tile_swapped_chains.txt); \
	  status=$$?; grep "FLW-0448\|FLW-0449" $(SCAN_BUILD)/snn_tile_swapped_trace.log; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c FLW-0448 $(SCAN_BUILD)/snn_tile_swapped_trace.log)" -eq 1 ] \
	     && grep -q "FLW-0448.*chain 1 differs .* at flop 10 from" $(SCAN_BUILD)/snn_tile_swapped_trace.log \
	     && grep -q "FLW-0449" $(SCAN_BUILD)/snn_tile_swapped_trace.log; then \
	    echo "scan-shift-broken: the trace stopped on chain 1 of the swapped list as it must"; \
	  else \
	    echo "scan-shift-broken: the trace should have stopped on chain 1 of the swapped list alone"; exit 1; \
	  fi
