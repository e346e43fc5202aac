// ============================================================================
// snn_event_skid.sv : two-entry event input with registered ready
// ============================================================================

module snn_event_skid
  import snn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ev_valid,
  input  logic [EV_BITS-1:0] ev_data,
  output logic               ev_ready,

  output logic               head_valid,
  output logic [EV_BITS-1:0] head_data,
  input  logic               head_pop,

  input  logic               accept_enable,
  output logic               accept_inc
);

  logic               second_valid;
  logic [EV_BITS-1:0] second_data;
  logic               accept;
  logic               pop;
  logic               load_head;
  logic               load_second;
  logic               full_next;

  assign accept     = ev_valid & ev_ready;
  assign pop        = head_pop & head_valid;
  assign accept_inc = accept;

  // The head refills from the second entry first
  assign load_head   = second_valid ? pop : accept & (~head_valid | pop);
  assign load_second = accept & head_valid & ~pop;
  assign full_next   = (head_valid & second_valid & ~pop) | load_second;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      ev_ready     <= 1'b0;
    end else begin
      head_valid   <= (head_valid & ~pop) | second_valid | accept;
      second_valid <= full_next;
      ev_ready     <= accept_enable & ~full_next;
    end
  end

  // Each entry's word is clocked only when it loads
  logic head_clk;
  logic second_clk;

  snn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  snn_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : ev_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= ev_data;
  end

endmodule
