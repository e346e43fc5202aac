# ============================================================================
# post_floorplan.tcl : shared ties, then scan flops
# ============================================================================

source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
