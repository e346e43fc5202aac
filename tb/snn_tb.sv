// ============================================================================
// snn_tb.sv : self-checking cluster testbench
// ============================================================================

module snn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_tb_read_clear_pkg::*;

  snn_tb_if bus ();

  // ==========================================================================
  // Port drive
  // ==========================================================================

  // Inputs reach the ports through module variables, copied from the
  // interface in the same time step. The two-state simulator can leave
  // netlist gates fed straight from a port at their old value after a class
  // writes that port through the virtual interface.
  logic                        rst_n;
  logic                        ev_valid;
  logic [snn_pkg::EV_BITS-1:0] ev_data;
  logic                        sp_ready;
  logic                        ring_rst_n;
  logic                        ring_in_valid;
  logic [7:0]                  ring_in_data;
  logic                        scan_en;
  logic                        test_mode;
  logic [13:0]                 scan_in;

  always begin
    rst_n         = bus.rst_n;
    ev_valid      = bus.ev_valid;
    ev_data       = bus.ev_data;
    sp_ready      = bus.sp_ready;
    ring_rst_n    = bus.ring_rst_n;
    ring_in_valid = bus.ring_in_valid;
    ring_in_data  = bus.ring_in_data;
    scan_en       = bus.scan_en;
    test_mode     = bus.test_mode;
    scan_in       = bus.scan_in;
    @(bus.rst_n or bus.ev_valid or bus.ev_data or bus.sp_ready or bus.ring_rst_n or bus.ring_in_valid
      or bus.ring_in_data or bus.scan_en or bus.test_mode or bus.scan_in);
  end

  snn_cluster dut (
    .clk            (bus.clk),
    .rst_n          (rst_n),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (bus.ev_ready),
    .sp_valid       (bus.sp_valid),
    .sp_data        (bus.sp_data),
    .sp_ready       (sp_ready),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_data  (bus.ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (bus.scan_out)
  );

  // ==========================================================================
  // Clocks and run
  // ==========================================================================

  snn_read_clear_runs bench;
  real     clk_period_ns;

  // The core clock is driven from the module, not from the bench class, so
  // that every simulator orders the gated clocks after it in the same way
  initial begin
    bus.clk         = 1'b0;
    bus.clock_scale = 1.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.5;
    forever #(clk_period_ns * bus.clock_scale / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    bus.ring_clk = 1'b0;
    #3.1;
    forever #20.0 bus.ring_clk = ~bus.ring_clk;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    bench = new(bus);
    bench.start();
    bench.run();
    bench.pass();
  end

endmodule
