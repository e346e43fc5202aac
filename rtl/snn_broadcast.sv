// ============================================================================
// snn_broadcast.sv : event broadcast under tile credits and step window
// ============================================================================

module snn_broadcast
  import snn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               head_valid,
  input  logic [EV_BITS-1:0]                 head_data,
  output logic                               head_pop,

  output logic [N_TILES-1:0]                 tev_valid,
  output logic [N_TILES-1:0][TEV_BITS-1:0]   tev_data,
  input  logic [N_TILES-1:0]                 tev_credit,

  input  logic [N_TILES-1:0]                 wm_valid,
  input  logic [N_TILES-1:0][STEP_BITS-1:0]  wm_step,
  input  logic                               out_held,
  input  logic [STEP_BITS-1:0]               out_step,

  output logic                               tiles_ready,
  output logic                               hold_inc
);

  localparam int CREDIT_BITS = $clog2(EV_QUEUE_DEPTH + 1);

  logic [STEP_BITS-1:0] head_step;

  assign head_step = head_data[EV_BITS-1 -: STEP_BITS];

  // --------------------------------------------------------------------------
  // Tile credits
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0][CREDIT_BITS-1:0] credit;
  logic [N_TILES-1:0]                  has_credit;
  logic [N_TILES-1:0]                  all_granted;

  for (genvar t = 0; t < N_TILES; t++) begin : g_credit
    assign has_credit[t]  = credit[t] != '0;
    assign all_granted[t] = credit[t] == CREDIT_BITS'(EV_QUEUE_DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[t] <= '0;
      end else begin
        credit[t] <= credit[t] + CREDIT_BITS'(tev_credit[t]) - CREDIT_BITS'(head_pop);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_ready <= 1'b0;
    end else if (&all_granted) begin
      tiles_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Step window
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0]   watermark_near;
  logic [STEP_BITS-1:0] held_distance;
  logic                 held_near;
  logic                 window_now;
  logic                 window_q;
  logic                 head_settled;
  logic                 first_event;
  logic                 in_window;

  for (genvar t = 0; t < N_TILES; t++) begin : g_window
    logic [STEP_BITS-1:0] distance;

    assign distance          = head_step - wm_step[t];
    assign watermark_near[t] = wm_valid[t] & (distance < STEP_BITS'(STEP_WINDOW));
  end

  assign held_distance = head_step - out_step;
  assign held_near     = ~out_held | (held_distance < STEP_BITS'(STEP_WINDOW));
  assign window_now    = (&watermark_near) & held_near;

  // The window is judged on last cycle's head, watermarks and held spike.
  // Watermarks and the held step only advance towards the head, so the
  // older view can hold an event one cycle longer but never sends it early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q     <= 1'b0;
      head_settled <= 1'b0;
      first_event  <= 1'b1;
    end else begin
      window_q     <= window_now;
      head_settled <= head_valid & ~head_pop;
      if (head_pop) begin
        first_event <= 1'b0;
      end
    end
  end

  assign in_window = first_event | (window_q & head_settled);
  assign head_pop  = head_valid & (&has_credit) & in_window;
  assign hold_inc  = head_valid & (&has_credit) & ~first_event & head_settled & ~window_q;

  // --------------------------------------------------------------------------
  // Tile words
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tev_valid <= '0;
    end else begin
      tev_valid <= {N_TILES{head_pop}};
    end
  end

  // A gate for each tile's word, so that each tree below a gate stays near
  // its link
  for (genvar t = 0; t < N_TILES; t++) begin : g_word
    logic word_clk;

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_pop),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    logic [TEV_BITS-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= {head_step, head_data[ROW_BITS*t +: ROW_BITS]};
    end

    assign tev_data[t] = word;
  end

endmodule
