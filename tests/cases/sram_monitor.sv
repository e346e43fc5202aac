// ============================================================================
// sram_monitor.sv : tile 0 SRAM accesses in the power window
// ============================================================================

// Each port is sampled at its own clock pin, before the edge's updates, as
// the macro takes its enables
`define SRAM_PORT(INDEX, WRAPPER, SIDE) \
  always @(posedge tb.dut.u_tile0.WRAPPER.u_macro.SIDE``_CLK) \
    tally(INDEX, tb.dut.u_tile0.WRAPPER.u_macro.SIDE``_MEN, \
          tb.dut.u_tile0.WRAPPER.u_macro.SIDE``_WEN, \
          tb.dut.u_tile0.WRAPPER.u_macro.SIDE``_REN);

module sram_monitor;

  timeunit 1ps;
  timeprecision 1ps;

  snn_tb tb ();

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  longint from_ps;
  longint to_ps;

  initial begin
    if (!$value$plusargs("window_from_ps=%d", from_ps) || !$value$plusargs("window_to_ps=%d", to_ps)) begin
      $display("SRAM-COUNT FAIL: +window_from_ps and +window_to_ps must both be given");
      $fatal(1);
    end
  end

  function automatic bit in_window();
    return $time >= from_ps && $time < to_ps;
  endfunction

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  localparam int PORTS = 8;

  string  port_name [PORTS] = '{"SYN.A", "RB0.A", "RB0.B", "RB1.A", "RB1.B", "NS.A", "NS.B", "PT.A"};
  longint port_edges [PORTS];
  longint port_reads [PORTS];
  longint port_writes [PORTS];
  longint port_other [PORTS];
  longint clk_edges;

  initial begin
    clk_edges = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_edges[port]  = 0;
      port_reads[port]  = 0;
      port_writes[port] = 0;
      port_other[port]  = 0;
    end
  end

  // An unknown pin counts as neither a read nor a write
  task automatic tally(int port, logic men, logic wen, logic ren);
    if (!in_window())
      return;
    port_edges[port]++;
    if ({men, wen, ren} === 3'b101)
      port_reads[port]++;
    else if ({men, wen, ren} === 3'b110)
      port_writes[port]++;
    else if ({men, wen, ren} !== 3'b000)
      port_other[port]++;
  endtask

  always @(posedge tb.dut.u_tile0.clk)
    if (in_window())
      clk_edges++;

  `SRAM_PORT(0, u_syn, A)
  `SRAM_PORT(1, u_rb0, A)
  `SRAM_PORT(2, u_rb0, B)
  `SRAM_PORT(3, u_rb1, A)
  `SRAM_PORT(4, u_rb1, B)
  `SRAM_PORT(5, u_ns, A)
  `SRAM_PORT(6, u_ns, B)
  `SRAM_PORT(7, u_pt, A)

  // --------------------------------------------------------------------------
  // Count line
  // --------------------------------------------------------------------------
  // Written only when the run reached the window's end
  final begin
    string line;

    if ($time < to_ps) begin
      $display("SRAM-COUNT FAIL: the run ended at %0d ps, before the window's end at %0d ps", $time, to_ps);
    end else begin
      line = $sformatf("SRAM-COUNT from_ps=%0d to_ps=%0d clk_edges=%0d", from_ps, to_ps, clk_edges);
      for (int port = 0; port < PORTS; port++)
        line = {line, $sformatf(" %s.edges=%0d %s.read=%0d %s.write=%0d %s.other=%0d",
                                port_name[port], port_edges[port], port_name[port], port_reads[port],
                                port_name[port], port_writes[port], port_name[port], port_other[port])};
      $display("%s", line);
    end
  end

endmodule

`undef SRAM_PORT
