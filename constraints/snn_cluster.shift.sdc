# ============================================================================
# snn_cluster.shift.sdc : cluster top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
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
# Shift mode: scan_en high, so every scan flop takes its chain input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode high, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Event link from the router
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 3.4 [get_ports {ev_valid ev_data[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 3.4 [get_ports ev_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev_ready]

# ----------------------------------------------------------------------------
# Spike link to the router
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 3.8 [get_ports {sp_valid sp_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {sp_valid sp_data[*]}]
set_input_delay  {*}$core -max 3.8 [get_ports sp_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sp_ready]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 18.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The tester's share of the 40 ns shift cycle.
set core_chains_in  [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12]}]
set ring_chains_in  [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13]}]
set ring_chains_out [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13]}]

set_input_delay  {*}$core -max 10.0 $core_chains_in
set_input_delay  {*}$core -min 0.0  $core_chains_in
set_output_delay {*}$core -max 10.0 $core_chains_out
set_output_delay {*}$core -min 0.0  $core_chains_out
set_input_delay  {*}$ring -max 10.0 $ring_chains_in
set_input_delay  {*}$ring -min 0.0  $ring_chains_in
set_output_delay {*}$ring -max 10.0 $ring_chains_out
set_output_delay {*}$ring -min 0.0  $ring_chains_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# With the synchronizers bypassed the resets reach every flop straight from the
# pins. They are held inactive during shift, so only a delay bound applies.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset inputs have no clock, so their hold check is meaningless.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring node crossings
# ----------------------------------------------------------------------------
# The chains stay inside one clock domain, so the ring node crossing keeps its
# functional bound of one clk cycle in shift too.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and acknowledge return on the same scheme toward the ring side.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation across the ring node crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation across the ring node crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
