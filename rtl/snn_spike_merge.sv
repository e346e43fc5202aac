// ============================================================================
// snn_spike_merge.sv : step-ordered merge of the four tiles' spikes
// ============================================================================

module snn_spike_merge
  import snn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [N_TILES-1:0]                 tsp_valid,
  input  logic [N_TILES-1:0][TSP_BITS-1:0]   tsp_data,
  output logic [N_TILES-1:0]                 tsp_credit,

  output logic [N_TILES-1:0]                 wm_valid,
  output logic [N_TILES-1:0][STEP_BITS-1:0]  wm_step,
  output logic                               out_held,
  output logic [STEP_BITS-1:0]               out_step,

  output logic                               sp_valid,
  output logic [SP_BITS-1:0]                 sp_data,
  input  logic                               sp_ready,
  output logic                               spike_inc
);

  localparam int TILE_BITS  = $clog2(N_TILES);
  localparam int OWED_BITS  = $clog2(SP_FIFO_DEPTH + 1);
  localparam int START_WAIT = 4;
  localparam int START_BITS = $clog2(START_WAIT + 1);

  // Steps in flight are within STEP_WINDOW, so the sign of a difference
  // orders them
  function automatic logic not_before(input logic [STEP_BITS-1:0] a,
                                      input logic [STEP_BITS-1:0] b);
    logic [STEP_BITS-1:0] difference;
    difference = a - b;
    return ~difference[STEP_BITS-1];
  endfunction

  // --------------------------------------------------------------------------
  // Tile FIFOs
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0]                  head_valid;
  logic [N_TILES-1:0][TSP_BITS-1:0]    head_data;
  logic [N_TILES-1:0]                  head_pop;
  logic [N_TILES-1:0]                  empty;
  logic [N_TILES-1:0]                  entry_freed;

  logic [N_TILES-1:0]                  head_marker;
  logic [N_TILES-1:0][STEP_BITS-1:0]   head_step;
  logic [N_TILES-1:0][NEURON_BITS-1:0] head_neuron;

  for (genvar t = 0; t < N_TILES; t++) begin : g_fifo
    snn_merge_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (tsp_valid[t]),
      .push_data   (tsp_data[t]),
      .head_valid  (head_valid[t]),
      .head_data   (head_data[t]),
      .head_pop    (head_pop[t]),
      .empty       (empty[t]),
      .entry_freed (entry_freed[t])
    );

    assign head_marker[t] = head_data[t][TSP_BITS-1];
    assign head_step[t]   = head_data[t][NEURON_BITS +: STEP_BITS];
    assign head_neuron[t] = head_data[t][NEURON_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Credits to the tiles
  // --------------------------------------------------------------------------
  logic [START_BITS-1:0] start_count;
  logic                  start_grant;

  // Full grant after the wait

  assign start_grant = start_count == START_BITS'(START_WAIT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (start_count != START_BITS'(START_WAIT)) begin
      start_count <= start_count + 1'b1;
    end
  end

  // Credits owed, sent one a cycle
  for (genvar t = 0; t < N_TILES; t++) begin : g_credit
    logic [OWED_BITS-1:0] owed;
    logic                 freed;
    logic                 send;

    assign send = owed != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freed         <= 1'b0;
        owed          <= '0;
        tsp_credit[t] <= 1'b0;
      end else begin
        freed         <= entry_freed[t];
        owed          <= owed + OWED_BITS'(freed) - OWED_BITS'(send)
                       + (start_grant ? OWED_BITS'(SP_FIFO_DEPTH) : '0);
        tsp_credit[t] <= send;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Watermarks
  // --------------------------------------------------------------------------
  logic [N_TILES-1:0] marker_pop;

  assign marker_pop = head_valid & head_marker;

  for (genvar t = 0; t < N_TILES; t++) begin : g_watermark
    logic marker_clk;

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (marker_pop[t]),
      .test_enable (scan_en),
      .gclk        (marker_clk)
    );

    logic                 seen;
    logic [STEP_BITS-1:0] step;

    always_ff @(posedge marker_clk or negedge rst_n) begin
      if (!rst_n) begin
        seen <= 1'b0;
        step <= '0;
      end else begin
        seen <= 1'b1;
        step <= head_step[t];
      end
    end

    assign wm_valid[t] = seen;
    assign wm_step[t]  = step;
  end

  // --------------------------------------------------------------------------
  // Merge rule
  // --------------------------------------------------------------------------
  // A marker at another tile's head counts like a spike of its step, because
  // that tile has nothing older left.
  logic [N_TILES-1:0] eligible_now;
  logic [N_TILES-1:0] eligible_q;
  logic [N_TILES-1:0] head_settled;
  logic [N_TILES-1:0] eligible;

  for (genvar i = 0; i < N_TILES; i++) begin : g_eligible
    logic [N_TILES-1:0] cleared;

    for (genvar j = 0; j < N_TILES; j++) begin : g_other
      if (j == i) begin : g_self
        assign cleared[j] = 1'b1;
      end else begin : g_pair
        assign cleared[j] = (head_valid[j] & not_before(head_step[j], head_step[i]))
                          | (empty[j] & wm_valid[j] & not_before(wm_step[j], head_step[i]));
      end
    end

    assign eligible_now[i] = head_valid[i] & ~head_marker[i] & (&cleared);
  end

  // The rule is judged one cycle ahead, on registered heads. Another tile
  // that held nothing older than a spike still holds nothing older a cycle
  // later, so only the spike's own head has to be unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q   <= '0;
      head_settled <= '0;
    end else begin
      eligible_q   <= eligible_now;
      head_settled <= ~(entry_freed | head_pop);
    end
  end

  assign eligible = eligible_q & head_settled;

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  logic [TILE_BITS-1:0] next_first;
  logic [N_TILES-1:0]   grant;
  logic [TILE_BITS-1:0] grant_tile;
  logic                 any_eligible;
  logic                 spare_valid;
  logic                 push;

  // The first eligible tile from next_first onwards
  always_comb begin
    grant_tile = next_first;
    for (int k = N_TILES - 1; k >= 0; k--) begin
      if (eligible[next_first + TILE_BITS'(k)]) begin
        grant_tile = next_first + TILE_BITS'(k);
      end
    end
  end

  assign any_eligible = |eligible;
  assign push         = any_eligible & ~spare_valid;
  assign grant        = push ? N_TILES'(1) << grant_tile : '0;
  assign head_pop     = marker_pop | grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first <= '0;
    end else if (push) begin
      next_first <= grant_tile + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and spare
  // --------------------------------------------------------------------------
  // The merge pushes only into a free spare, so sp_ready reaches no further
  // than the output register's enable. The output register always holds the
  // older of the two spikes.
  logic                   main_free;
  logic [STEP_BITS-1:0]   spare_step;
  logic [TILE_BITS-1:0]   spare_tile;
  logic [NEURON_BITS-1:0] spare_neuron;
  logic [TILE_BITS-1:0]   out_tile;
  logic [NEURON_BITS-1:0] out_neuron;

  assign main_free = ~sp_valid | sp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_valid    <= 1'b0;
      spare_valid <= 1'b0;
      out_step    <= '0;
      out_tile    <= '0;
      out_neuron  <= '0;
    end else if (main_free) begin
      sp_valid    <= spare_valid | push;
      spare_valid <= 1'b0;
      if (spare_valid) begin
        out_step   <= spare_step;
        out_tile   <= spare_tile;
        out_neuron <= spare_neuron;
      end else if (push) begin
        out_step   <= head_step[grant_tile];
        out_tile   <= grant_tile;
        out_neuron <= head_neuron[grant_tile];
      end
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  logic spare_clk;

  snn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_step   <= head_step[grant_tile];
    spare_tile   <= grant_tile;
    spare_neuron <= head_neuron[grant_tile];
  end

  assign sp_data   = {out_step[SP_BITS-TILE_BITS-NEURON_BITS-1:0], out_tile, out_neuron};
  assign out_held  = sp_valid;
  assign spike_inc = sp_valid & sp_ready;

endmodule
