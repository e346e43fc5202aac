# ============================================================================
# reset_hold.tcl : reset nets held through the timing-driven placement
# ============================================================================

set ::reset_tree_step hold
source [file join [file dirname [info script]] reset_tree.tcl]
