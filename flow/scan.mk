# ============================================================================
# scan.mk : scan shift check of both levels
# ============================================================================

include tools/sim.mk

SCAN_BUILD ?= $(PNR_BUILD)/scan

# Placed netlists until both levels are routed
SCAN_STAGE ?= 3_place

TILE_CHAINS    = $(TILE_RESULTS)/scan_chains.txt
CLUSTER_CHAINS = $(CLUSTER_RESULTS)/scan_chains.txt
TILE_SCAN_V    = $(SCAN_BUILD)/snn_tile.v
CLUSTER_SCAN_V = $(SCAN_BUILD)/snn_cluster.v

# $(call scan_netlist,LEVEL,NETLIST). The old netlist goes first, so a
# failed write can never leave a stale one behind.
scan_netlist = rm -f $(2) && \
  $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
    STAGE_NAME=$(SCAN_STAGE) NETLIST_FILE=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=write_netlist) > /dev/null

SCAN_SHIFT = SCAN_SHIFT_SIMULATOR="$(SCAN_SHIFT_SIMULATOR)" scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-broken

# ============================================================================
# Every chain of both levels
# ============================================================================
# The cluster runs with the tile's netlist, so its tile chains pass through
# the tile as placed.
scan-shift: tile-place cluster-place
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_netlist,snn_tile,$(TILE_SCAN_V))
	@$(call scan_netlist,snn_cluster,$(CLUSTER_SCAN_V))
	@echo "scan shift, snn_tile"
	@$(SCAN_SHIFT) $(TILE_SCAN_V) $(TILE_CHAINS)
	@echo "scan shift, snn_cluster"
	@$(SCAN_SHIFT) $(TILE_SCAN_V) $(TILE_CHAINS) $(CLUSTER_SCAN_V) $(CLUSTER_CHAINS)

# ============================================================================
# Bad input
# ============================================================================
# The middle flop of tile chain 1 is bypassed in a copy of the tile netlist.
# The check must then fail on chain 1 alone.
scan-shift-broken: tile-place
	@mkdir -p $(SCAN_BUILD)
	@$(call scan_netlist,snn_tile,$(TILE_SCAN_V))
	@scripts/scan_skip_flop.sh $(TILE_SCAN_V) $(TILE_CHAINS) 1 \
	  $$(awk '$$1 == "chain" && $$2 == 1 { print int($$4 / 2) }' $(TILE_CHAINS)) > $(SCAN_BUILD)/snn_tile_skip.v
	@$(SCAN_SHIFT) $(SCAN_BUILD)/snn_tile_skip.v $(TILE_CHAINS) > $(SCAN_BUILD)/snn_tile_skip.log; \
	  status=$$?; cat $(SCAN_BUILD)/snn_tile_skip.log; \
	  if [ $$status -ne 0 ] && grep -q "^2 passed, 1 failed" $(SCAN_BUILD)/snn_tile_skip.log \
	     && grep -q "chain 1 length [0-9]*: fail" $(SCAN_BUILD)/snn_tile_skip.log; then \
	    echo "scan-shift-broken: chain 1 failed as it must"; \
	  else \
	    echo "scan-shift-broken: chain 1 alone should have failed"; exit 1; \
	  fi
