# ============================================================================
# config.mk : neuron tile layout settings
# ============================================================================

export DESIGN_NAME     = snn_tile
export DESIGN_NICKNAME = snn_tile
export PLATFORM        = ihp-sg13g2

TILE_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON_DIR := $(abspath $(TILE_DIR)/../common)

# ============================================================================
# Inputs
# ============================================================================
# Netlist and constraints come from the make fragment (flow/pnr.mk)
export SYNTH_NETLIST_FILES ?=
export SDC_FILE            ?=

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS ?= slow fast

# ============================================================================
# Floorplan
# ============================================================================
# Square core for 52% standard-cell utilization over the core less the
# macros, taken from the first synthesis with its flops already swapped
# for scan flops (385,600 um2 of cells, 618,500 um2 of macros). The core
# meets the left edge, so that no route runs beside the macro column.
export DIE_AREA  = 0 0 1170.24 1171.80
export CORE_AREA = 0 3.78 1166.40 1168.02

export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# Synthesis buffers go, and placement buffers what it needs. Tied pins
# share a tie cell in groups (tie_share.tcl) in place of the stock repair,
# which gives every register without a reset a tie of its own.
export REMOVE_ABC_BUFFERS     = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL     = $(COMMON_DIR)/post_floorplan.tcl

export MACRO_PLACEMENT_TCL  = $(TILE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO     = 10 3.78
export TAPCELL_TCL          = $(TILE_DIR)/tapcell.tcl
export PDN_TCL              = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_DIR)/check_grid.tcl

# ============================================================================
# Placement
# ============================================================================
export PRE_IO_PLACEMENT_TCL = $(TILE_DIR)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

# Scan chains are stitched by location once the cells have a first place
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 holds on clock nets too. The tree builder
# takes no buffer distance under 40 rows (151 um). The skew bound keeps
# every register within 2% of the period (0.17 ns) of the mean arrival,
# which sign-off asks of the port registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW     = 0.15
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -max_skew $(CTS_MAX_SKEW)

# Port budgets follow the built tree, so timing is repaired in the hook
# after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl

# Hold is repaired at both corners. The SRAM inputs need about 1 ns of
# hold at the slow corner, and the worst of them lost 0.11 ns between
# global route and the extracted wires, so 0.15 ns is kept in hand.
export HOLD_SLACK_MARGIN = 0.15

# ============================================================================
# Global route
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_global_route.tcl

# ============================================================================
# Detailed route
# ============================================================================
# Plain fill only, because the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ============================================================================
# Finishing
# ============================================================================
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/post_final_report.tcl

# ============================================================================
# ECO
# ============================================================================
# The repair on the routed database, the last step of the tile's
# finishing, reads the flow's nominal extraction. That read 0.024 ns more
# hold than sign-off's minimum RC at the fast corner in runs T10 and T13,
# and 0.098 ns less than sign-off's maximum RC at the slow corner before
# the repair of run T16.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.05
