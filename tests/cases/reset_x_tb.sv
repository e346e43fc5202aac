// ============================================================================
// reset_x_tb.sv : control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ev_valid;
  logic [71:0] ev_data;
  logic        ev_ready;
  logic        sp_valid;
  logic [23:0] sp_data;
  logic        sp_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [13:0] scan_in;
  logic [13:0] scan_out;
  int          errors;

  snn_cluster dut (.*);

  initial clk = 1'b0;
  always #4.25 clk = ~clk;

  initial ring_clk = 1'b0;
  always #20 ring_clk = ~ring_clk;

  // Data inputs stay unknown throughout
  initial begin
    ev_data       = 'x;
    ring_in_data  = 'x;
    scan_in       = 'x;
    ev_valid      = 1'b0;
    ring_in_valid = 1'b0;
    sp_ready      = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    errors        = 0;

    // A run without reset shows that the check can fail
    if ($test$plusargs("no_reset")) begin
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end

    // Minimum reset length, then time for synchronizers and credit grants
    #240;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (60) @(posedge clk);

    repeat (200) begin
      @(negedge clk);
      if ($isunknown({ev_ready, sp_valid})) begin
        if (errors < 4) begin
          $display("RESET-X FAIL at %0t: ev_ready=%b sp_valid=%b", $time, ev_ready, sp_valid);
        end
        errors++;
      end
    end

    repeat (8) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out_valid)) begin
        $display("RESET-X FAIL at %0t: ring_out_valid=%b", $time, ring_out_valid);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("RESET-X PASS: ev_ready=%b sp_valid=%b ring_out_valid=%b", ev_ready, sp_valid, ring_out_valid);
    end else begin
      $error("RESET-X FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
