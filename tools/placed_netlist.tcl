# ============================================================================
# placed_netlist.tcl : gate netlist of a placed DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# The platform's technology LEF carries the via rules that the DEF uses
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
} {
  read_lef $sram/$macro.lef
}

read_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
