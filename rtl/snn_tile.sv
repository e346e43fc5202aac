// ============================================================================
// snn_tile.sv : neuron tile, one hardened partition
// ============================================================================

module snn_tile
  import snn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [2:0]          scan_in,
  output logic [2:0]          scan_out,

  input  logic                tev_valid,
  input  logic [TEV_BITS-1:0] tev_data,
  output logic                tev_credit,

  output logic                tsp_valid,
  output logic [TSP_BITS-1:0] tsp_data,
  input  logic                tsp_credit,

  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data
);

  localparam int HALF = N_NEURONS / 2;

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

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Event queue and row fetch
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [15:0] head_step;
  logic [4:0]  head_len;
  logic [8:0]  head_addr;
  logic        head_pop;

  logic        stream_ok;
  logic [15:0] stream_step;
  logic [1:0]  fetch_inflight;
  logic [1:0]  decode_inflight;
  logic [1:0]  lane0_inflight;
  logic [1:0]  lane1_inflight;
  logic [1:0]  acc_inflight;

  logic        fetch_syn_en;
  logic [8:0]  fetch_syn_addr;
  logic [63:0] syn_rdata;
  logic [63:0] syn_rdata_q;

  logic        word_valid;
  logic [63:0] word_data;
  logic [2:0]  word_step;
  logic        word_ready;

  snn_event_queue u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tev_valid  (tev_valid),
    .tev_data   (tev_data),
    .tev_credit (tev_credit),
    .head_valid (head_valid),
    .head_step  (head_step),
    .head_len   (head_len),
    .head_addr  (head_addr),
    .pop        (head_pop)
  );

  snn_row_fetch u_fetch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_step   (head_step),
    .head_len    (head_len),
    .head_addr   (head_addr),
    .pop         (head_pop),
    .stream_ok   (stream_ok),
    .stream_step (stream_step),
    .syn_en      (fetch_syn_en),
    .syn_addr    (fetch_syn_addr),
    .syn_rdata_q (syn_rdata_q),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_step   (word_step),
    .word_ready  (word_ready),
    .inflight    (fetch_inflight)
  );

  // --------------------------------------------------------------------------
  // Decode and accumulate lanes
  // --------------------------------------------------------------------------
  logic [1:0]             issue_valid;
  logic [1:0][8:0]        issue_addr;
  logic [1:0][WEIGHT_BITS-1:0] issue_weight;
  logic [1:0]             issue_tag;
  logic [1:0]             issue_ready;
  logic [1:0]             drop_inc;

  logic [1:0]             upd_req;
  logic [1:0]             upd_force;
  logic [1:0][8:0]        upd_addr;
  logic [1:0]             upd_gnt;
  logic [1:0][ACC_BITS-1:0] upd_data;
  logic [1:0]             upd_data_valid;
  logic [2:0]             flag_slot;
  logic [HALF-1:0]        flags0;
  logic [HALF-1:0]        flags1;
  logic [1:0]             syn_inc;
  logic [1:0]             rb_sat_inc;

  logic [1:0]             rb_we;
  logic [1:0][8:0]        rb_waddr;
  logic [1:0][31:0]       rb_wdata;
  logic [1:0]             rb_re;
  logic [1:0][8:0]        rb_raddr;
  logic [1:0][31:0]       rb_rdata;

  snn_syn_decode u_decode (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_step    (word_step),
    .word_ready   (word_ready),
    .issue_valid  (issue_valid),
    .issue_addr   (issue_addr),
    .issue_weight (issue_weight),
    .issue_tag    (issue_tag),
    .issue_ready  (issue_ready),
    .drop_inc     (drop_inc),
    .inflight     (decode_inflight)
  );

  snn_acc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid[0]),
    .issue_addr     (issue_addr[0]),
    .issue_weight   (issue_weight[0]),
    .issue_tag      (issue_tag[0]),
    .issue_ready    (issue_ready[0]),
    .upd_req        (upd_req[0]),
    .upd_force      (upd_force[0]),
    .upd_addr       (upd_addr[0]),
    .upd_gnt        (upd_gnt[0]),
    .upd_data       (upd_data[0]),
    .upd_data_valid (upd_data_valid[0]),
    .flag_slot      (flag_slot),
    .flags          (flags0),
    .rb_we          (rb_we[0]),
    .rb_waddr       (rb_waddr[0]),
    .rb_wdata       (rb_wdata[0]),
    .rb_re          (rb_re[0]),
    .rb_raddr       (rb_raddr[0]),
    .rb_rdata       (rb_rdata[0]),
    .inflight       (lane0_inflight),
    .syn_inc        (syn_inc[0]),
    .sat_inc        (rb_sat_inc[0])
  );

  snn_acc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid[1]),
    .issue_addr     (issue_addr[1]),
    .issue_weight   (issue_weight[1]),
    .issue_tag      (issue_tag[1]),
    .issue_ready    (issue_ready[1]),
    .upd_req        (upd_req[1]),
    .upd_force      (upd_force[1]),
    .upd_addr       (upd_addr[1]),
    .upd_gnt        (upd_gnt[1]),
    .upd_data       (upd_data[1]),
    .upd_data_valid (upd_data_valid[1]),
    .flag_slot      (flag_slot),
    .flags          (flags1),
    .rb_we          (rb_we[1]),
    .rb_waddr       (rb_waddr[1]),
    .rb_wdata       (rb_wdata[1]),
    .rb_re          (rb_re[1]),
    .rb_raddr       (rb_raddr[1]),
    .rb_rdata       (rb_rdata[1]),
    .inflight       (lane1_inflight),
    .syn_inc        (syn_inc[1]),
    .sat_inc        (rb_sat_inc[1])
  );

  assign acc_inflight = fetch_inflight | decode_inflight | lane0_inflight | lane1_inflight;

  snn_rb_mem u_rb0 (
    .clk   (clk),
    .we    (rb_we[0]),
    .waddr (rb_waddr[0]),
    .wdata (rb_wdata[0]),
    .re    (rb_re[0]),
    .raddr (rb_raddr[0]),
    .rdata (rb_rdata[0])
  );

  snn_rb_mem u_rb1 (
    .clk   (clk),
    .we    (rb_we[1]),
    .waddr (rb_waddr[1]),
    .wdata (rb_wdata[1]),
    .re    (rb_re[1]),
    .raddr (rb_raddr[1]),
    .rdata (rb_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Step control, neuron update and spike output
  // --------------------------------------------------------------------------
  logic        upd_start;
  logic [15:0] upd_step;
  logic [1:0]  upd_kind;
  logic        upd_done;

  logic        marker_valid;
  logic [15:0] marker_step;
  logic        marker_ready;

  logic        spike_valid;
  logic [15:0] spike_step;
  logic [NEURON_BITS-1:0] spike_neuron;
  logic        spike_ready;

  logic        upd_ns_we;
  logic [7:0]  upd_ns_waddr;
  logic [31:0] upd_ns_wdata;
  logic        upd_ns_re;
  logic [7:0]  upd_ns_raddr;
  logic [31:0] ns_rdata;
  logic [31:0] ns_rdata_q;
  logic        upd_pt_en;
  logic [7:0]  upd_pt_addr;
  logic [47:0] pt_rdata;
  logic [47:0] pt_rdata_q;
  logic        ns_quiet;
  logic        ring_ns_pending;

  logic [STATE_BITS-1:0] threshold;
  logic [STATE_BITS-1:0] v_reset;
  logic        ns_sat_inc;
  logic        spike_inc;

  snn_step_ctrl u_step (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_step    (head_step),
    .stream_ok    (stream_ok),
    .stream_step  (stream_step),
    .acc_inflight (acc_inflight),
    .upd_start    (upd_start),
    .upd_step     (upd_step),
    .upd_kind     (upd_kind),
    .upd_done     (upd_done),
    .marker_valid (marker_valid),
    .marker_step  (marker_step),
    .marker_ready (marker_ready)
  );

  snn_neuron_update u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (upd_start),
    .step            (upd_step),
    .kind            (upd_kind),
    .done            (upd_done),
    .rb_req          (upd_req),
    .rb_force        (upd_force),
    .rb_addr         (upd_addr),
    .rb_gnt          (upd_gnt),
    .rb_data         (upd_data),
    .rb_data_valid   (upd_data_valid),
    .flag_slot       (flag_slot),
    .flags0          (flags0),
    .flags1          (flags1),
    .ns_we           (upd_ns_we),
    .ns_waddr        (upd_ns_waddr),
    .ns_wdata        (upd_ns_wdata),
    .ns_re           (upd_ns_re),
    .ns_raddr        (upd_ns_raddr),
    .ns_rdata_q      (ns_rdata_q),
    .pt_en           (upd_pt_en),
    .pt_addr         (upd_pt_addr),
    .pt_rdata_q      (pt_rdata_q),
    .ring_ns_pending (ring_ns_pending),
    .ns_quiet        (ns_quiet),
    .threshold       (threshold),
    .v_reset         (v_reset),
    .spike_valid     (spike_valid),
    .spike_step      (spike_step),
    .spike_neuron    (spike_neuron),
    .spike_ready     (spike_ready),
    .sat_inc         (ns_sat_inc)
  );

  snn_spike_out u_spike_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .spike_valid  (spike_valid),
    .spike_step   (spike_step),
    .spike_neuron (spike_neuron),
    .spike_ready  (spike_ready),
    .marker_valid (marker_valid),
    .marker_step  (marker_step),
    .marker_ready (marker_ready),
    .tsp_valid    (tsp_valid),
    .tsp_data     (tsp_data),
    .tsp_credit   (tsp_credit),
    .spike_inc    (spike_inc)
  );

  // --------------------------------------------------------------------------
  // Ring node and register access
  // --------------------------------------------------------------------------
  logic                      cmd_valid;
  logic                      cmd_write;
  logic [RING_ADDR_BITS-1:0] cmd_addr;
  logic [RING_DATA_BITS-1:0] cmd_wdata;
  logic                      cmd_done;
  logic                      cmd_error;
  logic [RING_DATA_BITS-1:0] cmd_rdata;

  logic        ring_syn_req;
  logic        ring_syn_we;
  logic [8:0]  ring_syn_addr;
  logic [63:0] ring_syn_wdata;
  logic        ring_syn_gnt;
  logic        ring_pt_req;
  logic        ring_pt_we;
  logic [7:0]  ring_pt_addr;
  logic [47:0] ring_pt_wdata;
  logic        ring_pt_gnt;
  logic        ring_ns_we;
  logic [7:0]  ring_ns_addr;
  logic [31:0] ring_ns_wdata;
  logic        ring_ns_gnt;

  snn_ring_node u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata)
  );

  snn_tile_access u_access (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_error   (cmd_error),
    .cmd_rdata   (cmd_rdata),
    .syn_req     (ring_syn_req),
    .syn_we      (ring_syn_we),
    .syn_addr    (ring_syn_addr),
    .syn_wdata   (ring_syn_wdata),
    .syn_gnt     (ring_syn_gnt),
    .syn_rdata_q (syn_rdata_q),
    .pt_req      (ring_pt_req),
    .pt_we       (ring_pt_we),
    .pt_addr     (ring_pt_addr),
    .pt_wdata    (ring_pt_wdata),
    .pt_gnt      (ring_pt_gnt),
    .pt_rdata_q  (pt_rdata_q),
    .ns_req      (ring_ns_pending),
    .ns_we       (ring_ns_we),
    .ns_addr     (ring_ns_addr),
    .ns_wdata    (ring_ns_wdata),
    .ns_gnt      (ring_ns_gnt),
    .ns_rdata_q  (ns_rdata_q),
    .threshold   (threshold),
    .v_reset     (v_reset),
    .event_inc   (head_pop),
    .syn_inc     (syn_inc),
    .drop_inc    (drop_inc),
    .rb_sat_inc  (rb_sat_inc),
    .ns_sat_inc  (ns_sat_inc),
    .spike_inc   (spike_inc)
  );

  // --------------------------------------------------------------------------
  // Shared memory ports, functional side first
  // --------------------------------------------------------------------------
  logic        syn_en;
  logic        syn_we;
  logic [8:0]  syn_addr;
  logic        syn_read_d;
  logic        pt_en;
  logic        pt_we;
  logic [7:0]  pt_addr;
  logic        pt_read_d;
  logic        ns_we;
  logic [7:0]  ns_waddr;
  logic [31:0] ns_wdata;
  logic        ns_re;
  logic [7:0]  ns_raddr;
  logic        ns_read_d;

  assign ring_syn_gnt = ring_syn_req & ~fetch_syn_en;
  assign syn_en       = fetch_syn_en | ring_syn_gnt;
  assign syn_we       = ring_syn_gnt & ring_syn_we;
  assign syn_addr     = fetch_syn_en ? fetch_syn_addr : ring_syn_addr;

  assign ring_pt_gnt  = ring_pt_req & ~upd_pt_en;
  assign pt_en        = upd_pt_en | ring_pt_gnt;
  assign pt_we        = ring_pt_gnt & ring_pt_we;
  assign pt_addr      = upd_pt_en ? upd_pt_addr : ring_pt_addr;

  // The update leaves NS alone while quiet
  assign ring_ns_gnt  = ring_ns_pending & ns_quiet;
  assign ns_we        = upd_ns_we | (ring_ns_gnt & ring_ns_we);
  assign ns_waddr     = upd_ns_we ? upd_ns_waddr : ring_ns_addr;
  assign ns_wdata     = upd_ns_we ? upd_ns_wdata : ring_ns_wdata;
  assign ns_re        = upd_ns_re | (ring_ns_gnt & ~ring_ns_we);
  assign ns_raddr     = upd_ns_re ? upd_ns_raddr : ring_ns_addr;

  snn_syn_mem u_syn (
    .clk   (clk),
    .en    (syn_en),
    .we    (syn_we),
    .addr  (syn_addr),
    .wdata (ring_syn_wdata),
    .rdata (syn_rdata)
  );

  snn_pt_mem u_pt (
    .clk   (clk),
    .en    (pt_en),
    .we    (pt_we),
    .addr  (pt_addr),
    .wdata (ring_pt_wdata),
    .rdata (pt_rdata)
  );

  snn_ns_mem u_ns (
    .clk   (clk),
    .we    (ns_we),
    .waddr (ns_waddr),
    .wdata (ns_wdata),
    .re    (ns_re),
    .raddr (ns_raddr),
    .rdata (ns_rdata)
  );

  // Registers at the macro pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      syn_read_d <= 1'b0;
      pt_read_d  <= 1'b0;
      ns_read_d  <= 1'b0;
    end else begin
      syn_read_d <= syn_en & ~syn_we;
      pt_read_d  <= pt_en & ~pt_we;
      ns_read_d  <= ns_re;
    end
  end

  // Read registers behind clock gates, in place of hold multiplexers
  logic syn_read_clk;
  logic pt_read_clk;
  logic ns_read_clk;

  snn_clock_gate u_syn_read_gate (
    .clk         (clk),
    .enable      (syn_read_d),
    .test_enable (scan_en),
    .gclk        (syn_read_clk)
  );

  snn_clock_gate u_pt_read_gate (
    .clk         (clk),
    .enable      (pt_read_d),
    .test_enable (scan_en),
    .gclk        (pt_read_clk)
  );

  snn_clock_gate u_ns_read_gate (
    .clk         (clk),
    .enable      (ns_read_d),
    .test_enable (scan_en),
    .gclk        (ns_read_clk)
  );

  always_ff @(posedge syn_read_clk) begin
    syn_rdata_q <= syn_rdata;
  end

  always_ff @(posedge pt_read_clk) begin
    pt_rdata_q <= pt_rdata;
  end

  always_ff @(posedge ns_read_clk) begin
    ns_rdata_q <= ns_rdata;
  end

endmodule
