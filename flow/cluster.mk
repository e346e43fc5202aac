# ============================================================================
# cluster.mk : floorplan and placement of the cluster
# ============================================================================

TILE_VIEW_FILES = $(TILE_RESULTS)/snn_tile.lef $(TILE_RESULTS)/snn_tile_slow.lib \
                  $(TILE_RESULTS)/snn_tile_fast.lib $(TILE_RESULTS)/snn_tile_typ.lib

cluster-floorplan: tile-abstract synth-cluster
	$(call floorplan_steps,snn_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(TILE_VIEW_FILES),flow/snn_cluster/fastroute.tcl flow/snn_cluster/pins.tcl)

cluster-place: cluster-floorplan
	$(call place_steps,snn_cluster)

