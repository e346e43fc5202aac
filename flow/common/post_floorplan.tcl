# ============================================================================
# post_floorplan.tcl : shared ties, scan flops, then spare cells
# ============================================================================

source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] spares.tcl]
spares::insert
