# ============================================================================
# post_global_place.tcl : scan chains and reset trees after placement
# ============================================================================

set hooks [file dirname [info script]]
source $hooks/scan_stitch.tcl

set ::reset_tree_step build
source $hooks/reset_tree.tcl
