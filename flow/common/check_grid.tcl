# ============================================================================
# check_grid.tcl : every supply shape joined to the grid
# ============================================================================

# Cells are not placed yet, so only the straps, rails and macro pins count
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
