// ============================================================================
// snn_syn_decode.sv : synapse word split and lane issue
// ============================================================================

module snn_syn_decode
  import snn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        word_valid,
  input  logic [SYN_BITS-1:0]         word_data,
  input  logic [2:0]                  word_step,
  output logic                        word_ready,

  output logic [1:0]                  issue_valid,
  output logic [1:0][8:0]             issue_addr,
  output logic [1:0][WEIGHT_BITS-1:0] issue_weight,
  output logic [1:0]                  issue_tag,
  input  logic [1:0]                  issue_ready,

  output logic [1:0]                  drop_inc,
  output logic [1:0]                  inflight
);

  localparam int SYNAPSE_BITS = SYN_BITS / 2;

  // --------------------------------------------------------------------------
  // Synapse fields
  // --------------------------------------------------------------------------
  logic [1:0][NEURON_BITS-1:0] target;
  logic [1:0][2:0]             delay;
  logic [1:0][WEIGHT_BITS-1:0] weight;
  logic [1:0]                  in_range;
  logic [1:0]                  live;
  logic [1:0]                  dropped;
  logic [1:0]                  bank;
  logic [1:0][2:0]             slot;
  logic [1:0][8:0]             lane_addr;

  for (genvar k = 0; k < 2; k++) begin : g_synapse
    assign target[k] = word_data[SYNAPSE_BITS*k +: NEURON_BITS];
    assign delay[k]  = word_data[SYNAPSE_BITS*k+NEURON_BITS +: 3];
    assign weight[k] = word_data[SYNAPSE_BITS*k+NEURON_BITS+3 +: WEIGHT_BITS];

    // Null skipped, out of range dropped
    assign in_range[k] = 32'(target[k]) < N_NEURONS;
    assign live[k]     = word_valid & (delay[k] != 3'd0) & in_range[k];
    assign dropped[k]  = word_valid & (delay[k] != 3'd0) & ~in_range[k];

    // Bank, slot and lane address
    assign bank[k]      = target[k][0];
    assign slot[k]      = word_step + delay[k];
    assign lane_addr[k] = {target[k][NEURON_BITS-1:1], slot[k]};
  end

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------
  logic       lower_done;
  logic       conflict;
  logic       lanes_free;
  logic [1:0] send;
  logic [1:0] load;
  logic [1:0] pick_upper;

  // Both synapses in one bank go out in two cycles, lower first
  assign conflict   = live[0] & live[1] & (bank[0] == bank[1]);
  assign lanes_free = &(~issue_valid | issue_ready);
  assign word_ready = lanes_free & (~conflict | lower_done);

  assign send[0] = lanes_free & live[0] & ~lower_done;
  assign send[1] = lanes_free & live[1] & (~conflict | lower_done);

  // Synapse bound for each lane
  for (genvar b = 0; b < 2; b++) begin : g_lane
    assign pick_upper[b] = send[1] & (bank[1] == 1'(b));
    assign load[b]       = pick_upper[b] | (send[0] & (bank[0] == 1'(b)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_done  <= 1'b0;
      issue_valid <= 2'b00;
      drop_inc    <= 2'b00;
    end else begin
      if (lanes_free & conflict) begin
        lower_done <= ~lower_done;
      end
      if (lanes_free) begin
        issue_valid <= load;
      end else begin
        // Held until its lane takes it
        issue_valid <= issue_valid & ~issue_ready;
      end
      drop_inc <= (word_valid & word_ready) ? dropped : 2'b00;
    end
  end

  // The issue registers are the one stage added after the SYN data, so
  // the ring-buffer macros see a register and one 2:1 mux on the address.
  // Each lane's issue registers are clocked only when a synapse is loaded.
  for (genvar b = 0; b < 2; b++) begin : g_issue
    logic                   issue_clk;
    logic [8:0]             addr;
    logic [WEIGHT_BITS-1:0] issued_weight;
    logic                   tag;

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gclk        (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      addr     <= pick_upper[b] ? lane_addr[1] : lane_addr[0];
      issued_weight <= pick_upper[b] ? weight[1] : weight[0];
      tag      <= word_step[0];
    end

    assign issue_addr[b]   = addr;
    assign issue_weight[b] = issued_weight;
    assign issue_tag[b]    = tag;
  end

  // --------------------------------------------------------------------------
  // Step tags held here
  // --------------------------------------------------------------------------
  assign inflight[0] = |(issue_valid & ~issue_tag);
  assign inflight[1] = |(issue_valid & issue_tag);

endmodule
