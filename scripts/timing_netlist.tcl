# ============================================================================
# timing_netlist.tcl : routed netlist with every cell that has timing
# ============================================================================

# The flow's final netlist leaves out the antenna diodes, while the
# extracted parasitics keep their pins. Where a diode pin sits inside a
# net's RC tree, the reader then drops the whole net. Only spacers (fill)
# are left out here, so that every extracted pin has its instance.

read_db $::env(TIMING_NETLIST_ODB)

set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
if {[llength $spacers] == 0} {
  utl::error FLW 191 "timing_netlist: no spacer masters found"
}

write_verilog -remove_cells $spacers $::env(TIMING_NETLIST_OUT)
