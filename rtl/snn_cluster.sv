// ============================================================================
// snn_cluster.sv : four neuron tiles with broadcast and spike merge
// ============================================================================

module snn_cluster
  import snn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ev_valid,
  input  logic [EV_BITS-1:0]  ev_data,
  output logic                ev_ready,

  output logic                sp_valid,
  output logic [SP_BITS-1:0]  sp_data,
  input  logic                sp_ready,

  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [13:0]         scan_in,
  output logic [13:0]         scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_side_rst_n;

  snn_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  snn_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Event input and broadcast
  // --------------------------------------------------------------------------
  logic               head_valid;
  logic [EV_BITS-1:0] head_data;
  logic               head_pop;
  logic               event_inc;
  logic               hold_inc;
  logic               tiles_ready;

  logic [N_TILES-1:0]               tev_valid;
  logic [N_TILES-1:0][TEV_BITS-1:0] tev_data;
  logic [N_TILES-1:0]               tev_credit;

  logic [N_TILES-1:0]               wm_valid;
  logic [N_TILES-1:0][15:0]         wm_step;
  logic                             out_held;
  logic [15:0]                      out_step;

  snn_event_skid u_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .accept_enable (tiles_ready),
    .accept_inc (event_inc)
  );

  snn_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .tev_valid  (tev_valid),
    .tev_data   (tev_data),
    .tev_credit (tev_credit),
    .wm_valid   (wm_valid),
    .wm_step    (wm_step),
    .out_held   (out_held),
    .out_step   (out_step),
    .tiles_ready (tiles_ready),
    .hold_inc   (hold_inc)
  );

  // --------------------------------------------------------------------------
  // Spike merge
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0]               tsp_valid;
  logic [N_TILES-1:0][TSP_BITS-1:0] tsp_data;
  logic [N_TILES-1:0]               tsp_credit;
  logic                             spike_inc;

  snn_spike_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tsp_valid  (tsp_valid),
    .tsp_data   (tsp_data),
    .tsp_credit (tsp_credit),
    .wm_valid   (wm_valid),
    .wm_step    (wm_step),
    .out_held   (out_held),
    .out_step   (out_step),
    .sp_valid   (sp_valid),
    .sp_data    (sp_data),
    .sp_ready   (sp_ready),
    .spike_inc  (spike_inc)
  );

  // --------------------------------------------------------------------------
  // Tiles, ring in order top, tile 0 to tile 3
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0]       ring_valid;
  logic [N_TILES-1:0][7:0]  ring_data;

  logic [N_TILES-1:0]               tile_tev_valid;
  logic [N_TILES-1:0][TEV_BITS-1:0] tile_tev_data;
  logic [N_TILES-1:0]               tile_tev_credit;
  logic [N_TILES-1:0]               tile_tsp_valid;
  logic [N_TILES-1:0][TSP_BITS-1:0] tile_tsp_data;
  logic [N_TILES-1:0]               tile_tsp_credit;

  // Tile 2 sits far from the inner corner and gets one more stage each way
  for (genvar t = 0; t < N_TILES; t++) begin : g_link
    snn_link_stage #(
      .STAGES (t == 2 ? 1 : 0)
    ) u_link (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .top_tev_valid   (tev_valid[t]),
      .top_tev_data    (tev_data[t]),
      .top_tev_credit  (tev_credit[t]),
      .top_tsp_valid   (tsp_valid[t]),
      .top_tsp_data    (tsp_data[t]),
      .top_tsp_credit  (tsp_credit[t]),
      .tile_tev_valid  (tile_tev_valid[t]),
      .tile_tev_data   (tile_tev_data[t]),
      .tile_tev_credit (tile_tev_credit[t]),
      .tile_tsp_valid  (tile_tsp_valid[t]),
      .tile_tsp_data   (tile_tsp_data[t]),
      .tile_tsp_credit (tile_tsp_credit[t])
    );
  end

  snn_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0]),
    .tev_valid      (tile_tev_valid[0]),
    .tev_data       (tile_tev_data[0]),
    .tev_credit     (tile_tev_credit[0]),
    .tsp_valid      (tile_tsp_valid[0]),
    .tsp_data       (tile_tsp_data[0]),
    .tsp_credit     (tile_tsp_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  snn_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3]),
    .tev_valid      (tile_tev_valid[1]),
    .tev_data       (tile_tev_data[1]),
    .tev_credit     (tile_tev_credit[1]),
    .tsp_valid      (tile_tsp_valid[1]),
    .tsp_data       (tile_tsp_data[1]),
    .tsp_credit     (tile_tsp_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  snn_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6]),
    .tev_valid      (tile_tev_valid[2]),
    .tev_data       (tile_tev_data[2]),
    .tev_credit     (tile_tev_credit[2]),
    .tsp_valid      (tile_tsp_valid[2]),
    .tsp_data       (tile_tsp_data[2]),
    .tsp_credit     (tile_tsp_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  snn_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9]),
    .tev_valid      (tile_tev_valid[3]),
    .tev_data       (tile_tev_data[3]),
    .tev_credit     (tile_tev_credit[3]),
    .tsp_valid      (tile_tsp_valid[3]),
    .tsp_data       (tile_tsp_data[3]),
    .tsp_credit     (tile_tsp_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Top ring node and counters
  // --------------------------------------------------------------------------
  logic                      cmd_valid;
  logic                      cmd_write;
  logic [RING_ADDR_BITS-1:0] cmd_addr;
  logic [RING_DATA_BITS-1:0] cmd_wdata;
  logic                      cmd_done;
  logic                      cmd_error;
  logic [RING_DATA_BITS-1:0] cmd_rdata;

  snn_ring_node #(
    .INPUT_DELAY    (1'b1)
  ) u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata)
  );

  snn_cluster_access u_access (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .cmd_done   (cmd_done),
    .cmd_error  (cmd_error),
    .cmd_rdata  (cmd_rdata),
    .event_inc  (event_inc),
    .spike_inc  (spike_inc),
    .hold_inc   (hold_inc)
  );

  // Chains are stitched after placement
  assign scan_out[13:12] = '0;

endmodule
