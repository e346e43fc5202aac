# ============================================================================
# snn_tile.flow.sdc : neuron tile, layout flow with scan left free
# ============================================================================

# The flow places and repairs for both modes at once. It takes the functional
# constraints with scan_en and test_mode left free, so that hold on the shift
# paths is repaired too. The path counts from the project's root, where the
# flow runs.
source constraints/snn_tile.func.sdc

# Shift paths join the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
