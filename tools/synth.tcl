# ============================================================================
# synth.tcl : gate netlist of one level for one kit
# ============================================================================

set sources [lassign $argv top kit sdc out]
file mkdir $out
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
switch $kit {
  ihp {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set macros {
      RM_IHPSG13_1P_512x64_c2_bm_bist
      RM_IHPSG13_2P_512x32_c2_bm_bist
      RM_IHPSG13_2P_256x32_c2_bm_bist
      RM_IHPSG13_1P_256x48_c2_bm_bist
    }

    read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
      read_liberty $ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    read_lef -tech $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef $ref/sg13g2_sram/lef/$macro.lef
    }

    # Scan flops are swapped in after the floorplan, latches only as lockups
    set_dont_use {
      sg13g2_sdf*
      sg13g2_dl*
      sg13g2_lgcp_1
      sg13g2_sighold
      sg13g2_ebufn_*
      sg13g2_einvn_*
      sg13g2_antennanp
      sg13g2_dfrbp_2
    }
    set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
    set gate_cell sg13g2_slgcp_1
  }
  sky130 {
    set ref $::env(PDK_ROOT)/sky130A/libs.ref
    set macros {
      sky130_sram_2kbyte_1rw1r_32x512_8
      sky130_sram_1kbyte_1rw1r_32x256_8
    }

    # The macros ship typical Liberty only
    read_liberty $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach macro $macros {
      read_liberty $ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
    }
    read_lef -tech $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    foreach macro $macros {
      read_lef $ref/sky130_sram_macros/lef/$macro.lef
    }

    set_dont_use {
      sky130_fd_sc_hd__sdf*
      sky130_fd_sc_hd__sedf*
      sky130_fd_sc_hd__dl*
      sky130_fd_sc_hd__dlclkp_*
      sky130_fd_sc_hd__ebufn_*
      sky130_fd_sc_hd__einvn_*
      sky130_fd_sc_hd__einvp_*
      sky130_fd_sc_hd__probe_*
      sky130_fd_sc_hd__lpflow_*
      sky130_fd_sc_hd__diode_*
    }
    set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
    set gate_cell sky130_fd_sc_hd__sdlclkp_1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$top eq "snn_cluster" && $kit eq "ihp"} {
  read_rtl -top $top -blackbox snn_tile {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# Registers keep their names and are never merged, so the sign-off RTL check
# can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n ring_rst_n}
read_sdc -read_dir /opt/signoff $sdc

# The wrappers instantiate the kit's clock gate, which its Liberty bars
unset_dont_use $gate_cell
set_dont_touch [get_cells -hierarchical -filter "ref_name == $gate_cell" *]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# High effort also builds at medium effort and keeps the better netlist. At
# the 7.5 ns clock it gave the tile 2,568 um2 less logic than medium effort,
# which the 52% starting utilization needs, with the clock still met by the
# estimate.
synthesize -effort high -stages $out/stages

report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/netlist.v
