# ============================================================================
# write_netlist.tcl : gate netlist of a saved stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
write_verilog $::env(NETLIST_FILE)
