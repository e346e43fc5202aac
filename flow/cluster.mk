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
	$(call floorplan_steps,snn_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(TILE_VIEW_FILES),flow/snn_cluster/fastroute.tcl flow/snn_cluster/pins.tcl)

cluster-place: cluster-floorplan
	$(call place_steps,snn_cluster,flow/common/scan_stitch.tcl)

cluster-cts: cluster-place
	$(call cts_steps,snn_cluster,flow/common/post_cts.tcl flow/common/report_timing.tcl)

cluster-route: cluster-cts
	$(call route_steps,snn_cluster,flow/snn_cluster/global_route.tcl flow/common/post_global_route.tcl flow/common/report_timing.tcl)

cluster-final: cluster-route
	$(call finish_steps,snn_cluster,flow/common/post_final_report.tcl flow/common/report_timing.tcl $(TILE_GDS))
