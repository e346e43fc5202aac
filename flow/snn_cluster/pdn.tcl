# ============================================================================
# pdn.tcl : cluster power grid on TopMetal1 and TopMetal2
# ============================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid, TopMetal2 straps are the cluster's supply pins
# ---------------------------------------------------------------------------
# TopMetal1 straps serve the top's own rows; TopMetal2 crosses the whole
# outline, tiles included.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.40 -offset 12.60 -spacing 23.00
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 15.00 -spacing 26.00 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------
# Each tile brings its supply up to TopMetal1 straps; the top joins them
# where its TopMetal2 straps cross.
define_pdn_grid -name tiles -macro -cells {snn_tile} -voltage_domains CORE -grid_over_boundary

add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}
