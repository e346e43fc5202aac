# ============================================================================
# post_floorplan.tcl : scan flops, then spare cells
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
spares::insert
