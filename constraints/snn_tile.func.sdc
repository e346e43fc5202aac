# ============================================================================
# snn_tile.func.sdc : neuron tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 7.5  [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan_en low, so no chain shifts and every clock gate
# follows its functional enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low, so resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interface: event link in, spike link out
# ----------------------------------------------------------------------------
# Both links run from a top register over up to 1.5 mm of channel wire.
set core_inputs  [get_ports {tev_valid tev_data[*] tsp_credit scan_in[0] scan_in[1]}]
set core_outputs [get_ports {tev_credit tsp_valid tsp_data[*] scan_out[0] scan_out[1]}]
set core         [at_mean_arrival clk]

set_input_delay  {*}$core -max 3.0 $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 3.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interface: register ring daisy chain
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[2]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[2]}]
set ring         [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 22.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 22.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Resets assert asynchronously and are released through the synchronizers, so
# only a delay bound applies.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset inputs have no clock, so their hold check is meaningless.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring node crossings
# ----------------------------------------------------------------------------
# Request and acknowledge cross through two-flop synchronizers, and address and
# data are held while the request is up. The bound keeps their skew under one
# clk cycle.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and acknowledge return on the same scheme toward the ring side.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation across the ring node crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation across the ring node crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
