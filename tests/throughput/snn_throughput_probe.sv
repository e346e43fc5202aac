// ============================================================================
// snn_throughput_probe.sv : per-tile cycle accounting on the workload
// ============================================================================

module snn_throughput_probe #(
  parameter int TILE       = 0,
  parameter int LINK_DELAY = 3
) (
  input  logic       clk,
  input  logic       window,

  // Decode
  input  logic       word_valid,
  input  logic       word_ready,
  input  logic       lanes_free,

  // Row fetch and step control
  input  logic       fetch_read,
  input  logic       fetch_room,
  input  logic       fetch_row_active,
  input  logic       fetch_pop,
  input  logic       queue_head_valid,
  input  logic [3:0] step_state,
  input  logic       step_run_busy,

  // Tile link and lanes
  input  logic       link_valid,
  input  logic       link_credit,
  input  logic [1:0] lane_result,
  input  logic [1:0] update_grant,
  input  logic [1:0] update_force,

  // Top broadcast
  input  logic       top_head_valid,
  input  logic [3:0] top_has_credit,
  input  logic       top_pop
);

  // --------------------------------------------------------------------------
  // Categories
  // --------------------------------------------------------------------------
  localparam int WORD         = 0;
  localparam int CONFLICT     = 1;
  localparam int FORCED       = 2;
  localparam int START_SWEEP  = 3;
  localparam int START_FILL   = 4;
  localparam int QUEUE_INPUT  = 5;
  localparam int QUEUE_CREDIT = 6;
  localparam int QUEUE_OTHER  = 7;
  localparam int QUEUE_SETTLE = 8;
  localparam int STEP_UPDATE  = 9;
  localparam int STEP_OTHER   = 10;
  localparam int UNEXPLAINED  = 11;
  localparam int CATEGORIES   = 12;

  // Step control states, as encoded in snn_step_ctrl
  localparam logic [3:0] STATE_IDLE  = 4'd0;
  localparam logic [3:0] STATE_SWEEP = 4'd1;
  localparam logic [3:0] STATE_DRAIN = 4'd5;

  localparam int HISTORY = 8;

  // Fetch reasons, decided in the cycle of the missing read
  localparam int REASON_READ   = 0;
  localparam int REASON_QUEUE  = 1;
  localparam int REASON_SWEEP  = 2;
  localparam int REASON_IDLE   = 3;
  localparam int REASON_UPDATE = 4;
  localparam int REASON_STEP   = 5;

  // Top reasons, decided in the cycle of the missing broadcast
  localparam int TOP_POP    = 0;
  localparam int TOP_INPUT  = 1;
  localparam int TOP_CREDIT = 2;
  localparam int TOP_OTHER  = 3;
  localparam int TOP_SETTLE = 4;

  int fetch_history[HISTORY];
  int top_history[HISTORY];

  longint count[CATEGORIES];
  longint kept[CATEGORIES];
  longint syn_count;
  longint syn_kept;
  longint update_reads;
  longint update_forced;
  longint occupancy_cycles[16];
  int     occupancy;
  bit     started;
  longint cycle;
  longint last_word_cycle;

  int fetch_reason;
  int top_reason;

  always_comb begin
    if (fetch_read || !fetch_room || fetch_row_active || fetch_pop)
      fetch_reason = REASON_READ;
    else if (!queue_head_valid)
      fetch_reason = REASON_QUEUE;
    else if (step_state == STATE_SWEEP)
      fetch_reason = REASON_SWEEP;
    else if (step_state == STATE_IDLE)
      fetch_reason = REASON_IDLE;
    else if (step_state == STATE_DRAIN && step_run_busy)
      fetch_reason = REASON_UPDATE;
    else
      fetch_reason = REASON_STEP;

    if (top_pop)
      top_reason = TOP_POP;
    else if (!top_head_valid)
      top_reason = TOP_INPUT;
    else if (!top_has_credit[TILE])
      top_reason = TOP_CREDIT;
    else if (!(&top_has_credit))
      top_reason = TOP_OTHER;
    else
      top_reason = TOP_SETTLE;
  end

  // --------------------------------------------------------------------------
  // Cycle classification
  // --------------------------------------------------------------------------
  // A decode cycle without a word follows a cycle without a read three
  // cycles earlier, and an empty queue there follows a cycle without a
  // broadcast LINK_DELAY cycles before that. History entry k holds the
  // cycle k + 1 before the current one.
  function automatic int classify(int missed_fetch, int missed_top);
    if (word_valid && word_ready)
      return WORD;
    if (word_valid && lanes_free)
      return CONFLICT;
    if (word_valid)
      return FORCED;
    if (!started)
      return missed_fetch == REASON_SWEEP ? START_SWEEP : START_FILL;
    if (missed_fetch == REASON_QUEUE) begin
      case (missed_top)
        TOP_INPUT:  return QUEUE_INPUT;
        TOP_CREDIT: return QUEUE_CREDIT;
        TOP_OTHER:  return QUEUE_OTHER;
        TOP_SETTLE: return QUEUE_SETTLE;
        default:    return UNEXPLAINED;
      endcase
    end
    if (missed_fetch == REASON_UPDATE)
      return STEP_UPDATE;
    if (missed_fetch != REASON_READ)
      return STEP_OTHER;
    return UNEXPLAINED;
  endfunction

  initial begin
    for (int i = 0; i < CATEGORIES; i++) begin
      count[i] = 0;
      kept[i]  = 0;
    end
    for (int i = 0; i < 16; i++)
      occupancy_cycles[i] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      fetch_history[i] = REASON_READ;
      top_history[i]   = TOP_POP;
    end
    syn_count       = 0;
    syn_kept        = 0;
    update_reads    = 0;
    update_forced   = 0;
    occupancy       = 0;
    started         = 1'b0;
    cycle           = 0;
    last_word_cycle = 0;
  end

  always @(posedge clk) begin
    int category;

    category = classify(fetch_history[2], top_history[2 + LINK_DELAY]);
    for (int i = HISTORY - 1; i > 0; i--) begin
      fetch_history[i] = fetch_history[i-1];
      top_history[i]   = top_history[i-1];
    end
    fetch_history[0] = fetch_reason;
    top_history[0]   = top_reason;

    occupancy = occupancy + int'(link_valid) - int'(fetch_pop);

    if (window) begin
      cycle++;
      count[category]++;
      syn_count += longint'(lane_result[0]) + longint'(lane_result[1]);
      update_reads += longint'(update_grant[0]) + longint'(update_grant[1]);
      update_forced += longint'(update_grant[0] & update_force[0]) + longint'(update_grant[1] & update_force[1]);
      occupancy_cycles[occupancy > 15 ? 15 : occupancy]++;
      if (category == WORD) begin
        started         = 1'b1;
        last_word_cycle = cycle;
        kept            = count;
        syn_kept        = syn_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  final begin
    string line;

    line = $sformatf("PROBE tile %0d last_word %0d syn %0d", TILE, last_word_cycle, syn_count);
    line = {line, $sformatf(" word %0d conflict %0d forced %0d", kept[WORD], kept[CONFLICT], kept[FORCED])};
    line = {line, $sformatf(" start_sweep %0d start_fill %0d", kept[START_SWEEP], kept[START_FILL])};
    line = {line, $sformatf(" queue_input %0d queue_credit %0d queue_other %0d queue_settle %0d",
                            kept[QUEUE_INPUT], kept[QUEUE_CREDIT], kept[QUEUE_OTHER], kept[QUEUE_SETTLE])};
    line = {line, $sformatf(" step_update %0d step_other %0d unexplained %0d",
                            kept[STEP_UPDATE], kept[STEP_OTHER], kept[UNEXPLAINED])};
    line = {line, $sformatf(" update_reads %0d update_forced %0d", update_reads, update_forced)};
    $display("%s", line);

    line = $sformatf("OCCUPANCY tile %0d", TILE);
    for (int i = 0; i < 16; i++)
      line = {line, $sformatf(" %0d", occupancy_cycles[i])};
    $display("%s", line);
  end

endmodule
