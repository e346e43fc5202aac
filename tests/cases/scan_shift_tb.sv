// ============================================================================
// scan_shift_tb.sv : every scan chain shifted in shift mode
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_CLUSTER
  localparam int CHAINS = 14;
`else
  localparam int CHAINS = 3;
`endif

  // Alternating bits, then a single one in zeros
  localparam int ALTERNATING = 32;
  localparam int PATTERN     = 48;
  localparam int WALKING_ONE = 40;

  logic              clk;
  logic              rst_n;
  logic              ring_clk;
  logic              ring_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length     [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int passed;
  int failed;

`ifdef SCAN_SHIFT_CLUSTER
  snn_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ev_valid       (1'b0),
    .ev_data        ('0),
    .ev_ready       (),
    .sp_valid       (),
    .sp_data        (),
    .sp_ready       (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  snn_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tev_valid      (1'b0),
    .tev_data       ('0),
    .tev_credit     (),
    .tsp_valid      (),
    .tsp_data       (),
    .tsp_credit     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );
`endif

  function automatic logic pattern_bit(int index);
    if (index < ALTERNATING) begin
      return index[0];
    end
    return index == WALKING_ONE;
  endfunction

  initial begin
    clk        = 1'b0;
    ring_clk   = 1'b0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
    cycles     = 0;

    // Chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN-SHIFT FAIL: no length given for chain %0d", chain);
      end
      mismatches[chain] = 0;
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
    end

    // Both clocks at 40 ns in phase. Each cycle drives the next input bit
    // and samples the output in the low phase, ahead of the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN && scan_out[chain] !== pattern_bit(index)) begin
          if (mismatches[chain] < 4) begin
            $display("SCAN-SHIFT chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], pattern_bit(index));
          end
          mismatches[chain]++;
        end
        scan_in[chain] = cycle < PATTERN ? pattern_bit(cycle) : 1'b0;
      end
      #10;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #20;
      clk      = 1'b0;
      ring_clk = 1'b0;
      #10;
    end

    // Verdict
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN-SHIFT chain %0d length %0d: pass", chain, length[chain]);
        passed++;
      end else begin
        $display("SCAN-SHIFT chain %0d length %0d: fail, %0d of %0d bits wrong",
                 chain, length[chain], mismatches[chain], PATTERN);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
