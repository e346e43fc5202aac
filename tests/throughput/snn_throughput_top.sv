// ============================================================================
// snn_throughput_top.sv : testbench wrapper with throughput probes
// ============================================================================

module snn_throughput_top;

  timeunit 1ns;
  timeprecision 1ps;

  snn_tb tb ();

  // --------------------------------------------------------------------------
  // Measurement window
  // --------------------------------------------------------------------------
  // The bench counts from the second rising edge after the falling edge
  // that saw the first event handshake. The window closes for good when
  // the bench first slows clk for its quiet reads after the figure, because
  // the workload run goes on with read-and-clear traffic that the figure
  // does not count.
  logic accepted = 1'b0;
  logic window   = 1'b0;
  logic closed   = 1'b0;

  always @(negedge tb.bus.clk) begin
    if (tb.rst_n && tb.ev_valid && tb.bus.ev_ready)
      accepted <= 1'b1;
  end

  always @(posedge tb.bus.clk) begin
    if (window && tb.bus.clock_scale != 1.0) begin
      window <= 1'b0;
      closed <= 1'b1;
    end else if (accepted && !closed) begin
      window <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Top broadcast
  // --------------------------------------------------------------------------
  longint top_cycles = 0;
  longint top_pops   = 0;
  longint top_blocked[4] = '{default: 0};

  always @(posedge tb.bus.clk) begin
    if (window) begin
      top_cycles++;
      top_pops += longint'(tb.dut.u_broadcast.head_pop);
      for (int t = 0; t < 4; t++)
        if (tb.dut.u_broadcast.head_valid && !tb.dut.u_broadcast.has_credit[t])
          top_blocked[t]++;
    end
  end

  final begin
    $display("TOP cycles %0d pops %0d blocked %0d %0d %0d %0d", top_cycles, top_pops,
             top_blocked[0], top_blocked[1], top_blocked[2], top_blocked[3]);
  end

  // --------------------------------------------------------------------------
  // Tile probes
  // --------------------------------------------------------------------------
  snn_throughput_probe #(
    .TILE       (0),
    .LINK_DELAY (3)
  ) u_probe0 (
    .clk              (tb.bus.clk),
    .window           (window),
    .word_valid       (tb.dut.u_tile0.u_decode.word_valid),
    .word_ready       (tb.dut.u_tile0.u_decode.word_ready),
    .lanes_free       (tb.dut.u_tile0.u_decode.lanes_free),
    .fetch_read       (tb.dut.u_tile0.u_fetch.read_now),
    .fetch_room       (tb.dut.u_tile0.u_fetch.room),
    .fetch_row_active (tb.dut.u_tile0.u_fetch.row_active),
    .fetch_pop        (tb.dut.u_tile0.u_fetch.pop),
    .queue_head_valid (tb.dut.u_tile0.u_fetch.head_valid),
    .step_state       (tb.dut.u_tile0.u_step.state),
    .step_run_busy    (tb.dut.u_tile0.u_step.run_busy),
    .link_valid       (tb.dut.u_tile0.tev_valid),
    .link_credit      (tb.dut.u_tile0.tev_credit),
    .lane_result      ({tb.dut.u_tile0.u_lane1.result_valid, tb.dut.u_tile0.u_lane0.result_valid}),
    .update_grant     (tb.dut.u_tile0.upd_gnt),
    .update_force     (tb.dut.u_tile0.upd_force),
    .top_head_valid   (tb.dut.u_broadcast.head_valid),
    .top_has_credit   (tb.dut.u_broadcast.has_credit),
    .top_pop          (tb.dut.u_broadcast.head_pop)
  );

  snn_throughput_probe #(
    .TILE       (1),
    .LINK_DELAY (3)
  ) u_probe1 (
    .clk              (tb.bus.clk),
    .window           (window),
    .word_valid       (tb.dut.u_tile1.u_decode.word_valid),
    .word_ready       (tb.dut.u_tile1.u_decode.word_ready),
    .lanes_free       (tb.dut.u_tile1.u_decode.lanes_free),
    .fetch_read       (tb.dut.u_tile1.u_fetch.read_now),
    .fetch_room       (tb.dut.u_tile1.u_fetch.room),
    .fetch_row_active (tb.dut.u_tile1.u_fetch.row_active),
    .fetch_pop        (tb.dut.u_tile1.u_fetch.pop),
    .queue_head_valid (tb.dut.u_tile1.u_fetch.head_valid),
    .step_state       (tb.dut.u_tile1.u_step.state),
    .step_run_busy    (tb.dut.u_tile1.u_step.run_busy),
    .link_valid       (tb.dut.u_tile1.tev_valid),
    .link_credit      (tb.dut.u_tile1.tev_credit),
    .lane_result      ({tb.dut.u_tile1.u_lane1.result_valid, tb.dut.u_tile1.u_lane0.result_valid}),
    .update_grant     (tb.dut.u_tile1.upd_gnt),
    .update_force     (tb.dut.u_tile1.upd_force),
    .top_head_valid   (tb.dut.u_broadcast.head_valid),
    .top_has_credit   (tb.dut.u_broadcast.has_credit),
    .top_pop          (tb.dut.u_broadcast.head_pop)
  );

  snn_throughput_probe #(
    .TILE       (2),
    .LINK_DELAY (4)
  ) u_probe2 (
    .clk              (tb.bus.clk),
    .window           (window),
    .word_valid       (tb.dut.u_tile2.u_decode.word_valid),
    .word_ready       (tb.dut.u_tile2.u_decode.word_ready),
    .lanes_free       (tb.dut.u_tile2.u_decode.lanes_free),
    .fetch_read       (tb.dut.u_tile2.u_fetch.read_now),
    .fetch_room       (tb.dut.u_tile2.u_fetch.room),
    .fetch_row_active (tb.dut.u_tile2.u_fetch.row_active),
    .fetch_pop        (tb.dut.u_tile2.u_fetch.pop),
    .queue_head_valid (tb.dut.u_tile2.u_fetch.head_valid),
    .step_state       (tb.dut.u_tile2.u_step.state),
    .step_run_busy    (tb.dut.u_tile2.u_step.run_busy),
    .link_valid       (tb.dut.u_tile2.tev_valid),
    .link_credit      (tb.dut.u_tile2.tev_credit),
    .lane_result      ({tb.dut.u_tile2.u_lane1.result_valid, tb.dut.u_tile2.u_lane0.result_valid}),
    .update_grant     (tb.dut.u_tile2.upd_gnt),
    .update_force     (tb.dut.u_tile2.upd_force),
    .top_head_valid   (tb.dut.u_broadcast.head_valid),
    .top_has_credit   (tb.dut.u_broadcast.has_credit),
    .top_pop          (tb.dut.u_broadcast.head_pop)
  );

  snn_throughput_probe #(
    .TILE       (3),
    .LINK_DELAY (3)
  ) u_probe3 (
    .clk              (tb.bus.clk),
    .window           (window),
    .word_valid       (tb.dut.u_tile3.u_decode.word_valid),
    .word_ready       (tb.dut.u_tile3.u_decode.word_ready),
    .lanes_free       (tb.dut.u_tile3.u_decode.lanes_free),
    .fetch_read       (tb.dut.u_tile3.u_fetch.read_now),
    .fetch_room       (tb.dut.u_tile3.u_fetch.room),
    .fetch_row_active (tb.dut.u_tile3.u_fetch.row_active),
    .fetch_pop        (tb.dut.u_tile3.u_fetch.pop),
    .queue_head_valid (tb.dut.u_tile3.u_fetch.head_valid),
    .step_state       (tb.dut.u_tile3.u_step.state),
    .step_run_busy    (tb.dut.u_tile3.u_step.run_busy),
    .link_valid       (tb.dut.u_tile3.tev_valid),
    .link_credit      (tb.dut.u_tile3.tev_credit),
    .lane_result      ({tb.dut.u_tile3.u_lane1.result_valid, tb.dut.u_tile3.u_lane0.result_valid}),
    .update_grant     (tb.dut.u_tile3.upd_gnt),
    .update_force     (tb.dut.u_tile3.upd_force),
    .top_head_valid   (tb.dut.u_broadcast.head_valid),
    .top_has_credit   (tb.dut.u_broadcast.has_credit),
    .top_pop          (tb.dut.u_broadcast.head_pop)
  );

endmodule
