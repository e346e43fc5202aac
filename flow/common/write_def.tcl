# ============================================================================
# write_def.tcl : DEF copy of a saved stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
