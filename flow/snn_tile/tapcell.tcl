# ============================================================================
# tapcell.tcl : row cuts and keep-outs around the macros
# ============================================================================

# The kit needs no well taps; rows are only cut. Keep-outs are one row
# above and below each macro and 10 um on its open side.
cut_rows -halo_width_x 10.0 -halo_width_y 3.78 -row_min_width 10.0

# Spare cells go to their sites once the rows are cut (flow/common/spares.tcl)
source [file join [file dirname [info script]] .. common spares.tcl]
spares::place
