// ============================================================================
// snn_acc_lane.sv : accumulate lane of one ring-buffer bank
// ============================================================================

module snn_acc_lane
  import snn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [8:0]             issue_addr,
  input  logic [WEIGHT_BITS-1:0] issue_weight,
  input  logic                   issue_tag,
  output logic                   issue_ready,

  input  logic                   upd_req,
  input  logic                   upd_force,
  input  logic [8:0]             upd_addr,
  output logic                   upd_gnt,
  output logic [ACC_BITS-1:0]    upd_data,
  output logic                   upd_data_valid,
  input  logic [2:0]             flag_slot,
  output logic [N_NEURONS/2-1:0] flags,

  output logic                   rb_we,
  output logic [8:0]             rb_waddr,
  output logic [RB_BITS-1:0]     rb_wdata,
  output logic                   rb_re,
  output logic [8:0]             rb_raddr,
  input  logic [RB_BITS-1:0]     rb_rdata,

  output logic [1:0]             inflight,
  output logic                   syn_inc,
  output logic                   sat_inc
);

  localparam int HALF = N_NEURONS / 2;

  localparam logic [ACC_BITS-1:0] ACC_MAX = {1'b0, {(ACC_BITS-1){1'b1}}};
  localparam logic [ACC_BITS-1:0] ACC_MIN = {1'b1, {(ACC_BITS-1){1'b0}}};

  // --------------------------------------------------------------------------
  // Read port arbitration
  // --------------------------------------------------------------------------
  logic accept;

  // Synapses first unless the update forces
  assign issue_ready = ~(upd_req & upd_force);
  assign upd_gnt     = upd_req & (upd_force | ~issue_valid);
  assign accept      = issue_valid & issue_ready;

  assign rb_re    = accept | upd_gnt;
  assign rb_raddr = upd_gnt ? upd_addr : issue_addr;

  // --------------------------------------------------------------------------
  // Touched flags
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][HALF-1:0] touched;
  logic                       mark;
  logic [HALF-1:0]            mark_hit;
  logic [HALF-1:0]            set_bits;
  logic [HALF-1:0]            clear_bits;
  logic [63:0]                issue_row;
  logic                       issue_touched;

  logic                       read_valid;
  logic [8:0]                 read_addr;
  logic                       read_update;

  // A flag changes one cycle after its read is issued, from the read stage
  // registers, so neither the grant nor the issue handshake reaches the
  // flops. A synapse that follows at distance one takes its operand by
  // forwarding and never looks at the flag.
  assign mark = read_valid | read_update;

  // Neuron index decode
  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      mark_hit[i] = (read_addr[8:3] == 6'(i));
    end
  end

  // Set by a synapse, cleared by an update read
  assign set_bits   = {HALF{read_valid}} & mark_hit;
  assign clear_bits = {HALF{read_update}} & mark_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            slot_enable;
    logic            slot_clk;
    logic [HALF-1:0] slot_flags;

    // One gate per slot
    assign slot_enable = mark & (read_addr[2:0] == 3'(s));

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_flags <= '0;
      end else begin
        slot_flags <= (slot_flags | set_bits) & ~clear_bits;
      end
    end

    assign touched[s] = slot_flags;
  end

  // Flag before this synapse sets it. The row is padded with zeros to all
  // 64 values of issue_addr[8:3], so no index falls outside it, and a neuron
  // above HALF reads as never touched.
  assign issue_row     = 64'(touched[issue_addr[2:0]]);
  assign issue_touched = issue_row[issue_addr[8:3]];

  // The update sees its read's clear from the cycle after the grant
  assign flags = touched[flag_slot] & ~(clear_bits & {HALF{read_addr[2:0] == flag_slot}});

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------
  logic lane_enable;
  logic lane_clk;

  logic [WEIGHT_BITS-1:0] read_weight;
  logic                   read_tag;
  logic                   read_touched;

  logic                   add_valid;
  logic [8:0]             add_addr;
  logic [WEIGHT_BITS-1:0] add_weight;
  logic                   add_tag;
  logic                   take_result;
  logic                   take_older;
  logic                   take_oldest;
  logic                   take_memory;
  logic [RB_BITS-1:0]     rb_data_q;

  logic                   result_valid;
  logic [8:0]             result_addr;
  logic                   result_tag;
  logic [ACC_BITS-1:0]    result_data;
  logic                   result_sat;

  logic                   older_valid;
  logic [8:0]             older_addr;
  logic [ACC_BITS-1:0]    older_data;
  logic [ACC_BITS-1:0]    oldest_data;

  // Valid bits run on the gated clock too, so the clock stays on until the
  // last stage has drained and every valid bit reads zero
  assign lane_enable = accept
                     | upd_gnt
                     | read_valid
                     | read_update
                     | add_valid
                     | upd_data_valid
                     | result_valid
                     | older_valid;

  snn_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Operand selects
  // --------------------------------------------------------------------------
  logic match_result;
  logic match_older;
  logic match_oldest;

  // A read misses the writes captured at its own edge and the next two.
  // The synapses behind those writes sit one stage ahead of where they
  // will be when this one adds, so the compares look one stage ahead.
  assign match_result = add_valid & (add_addr == read_addr);
  assign match_older  = result_valid & (result_addr == read_addr);
  assign match_oldest = older_valid & (older_addr == read_addr);

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------
  logic [ACC_BITS-1:0] operand;
  logic [ACC_BITS-1:0] addend;
  logic [ACC_BITS-1:0] raw_sum;
  logic                overflow;
  logic [ACC_BITS-1:0] next_result;

  assign operand = ({ACC_BITS{take_result}} & result_data)
                 | ({ACC_BITS{take_older}}  & older_data)
                 | ({ACC_BITS{take_oldest}} & oldest_data)
                 | ({ACC_BITS{take_memory}} & rb_data_q);

  assign addend = {{(ACC_BITS-WEIGHT_BITS){add_weight[WEIGHT_BITS-1]}}, add_weight};

  assign raw_sum     = operand + addend;
  assign overflow    = (operand[ACC_BITS-1] == addend[ACC_BITS-1])
                     & (raw_sum[ACC_BITS-1] != addend[ACC_BITS-1]);
  assign next_result = overflow ? (addend[ACC_BITS-1] ? ACC_MIN : ACC_MAX) : raw_sum;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_update    <= 1'b0;
      add_valid      <= 1'b0;
      upd_data_valid <= 1'b0;
      result_valid   <= 1'b0;
      older_valid    <= 1'b0;
    end else begin
      read_valid     <= accept;
      read_update    <= upd_gnt;
      add_valid      <= read_valid;
      upd_data_valid <= read_update;
      result_valid   <= add_valid;
      older_valid    <= result_valid;
    end
  end

  // Each stage's registers have a clock gate of their own, open when the
  // stage before holds a synapse or an update read. Its enable is one term
  // of lane_enable, so no register loads on an edge that lane_clk skipped.
  // A stage's registers are read only while its valid bit is set, so they
  // hold when it is empty and the adder's inputs stay still.
  logic read_load;
  logic add_load;
  logic read_clk;
  logic add_clk;
  logic result_clk;
  logic older_clk;
  logic oldest_clk;

  assign read_load = accept | upd_gnt;
  assign add_load  = read_valid | read_update;

  snn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  snn_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_load),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  snn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  snn_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gclk        (older_clk)
  );

  snn_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (older_valid),
    .test_enable (scan_en),
    .gclk        (oldest_clk)
  );

  // Read stage
  always_ff @(posedge read_clk) begin
    read_addr    <= rb_raddr;
    read_weight  <= issue_weight;
    read_tag     <= issue_tag;
    read_touched <= issue_touched;
  end

  // Add stage, youngest match first. rb_rdata goes straight into rb_data_q
  // with no logic in front, because the macro's access time leaves under a
  // nanosecond of the cycle.
  always_ff @(posedge add_clk) begin
    add_addr    <= read_addr;
    add_weight  <= read_weight;
    add_tag     <= read_tag;
    take_result <= read_valid & match_result;
    take_older  <= read_valid & ~match_result & match_older;
    take_oldest <= read_valid & ~match_result & ~match_older & match_oldest;
    take_memory <= read_valid & ~match_result & ~match_older & ~match_oldest & read_touched;
    rb_data_q   <= rb_rdata;
  end

  // Write stage
  always_ff @(posedge result_clk) begin
    result_addr <= add_addr;
    result_tag  <= add_tag;
    result_data <= next_result;
    result_sat  <= overflow;
  end

  // Results already written
  always_ff @(posedge older_clk) begin
    older_addr <= result_addr;
    older_data <= result_data;
  end

  always_ff @(posedge oldest_clk) begin
    oldest_data <= older_data;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Write port
  assign rb_we    = result_valid;
  assign rb_waddr = result_addr;
  assign rb_wdata = result_data;

  // Update read data
  assign upd_data = rb_data_q;

  // Step tags not yet written
  assign inflight[0] = (read_valid & ~read_tag)
                     | (add_valid & ~add_tag)
                     | (result_valid & ~result_tag);
  assign inflight[1] = (read_valid & read_tag)
                     | (add_valid & add_tag)
                     | (result_valid & result_tag);

  // Counter pulses
  assign syn_inc = result_valid;
  assign sat_inc = result_valid & result_sat;

endmodule
