# ============================================================================
# config.mk : cluster top layout settings
# ============================================================================

export DESIGN_NAME     = snn_cluster
export DESIGN_NICKNAME = snn_cluster
export PLATFORM        = ihp-sg13g2

CLUSTER_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON_DIR  := $(abspath $(CLUSTER_DIR)/../common)

# ============================================================================
# Spare cells
# ============================================================================
# The tile's kinds and site layout (flow/snn_tile/config.mk), inserted at
# the end of the floorplan hook and set at their sites after the row cuts
# and free stretches (flow/common/spares.tcl). No flip-flops.
export SPARE_KINDS = \
  and   {sg13g2_and2_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_nand2_1} \
  mux   {sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_and2_1} \
  wide  {sg13g2_nand3_1 sg13g2_and4_1 sg13g2_inv_1} \
  drive {sg13g2_a21oi_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_dlygate4sd3_1}
export SPARE_SITE_GROUPS = {and low} {mux high} {wide low} {drive high}
export SPARE_SITE_WIDTH  = 2

# Three rows kept free beyond each tile's pin faces
export SPARE_PIN_CLEARANCE = 11.34

# Sites: name, unit, lower-left x and y (um). Thirteen sites of fifteen
# spares. The top's logic stands in the region right of tile 3 and left
# of the notch (x 1170 to 1785, y 1202 to 2374), where the placement of
# the merged netlist without spares put the access unit's registers at
# x 1358 to 1475, y 1240 to 1368, the broadcast's along the region's foot
# (y 1179 to 1251) with its skid at x 1609 to 1750, and the spike merge
# above them (x 1233 to 1678, y 1459 to 1984).
export SPARE_SITES = \
  access0 access    1380 1290   access1 access    1450 1340 \
  access2 access    1340 1230   bcast0  broadcast 1250 1240 \
  bcast1  broadcast 1560 1230   bcast2  broadcast 1690 1300 \
  merge0  merge     1300 1550   merge1  merge     1520 1650 \
  merge2  merge     1350 1850   merge3  merge     1600 1950 \
  ring0   ring      1230 1320   spread0 merge     1260 2200 \
  spread1 merge     1650 2250

# ============================================================================
# Spare check
# ============================================================================
# Registers of each unit that a site serves, for the spare check's
# distances (scripts/check_spares.tcl)
export SPARE_UNITS = \
  access {u_access.*} broadcast {u_broadcast.* u_skid.*} merge {u_merge.*} ring {u_ring.*}

# ============================================================================
# Inputs
# ============================================================================
# Netlist, constraints and the tile's views come from the make fragment
export SYNTH_NETLIST_FILES ?=
export SDC_FILE            ?=
TILE_VIEWS                 ?=

export ADDITIONAL_LEFS      = $(TILE_VIEWS)/snn_tile.lef
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/snn_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/snn_tile_fast.lib
export ADDITIONAL_TYP_LIBS  = $(TILE_VIEWS)/snn_tile_typ.lib

export CORNERS ?= slow fast

# ============================================================================
# Floorplan
# ============================================================================
# Three tiles wide and two high; the upper-right quarter is cut away for
# the router, so die and core are one L-shaped polygon, counterclockwise
# from the origin. Channels are 30 um at most, rounded down to whole
# tracks so that every tile keeps its pins on the top's tracks, and the
# height is rounded up to whole rows.
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
CLUSTER_SHAPE := $(shell echo $(TILE_SIZE) | awk '{ \
  channel_x = int(30.0 / 0.48) * 0.48; channel_y = int(30.0 / 0.42) * 0.42; \
  width = 3 * $$1 + 2 * channel_x; height = int((2 * $$2 + channel_y) / 3.78 + 0.999) * 3.78; \
  notch_x = int(width / 2 / 0.48) * 0.48; notch_y = $$2 + channel_y; \
  printf "%.2f %.2f %.2f %.2f %.2f %.2f", channel_x, channel_y, notch_x, notch_y, width, height }')

export CLUSTER_CHANNEL = $(wordlist 1,2,$(CLUSTER_SHAPE))
export CLUSTER_NOTCH   = $(wordlist 3,4,$(CLUSTER_SHAPE))
CLUSTER_BOX            = $(wordlist 5,6,$(CLUSTER_SHAPE))

CLUSTER_OUTLINE = 0 0 $(word 1,$(CLUSTER_BOX)) 0 \
                  $(word 1,$(CLUSTER_BOX)) $(word 2,$(CLUSTER_NOTCH)) \
                  $(CLUSTER_NOTCH) \
                  $(word 1,$(CLUSTER_NOTCH)) $(word 2,$(CLUSTER_BOX)) \
                  0 $(word 2,$(CLUSTER_BOX))

export DIE_AREA  = $(CLUSTER_OUTLINE)
export CORE_AREA = $(CLUSTER_OUTLINE)

export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(CLUSTER_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = TopMetal1

export FOOTPRINT_TCL        = $(CLUSTER_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(CLUSTER_DIR)/post_floorplan.tcl

export MACRO_PLACEMENT_TCL  = $(CLUSTER_DIR)/macro_place.tcl
export MACRO_PLACE_HALO     = 2.4 3.78
export TAPCELL_TCL          = $(CLUSTER_DIR)/tapcell.tcl
export PDN_TCL              = $(CLUSTER_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_DIR)/check_grid.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(CLUSTER_DIR)/scan_buffers.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 holds on clock nets too. The tile clock pins
# are sinks whose views carry the tile's own insertion delay, and the tree
# builder delays the top's registers to match it. The leaves keep the
# libraries' slew: the tile's 0.15 ns cost the top 0.12 mW of tree on the
# clock-tree database (runs C28 and C29).
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.15
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -max_skew $(CTS_MAX_SKEW)

# Port budgets follow the built tree, so timing is repaired in the hook
# after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# Flat timing across the tiles takes the mean clock arrival over every
# register, earlier at the fast corner than the top's own, so the event
# and spike inputs get 0.15 ns more hold here. That closed flat hold on
# the tile of run T31 but leaves it 0.094 ns short at sign-off's RC
# corners on T33's, whose tree is later. 0.35 ns with the top's scan input
# closed it (run C32) but left hold delay cells driving 13 loads, over the
# kit's fanout of 8, so the release keeps 0.15 ns and flat hold open.
export INPUT_HOLD_MARGIN = 0.15
export INPUT_HOLD_PORTS  = ev_valid ev_data[*] sp_ready

# ============================================================================
# Global route
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(CLUSTER_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_global_route.tcl

# ============================================================================
# Detailed route
# ============================================================================
# Plain fill only, because the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ============================================================================
# Finishing
# ============================================================================
export ADDITIONAL_GDS        = $(TILE_VIEWS)/6_final.gds
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/post_final_report.tcl
