# ============================================================================
# config.mk : neuron tile layout settings
# ============================================================================

export DESIGN_NAME     = snn_tile
export DESIGN_NICKNAME = snn_tile
export PLATFORM        = ihp-sg13g2

TILE_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON_DIR := $(abspath $(TILE_DIR)/../common)

# ============================================================================
# Spare cells
# ============================================================================
# Inserted at the end of the floorplan hook and set at their sites after
# the macros (flow/common/spares.tcl). A kind is the cells that share one
# tie, eight inputs at most. The mix follows release 1.2's counter clear,
# which took two-input AND gates and multiplexers, a few wider gates,
# buffers and, for hold, delay cells. No flip-flops: a fix that needs a
# register is an all-layer ECO (specification, section 11.1).
# Release 2.1's read-and-clear ran out of inverters near the ring node
# while 79 and2_1 stayed free, so two and2_1 a site are now inverters.
# Every inverter is inv_2, because four of them take the width of the two
# and2_1 and two inv_1 they replace, and because the ECO mapper counts
# each master apart.
export SPARE_KINDS = \
  and   {sg13g2_and2_1 sg13g2_nand2_1 sg13g2_inv_2 sg13g2_inv_2} \
  mux   {sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_and2_1} \
  wide  {sg13g2_nand3_1 sg13g2_and4_1 sg13g2_inv_2} \
  drive {sg13g2_a21oi_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_2 sg13g2_dlygate4sd3_1}

# A site holds one group of each kind, two groups a row; every second site
# swaps low and high, so that each kind is found on either constant
export SPARE_SITE_GROUPS = {and low} {mux high} {wide low} {drive high}
export SPARE_SITE_WIDTH  = 2

# Three rows kept free beyond each macro pin face, where the SRAM pins'
# own cells stand
export SPARE_PIN_CLEARANCE = 11.34

# Sites: name, unit, lower-left x and y (um), or y in the middle of the
# band between two macros. Twenty sites of fifteen spares each (3,810 um2
# with their ties) fit under the 52% start. Units stand where release
# 3.0's placement puts their registers: the access unit at the spine's
# right edge (x 954 to 1147, y 57 to 234), the neuron update left of it
# (x 708 to 1045, y 95 to 488), spike output and step control above the
# access unit (x 1019 to 1149, y 344 to 575), the lanes up the spine
# (y 544 to 937), whose loops close through the RB read registers on band
# A's pin rows; band B carries the update's NS and PT pins. Bands are
# filled to 7 to 9% there, so two sites stand in each, clear of pin rows
# and band mouths. ring0 stands on the ring node's command copy, whose
# registers release 2.1's read-and-clear changed and had to reach from
# spares 94 to 149 um away. The units' places follow the netlist, and the
# spare check reports each group's distance to its unit.
export SPARE_SITES = \
  ring0   ring    972 274    access1 access 1000  90 \
  access2 access 1100  60    access3 access 1090 190 \
  update0 update  800 250    update1 update  950 200 \
  update2 update  900 400    update3 update 1040 470 \
  lanes0  lanes  1080 560    lanes1  lanes   880 620 \
  lanes2  lanes  1060 720    lanes3  lanes   860 800 \
  bandA0  lanes   200 band:u_rb1:u_rb0     bandA1  lanes   450 band:u_rb1:u_rb0 \
  bandB0  update  200 band:u_pt:u_ns       bandB1  update  450 band:u_pt:u_ns \
  queue0  queue   980 1060   fetch0  fetch   880 900 \
  step0   step   1100 500    bandT0  fetch   400 1137

# ============================================================================
# Spare check
# ============================================================================
# Registers of each unit that a site serves, for the spare check's
# distances (scripts/check_spares.tcl). The lanes' accumulate loops close
# through the RB read registers, the update's reads through NS and PT's,
# and ring0 serves the ring node's command copy.
export SPARE_UNITS = \
  access {u_access.*} update {u_update.* u_ns.* u_pt.*} \
  lanes {u_lane0.* u_lane1.* u_rb0.* u_rb1.*} queue {u_queue.*} \
  fetch {u_fetch.* u_syn.* u_decode.*} step {u_step.* u_spike_out.*} \
  ring {u_ring.cmd_*}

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

# Scan chains are stitched by location once the cells have a first place,
# and the synchronized resets get their buffer trees there. The reset nets
# are held through the timing-driven placement, whose repair would buffer
# them as chains along the recovery paths. Leaves drive eight loads at
# most, the kit's fanout limit.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/reset_hold.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/post_global_place.tcl
export RESET_TREE_SOURCES            = u_core_reset.stage2* u_ring_reset.stage2*
export RESET_TREE_FANOUT             = 8
export RESET_TREE_BUFFERS            = sg13g2_buf_8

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
# which sign-off asks of the port registers. The leaves aim at 0.15 ns of
# slew at the slow corner instead of the libraries' 0.08 ns, which takes
# out a level of buffers on the way to many sinks. It is about 0.1 ns at
# the typical corner, where sign-off allows 0.15 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW     = 0.15
export CTS_MAX_SLEW     = 0.15
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# SYN and RB clock pins get their own branch, 0.45 ns ahead of their read
# registers, because their reads take all but 0.11 ns of the cycle. NS and
# PT have time to spare and stay on the register tree. The trim adds a
# buffer in front while the advance exceeds the plan by more than 0.1 ns.
export PRE_CTS_TCL             = $(COMMON_DIR)/pre_cts.tcl
export MACRO_CLOCK_ADVANCE     = RM_IHPSG13_1P_512x64_c2_bm_bist 0.45 \
                                 RM_IHPSG13_2P_512x32_c2_bm_bist 0.45
export MACRO_CLOCK_BUFFER      = sg13g2_buf_8
export MACRO_CLOCK_TRIM_BUFFER = sg13g2_buf_4
export MACRO_CLOCK_TRIM        = 0.1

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

# Power recovery comes first in that repair and sizes down only cells on
# paths with more than 0.5 ns of setup slack, so the worst paths keep what
# routing left them
export ECO_RECOVER_POWER  = 100
export ECO_RECOVER_MARGIN = 0.5
