# ============================================================================
# save_image.tcl : layout picture from a DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set die [ord::get_die_area]
set size [expr {max([lindex $die 2] - [lindex $die 0], [lindex $die 3] - [lindex $die 1])}]

# Cells, macros and pins; the grid would hide the placement
save_image -resolution [expr {$size / $::env(IMAGE_PIXELS)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
