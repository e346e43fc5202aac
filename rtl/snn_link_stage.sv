// ============================================================================
// snn_link_stage.sv : optional register stage on a tile link
// ============================================================================

module snn_link_stage
  import snn_pkg::*;
#(
  parameter int STAGES = 0
) (
  // Clock and reset serve only the registered link
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                top_tev_valid,
  input  logic [TEV_BITS-1:0] top_tev_data,
  output logic                top_tev_credit,
  output logic                top_tsp_valid,
  output logic [TSP_BITS-1:0] top_tsp_data,
  input  logic                top_tsp_credit,

  output logic                tile_tev_valid,
  output logic [TEV_BITS-1:0] tile_tev_data,
  input  logic                tile_tev_credit,
  input  logic                tile_tsp_valid,
  input  logic [TSP_BITS-1:0] tile_tsp_data,
  output logic                tile_tsp_credit
);

  if (STAGES == 0) begin : g_wire

    assign tile_tev_valid  = top_tev_valid;
    assign tile_tev_data   = top_tev_data;
    assign top_tev_credit  = tile_tev_credit;
    assign top_tsp_valid   = tile_tsp_valid;
    assign top_tsp_data    = tile_tsp_data;
    assign tile_tsp_credit = top_tsp_credit;

  end else if (STAGES == 1) begin : g_register

    // Valid and credit pulses
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_tev_valid  <= 1'b0;
        top_tev_credit  <= 1'b0;
        top_tsp_valid   <= 1'b0;
        tile_tsp_credit <= 1'b0;
      end else begin
        tile_tev_valid  <= top_tev_valid;
        top_tev_credit  <= tile_tev_credit;
        top_tsp_valid   <= tile_tsp_valid;
        tile_tsp_credit <= top_tsp_credit;
      end
    end

    // Words, each clocked only with its valid
    logic tev_clk;
    logic tsp_clk;

    snn_clock_gate u_tev_gate (
      .clk         (clk),
      .enable      (top_tev_valid),
      .test_enable (scan_en),
      .gclk        (tev_clk)
    );

    snn_clock_gate u_tsp_gate (
      .clk         (clk),
      .enable      (tile_tsp_valid),
      .test_enable (scan_en),
      .gclk        (tsp_clk)
    );

    always_ff @(posedge tev_clk) begin
      tile_tev_data <= top_tev_data;
    end

    always_ff @(posedge tsp_clk) begin
      top_tsp_data <= tile_tsp_data;
    end

  end else begin : g_illegal

    $error("snn_link_stage: STAGES must be 0 or 1");

  end

endmodule
