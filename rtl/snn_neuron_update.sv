// ============================================================================
// snn_neuron_update.sv : neuron update, refresh and stamp sweep
// ============================================================================

module snn_neuron_update
  import snn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         start,
  input  logic [15:0]                  step,
  input  logic [1:0]                   kind,
  output logic                         done,

  output logic [1:0]                   rb_req,
  output logic [1:0]                   rb_force,
  output logic [1:0][8:0]              rb_addr,
  input  logic [1:0]                   rb_gnt,
  input  logic [1:0][ACC_BITS-1:0]     rb_data,
  input  logic [1:0]                   rb_data_valid,
  output logic [2:0]                   flag_slot,
  input  logic [N_NEURONS/2-1:0]       flags0,
  input  logic [N_NEURONS/2-1:0]       flags1,

  output logic                         ns_we,
  output logic [7:0]                   ns_waddr,
  output logic [31:0]                  ns_wdata,
  output logic                         ns_re,
  output logic [7:0]                   ns_raddr,
  input  logic [31:0]                  ns_rdata_q,
  output logic                         pt_en,
  output logic [7:0]                   pt_addr,
  input  logic [47:0]                  pt_rdata_q,
  input  logic                         ring_ns_pending,
  output logic                         ns_quiet,

  input  logic [STATE_BITS-1:0]        threshold,
  input  logic [STATE_BITS-1:0]        v_reset,

  output logic                         spike_valid,
  output logic [15:0]                  spike_step,
  output logic [NEURON_BITS-1:0]       spike_neuron,
  input  logic                         spike_ready,
  output logic                         sat_inc
);

  localparam int HALF        = N_NEURONS / 2;
  localparam int INDEX_BITS  = NEURON_BITS - 1;
  localparam int COUNT_BITS  = NEURON_BITS + 1;
  localparam int POOL        = 8;
  localparam int POOL_BITS   = 3;
  localparam int WAIT_LIMIT  = 15;
  localparam int SETTLE      = 2;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_SWEEP  = 2'd2;

  // Trip stages, counted in cycles from the first NS read
  localparam int READ_I    = 0;
  localparam int READ_V    = 1;
  localparam int TAKE_I    = 2;
  localparam int TAKE_V    = 3;
  localparam int PT_READ   = 4;
  localparam int PT_WAIT   = 5;
  localparam int HIGH      = 6;
  localparam int LOW       = 7;
  localparam int INPUT     = 8;
  localparam int THRESHOLD = 9;
  localparam int LAST      = 10;
  localparam int STAGES    = 11;

  // Rounding half of 2^16, added before the shift by 8
  localparam logic signed [41:0] ROUND_HIGH = 42'sd1 <<< (PROP_BITS - 9);

  localparam int GROUP      = 8;
  localparam int GROUPS     = (HALF + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = INDEX_BITS - 3;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gclk;
  logic busy;
  logic gate_enable;

  assign gate_enable = start || busy || done;

  snn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [POOL-1:0] lowest_pool(input logic [POOL-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [POOL_BITS-1:0] encode_pool(input logic [POOL-1:0] hot);
    logic [POOL_BITS-1:0] index;

    index = '0;
    for (int e = 0; e < POOL; e++) begin
      if (hot[e]) begin
        index = index | POOL_BITS'(e);
      end
    end
    return index;
  endfunction

  function automatic logic two_or_more(input logic [POOL-1:0] bits);
    logic seen;
    logic twice;

    seen  = 1'b0;
    twice = 1'b0;
    for (int e = 0; e < POOL; e++) begin
      twice = twice || (seen && bits[e]);
      seen  = seen || bits[e];
    end
    return twice;
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] hot);
    logic [2:0] index;

    index = '0;
    for (int k = 0; k < 8; k++) begin
      if (hot[k]) begin
        index = index | 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] lowest_eight(input logic [7:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Returns {clamped, value}
  function automatic logic [STATE_BITS:0] saturate(input logic signed [33:0] value);
    logic in_range;

    in_range = &value[33:STATE_BITS-1] || !(|value[33:STATE_BITS-1]);
    if (in_range) begin
      return {1'b0, value[STATE_BITS-1:0]};
    end else if (value[33]) begin
      return {1'b1, 1'b1, {(STATE_BITS-1){1'b0}}};
    end else begin
      return {1'b1, 1'b0, {(STATE_BITS-1){1'b1}}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Start and end
  // --------------------------------------------------------------------------
  logic [15:0] update_step;
  logic [1:0]  update_kind;
  logic [1:0]  settle;
  logic        source_on;
  logic        normal;
  logic        sweep;
  logic        source_done;
  logic        pool_empty;
  logic        finished;

  assign source_on = busy && settle == 0;
  assign normal    = update_kind == KIND_NORMAL;
  assign sweep     = update_kind == KIND_SWEEP;
  assign finished  = source_on && source_done && pool_empty;

  // The scan waits two cycles, because a lane may show a new slot's flags
  // one cycle late
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      update_step <= '0;
      update_kind <= KIND_NORMAL;
      flag_slot   <= '0;
      settle      <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy        <= 1'b1;
        update_step <= step;
        update_kind <= kind;
        flag_slot   <= step[2:0];
        settle      <= 2'(SETTLE);
      end else if (busy) begin
        if (settle != 0) begin
          settle <= settle - 2'd1;
        end
        if (finished) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign spike_step = update_step;

  // --------------------------------------------------------------------------
  // Touched neuron scan
  // --------------------------------------------------------------------------
  logic                       scan_on;
  logic [1:0][HALF-1:0]       bank_flags;
  logic [1:0]                 candidate_valid;
  logic [1:0][INDEX_BITS-1:0] candidate_index;
  logic [1:0]                 scan_past;
  logic [1:0]                 scan_found;
  logic [1:0][INDEX_BITS-1:0] scan_index;
  logic [1:0]                 granted;

  assign scan_on       = source_on && normal;
  assign bank_flags[0] = flags0;
  assign bank_flags[1] = flags1;

  // Two-level search in groups of eight
  for (genvar b = 0; b < 2; b++) begin : g_scan
    logic [HALF-1:0]         from_candidate;
    logic [HALF-1:0]         window;
    logic [GROUPS*GROUP-1:0] ahead;
    logic [7:0]              group_any;
    logic [7:0]              group_first;
    logic [7:0]              chosen;

    assign from_candidate = {HALF{1'b1}} << candidate_index[b];
    assign window    = scan_past[b] ? from_candidate << 1 : from_candidate;
    assign ahead     = (GROUPS * GROUP)'(bank_flags[b] & window);

    always_comb begin
      group_any = '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |ahead[g*GROUP +: GROUP];
      end
    end

    assign group_first = lowest_eight(group_any);

    always_comb begin
      chosen = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          chosen = chosen | ahead[g*GROUP +: GROUP];
        end
      end
    end

    assign scan_found[b] = |group_any;
    assign scan_index[b] = {GROUP_BITS'(encode_eight(group_first)), encode_eight(lowest_eight(chosen))};
  end

  // The scan only moves forward past the candidate, because a grant may
  // clear its flag a cycle late
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_index <= '0;
      scan_past  <= '0;
    end else if (start && !busy) begin
      candidate_valid <= '0;
      candidate_index <= '0;
      scan_past  <= '0;
    end else if (scan_on) begin
      for (int b = 0; b < 2; b++) begin
        if (!candidate_valid[b] || granted[b]) begin
          candidate_valid[b] <= scan_found[b];
          if (scan_found[b]) begin
            candidate_index[b] <= scan_index[b];
            scan_past[b]  <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Neuron pool
  // --------------------------------------------------------------------------
  logic [POOL-1:0]        pool_ready;
  logic [POOL-1:0]        pool_busy;
  logic [POOL-1:0]        pool_started;
  logic [POOL-1:0]        pool_spike;
  logic [POOL-1:0]        pool_clamped;
  logic [NEURON_BITS-1:0] pool_id [POOL];
  logic [POOL-1:0][ACC_BITS-1:0] pool_x;

  logic [POOL-1:0]        pool_free;
  logic [POOL-1:0]        free_first;
  logic [POOL-1:0]        free_second;
  logic                   free_one;
  logic                   free_two;

  assign pool_free   = ~(pool_ready | pool_busy | pool_spike);
  assign pool_empty  = &pool_free;
  assign free_first  = lowest_pool(pool_free);
  assign free_second = lowest_pool(pool_free & ~free_first);

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------
  logic [1:0]                     request;
  logic [1:0][3:0]                wait_count;
  logic                           prefer_odd;
  logic [1:0][POOL-1:0]           bank_entry;
  logic [1:0][1:0]                landing_valid;
  logic [1:0][1:0][POOL_BITS-1:0] landing_entry;

  assign prefer_odd = wait_count[1] > wait_count[0];

  // Request policy
  always_comb begin
    request = '0;
    if (scan_on) begin
      if (free_two) begin
        request = candidate_valid;
      end else if (free_one) begin
        if (&candidate_valid) begin
          request = prefer_odd ? 2'b10 : 2'b01;
        end else begin
          request = candidate_valid;
        end
      end
    end
  end

  // Pool entry for each lane's grant
  assign bank_entry[0] = free_first;
  assign bank_entry[1] = request[0] ? free_second : free_first;
  assign granted       = request & rb_gnt;

  for (genvar b = 0; b < 2; b++) begin : g_request
    assign rb_req[b]   = request[b];
    assign rb_force[b] = request[b] && wait_count[b] == 4'(WAIT_LIMIT);
    assign rb_addr[b]  = {candidate_index[b], flag_slot};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count    <= '0;
      landing_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (granted[b]) begin
          wait_count[b] <= '0;
        end else if (request[b] && wait_count[b] != 4'(WAIT_LIMIT)) begin
          wait_count[b] <= wait_count[b] + 4'd1;
        end
        landing_valid[b] <= {landing_valid[b][0], granted[b]};
      end
    end
  end

  // Lane data in flight
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      landing_entry[b][0] <= encode_pool(bank_entry[b]);
      landing_entry[b][1] <= landing_entry[b][0];
    end
  end

  // --------------------------------------------------------------------------
  // Refresh and sweep source
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] sweep_next;
  logic                  sweep_take;

  assign sweep_take  = source_on && !normal && sweep_next != COUNT_BITS'(N_NEURONS) && free_one;
  assign source_done = normal ? !(|candidate_valid) && !(|scan_found)
                              : sweep_next == COUNT_BITS'(N_NEURONS);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_next <= '0;
    end else if (start && !busy) begin
      sweep_next <= '0;
    end else if (sweep_take) begin
      sweep_next <= sweep_next + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Trip issue
  // --------------------------------------------------------------------------
  // A neuron with more than 256 elapsed steps makes one P(256) trip at a
  // time and returns to the pool, and the pipeline never stalls. Its next
  // trip reads NS only after this trip's write-back.
  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-1:0][POOL_BITS-1:0] stage_entry;
  logic [STAGES-1:PT_READ]          stage_final;

  logic [POOL-1:0]                  eligible;
  logic [POOL-1:0]                  issue_hot;
  logic                             issue_now;
  logic [NEURON_BITS-1:0]           issue_id;

  assign eligible  = pool_ready & (pool_started | {POOL{!ring_ns_pending}});
  assign issue_hot = lowest_pool(eligible);
  assign issue_now = |eligible && !stage_valid[READ_I];

  always_comb begin
    issue_id = '0;
    for (int e = 0; e < POOL; e++) begin
      if (issue_hot[e]) begin
        issue_id = issue_id | pool_id[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  // One gate for the registers that take a trip as it issues, one for each
  // stage that hands a trip on, and one for the NS write data. They hang
  // from clk, not from gclk. A trip issues from a ready pool entry and keeps
  // it busy until its last stage, and the pool is empty whenever busy is
  // low, so none of these gates opens on an edge where gclk is stopped.
  logic            issue_clk;
  logic [LAST-1:0] stage_clk;
  logic            write_clk;

  snn_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_now),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  for (genvar k = READ_I; k < LAST; k++) begin : g_stage_gate
    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  snn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_valid[INPUT] || stage_valid[THRESHOLD]),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // --------------------------------------------------------------------------
  // Pool state
  // --------------------------------------------------------------------------
  logic [POOL-1:0] allocate;
  logic [POOL-1:0] input_hot;
  logic [POOL-1:0] threshold_hot;
  logic [POOL-1:0] complete_hot;
  logic [POOL-1:0] spike_hot;
  logic            spike_taken;
  logic            trip_spike;
  logic            trip_clamp;
  logic [POOL-1:0] started_next;

  // Pool events
  always_comb begin
    for (int e = 0; e < POOL; e++) begin
      allocate[e] = (granted[0] && bank_entry[0][e])
                 || (granted[1] && bank_entry[1][e])
                 || (sweep_take && free_first[e]);
      input_hot[e]     = stage_valid[INPUT]     && stage_entry[INPUT]     == POOL_BITS'(e);
      threshold_hot[e] = stage_valid[THRESHOLD] && stage_entry[THRESHOLD] == POOL_BITS'(e);
      complete_hot[e]  = stage_valid[LAST]      && stage_entry[LAST]      == POOL_BITS'(e);
    end
  end

  assign spike_hot    = lowest_pool(pool_spike);
  assign spike_valid  = |pool_spike;
  assign spike_taken  = spike_valid && spike_ready;
  assign started_next = (pool_started | (issue_now ? issue_hot : '0))
                      & ~(stage_final[LAST] ? complete_hot : '0);

  always_comb begin
    spike_neuron = '0;
    for (int e = 0; e < POOL; e++) begin
      if (spike_hot[e]) begin
        spike_neuron = spike_neuron | pool_id[e];
      end
    end
  end

  // Next state
  logic [POOL-1:0] ready_next;
  logic [POOL-1:0] busy_next;
  logic [POOL-1:0] spike_next;
  logic [POOL-1:0] free_next;

  always_comb begin
    ready_next = pool_ready;
    busy_next  = pool_busy;
    spike_next = pool_spike;
    for (int e = 0; e < POOL; e++) begin
      if (allocate[e]) begin
        ready_next[e] = 1'b1;
      end
      if (issue_now && issue_hot[e]) begin
        ready_next[e] = 1'b0;
        busy_next[e]  = 1'b1;
      end
      if (threshold_hot[e] && trip_spike) begin
        spike_next[e] = 1'b1;
      end
      if (complete_hot[e]) begin
        busy_next[e]  = 1'b0;
        ready_next[e] = !stage_final[LAST];
      end
      if (spike_taken && spike_hot[e]) begin
        spike_next[e] = 1'b0;
      end
    end
  end

  assign free_next = ~(ready_next | busy_next | spike_next);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pool_ready   <= '0;
      pool_busy    <= '0;
      pool_started <= '0;
      pool_spike   <= '0;
      pool_clamped     <= '0;
      free_one     <= 1'b1;
      free_two     <= 1'b1;
      for (int e = 0; e < POOL; e++) begin
        pool_id[e] <= '0;
      end
    end else begin
      pool_ready   <= ready_next;
      pool_busy    <= busy_next;
      pool_spike   <= spike_next;
      pool_started <= started_next;
      free_one     <= |free_next;
      free_two     <= two_or_more(free_next);
      for (int e = 0; e < POOL; e++) begin
        if (allocate[e]) begin
          pool_clamped[e] <= 1'b0;
          if (sweep_take) begin
            pool_id[e] <= sweep_next[NEURON_BITS-1:0];
          end else if (granted[0] && bank_entry[0][e]) begin
            pool_id[e] <= {candidate_index[0], 1'b0};
          end else begin
            pool_id[e] <= {candidate_index[1], 1'b1};
          end
        end
        if (input_hot[e] && !stage_final[INPUT]) begin
          pool_clamped[e] <= pool_clamped[e] || trip_clamp;
        end
      end
    end
  end

  // Input landing, a clock gate for each entry. The banks' grants take
  // different entries, so at most one bank lands on an entry at a time.
  for (genvar e = 0; e < POOL; e++) begin : g_landing
    logic [1:0]          land;
    logic                land_clk;
    logic [ACC_BITS-1:0] word;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign land[b] = landing_valid[b][1] && rb_data_valid[b] && (landing_entry[b][1] == POOL_BITS'(e));
    end

    snn_clock_gate u_gate (
      .clk         (gclk),
      .enable      (|land),
      .test_enable (scan_en),
      .gclk        (land_clk)
    );

    always_ff @(posedge land_clk) begin
      word <= land[1] ? rb_data[1] : rb_data[0];
    end

    assign pool_x[e] = word;
  end

  // --------------------------------------------------------------------------
  // NS read
  // --------------------------------------------------------------------------
  // Word 2n+1 first, for the stamp's low byte
  logic [NEURON_BITS-1:0] read_id;
  logic                   read_odd;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ns_re    <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      ns_re    <= issue_now || stage_valid[READ_I];
      read_odd <= issue_now;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_id <= '0;
    end else begin
      read_id <= issue_id;
    end
  end

  assign ns_raddr = {read_id, read_odd};

  // --------------------------------------------------------------------------
  // Elapsed steps and PT read
  // --------------------------------------------------------------------------
  logic [7:0]  stamp_low;
  logic [8:0]  elapsed_low;
  logic [7:0]  elapsed_high;
  logic [15:0] elapsed;
  logic        elapsed_long;
  logic        trip_bypass;
  logic        trip_final;

  assign elapsed_high = update_step[15:8] - ns_rdata_q[31:24] - 8'(elapsed_low[8]);
  assign elapsed      = {elapsed_high, elapsed_low[7:0]};
  assign elapsed_long = elapsed > 16'd256;
  assign trip_bypass  = sweep || elapsed == 16'd0;
  assign trip_final   = sweep || !elapsed_long;

  always_ff @(posedge stage_clk[TAKE_I]) begin
    stamp_low   <= ns_rdata_q[31:24];
    elapsed_low <= {1'b0, update_step[7:0]} - {1'b0, ns_rdata_q[31:24]};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pt_en <= 1'b0;
    end else begin
      pt_en <= stage_valid[TAKE_V] && !trip_bypass;
    end
  end

  always_ff @(posedge stage_clk[TAKE_V] or negedge rst_n) begin
    if (!rst_n) begin
      pt_addr <= '0;
    end else begin
      pt_addr <= elapsed_long ? 8'd0 : elapsed[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Trip stages
  // --------------------------------------------------------------------------
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_now};
    end
  end

  // Entry and final flag, handed on by the stage that a trip leaves
  logic [POOL_BITS-1:0] issue_entry;
  logic                 take_final;

  always_ff @(posedge issue_clk) begin
    issue_entry <= encode_pool(issue_hot);
  end

  always_ff @(posedge stage_clk[TAKE_V]) begin
    take_final <= trip_final;
  end

  assign stage_entry[READ_I]  = issue_entry;
  assign stage_final[PT_READ] = take_final;

  for (genvar k = READ_V; k < STAGES; k++) begin : g_stage
    logic [POOL_BITS-1:0] entry;

    always_ff @(posedge stage_clk[k-1]) begin
      entry <= stage_entry[k-1];
    end

    assign stage_entry[k] = entry;

    if (k > PT_READ) begin : g_final
      logic final_pass;

      always_ff @(posedge stage_clk[k-1]) begin
        final_pass <= stage_final[k-1];
      end

      assign stage_final[k] = final_pass;
    end
  end

  // --------------------------------------------------------------------------
  // Operand holding
  // --------------------------------------------------------------------------
  // Trips issue at least two cycles apart. Each register below is clocked
  // only when its stage holds a trip, so it keeps that trip's value for at
  // least two cycles and is copied on before the next trip lands. The
  // product trees see no change while their stages are empty.
  logic signed [STATE_BITS-1:0] i_taken;
  logic signed [STATE_BITS-1:0] i_middle;
  logic signed [STATE_BITS-1:0] i_held;
  logic signed [STATE_BITS-1:0] v_taken;
  logic signed [STATE_BITS-1:0] v_held;
  logic                         bypass_taken;
  logic                         bypass_held;
  logic [15:0]                  stamp_taken;
  logic [15:0]                  stamp_held;
  logic [15:0]                  stamp_finish;

  always_ff @(posedge stage_clk[TAKE_I]) begin
    i_taken <= ns_rdata_q[STATE_BITS-1:0];
  end

  always_ff @(posedge stage_clk[TAKE_V]) begin
    v_taken      <= ns_rdata_q[STATE_BITS-1:0];
    bypass_taken <= trip_bypass;
    stamp_taken  <= {ns_rdata_q[31:24], stamp_low};
  end

  always_ff @(posedge stage_clk[PT_READ]) begin
    i_middle <= i_taken;
  end

  always_ff @(posedge stage_clk[PT_WAIT]) begin
    i_held      <= i_middle;
    v_held      <= v_taken;
    bypass_held <= bypass_taken;
    if (stage_final[PT_WAIT]) begin
      stamp_held <= update_step;
    end else begin
      stamp_held <= {stamp_taken[15:8] + 8'd1, stamp_taken[7:0]};
    end
  end

  always_ff @(posedge stage_clk[LOW]) begin
    stamp_finish <= stamp_held;
  end

  // --------------------------------------------------------------------------
  // Products and sums
  // --------------------------------------------------------------------------
  // A 16x24 product does not fit one cycle with margin, and three product
  // trees serve both halves of a trip instead. The high bytes of the factors
  // go first, with the rounding constant, and the low-byte half adds that
  // partial sum, shifted by 8, inside the same tree.
  logic                first_half;
  logic [23:0]         factor_low;
  logic [7:0]          p11_byte;
  logic [7:0]          p21_byte;
  logic [7:0]          p22_byte;
  logic signed [32:0]  v_partial;
  logic signed [31:0]  i_partial;
  logic signed [41:0]  v_addend;
  logic signed [41:0]  i_addend;
  logic signed [41:0]  v_sum;
  logic signed [41:0]  i_sum;

  // Factor bytes by half
  assign first_half = stage_valid[HIGH];
  assign p11_byte   = first_half ? pt_rdata_q[15:8]  : factor_low[7:0];
  assign p21_byte   = first_half ? pt_rdata_q[31:24] : factor_low[15:8];
  assign p22_byte   = first_half ? pt_rdata_q[47:40] : factor_low[23:16];
  assign v_addend   = first_half ? ROUND_HIGH : {v_partial[32], v_partial, 8'd0};
  assign i_addend   = first_half ? ROUND_HIGH : {{2{i_partial[31]}}, i_partial, 8'd0};

  // With no propagation the first half carries V and I shifted by 8, which
  // returns them exactly
  always_comb begin
    if (bypass_held) begin
      v_sum = first_half ? {{10{v_held[STATE_BITS-1]}}, v_held, 8'd0} + ROUND_HIGH : v_addend;
      i_sum = first_half ? {{10{i_held[STATE_BITS-1]}}, i_held, 8'd0} + ROUND_HIGH : i_addend;
    end else begin
      v_sum = $signed({1'b0, p11_byte}) * v_held + $signed({1'b0, p21_byte}) * i_held + v_addend;
      i_sum = $signed({1'b0, p22_byte}) * i_held + i_addend;
    end
  end

  logic signed [25:0] v_total;
  logic signed [25:0] i_total;

  always_ff @(posedge stage_clk[HIGH]) begin
    v_partial  <= v_sum[32:0];
    i_partial  <= i_sum[31:0];
    factor_low <= {pt_rdata_q[39:32], pt_rdata_q[23:16], pt_rdata_q[7:0]};
  end

  always_ff @(posedge stage_clk[LOW]) begin
    v_total <= v_sum[41:PROP_BITS];
    i_total <= i_sum[41:PROP_BITS];
  end

  // --------------------------------------------------------------------------
  // Clamp, input, threshold and reset
  // --------------------------------------------------------------------------
  logic [STATE_BITS:0]          v_clamped;
  logic [STATE_BITS:0]          i_clamped;
  logic signed [STATE_BITS-1:0] v_passed;
  logic signed [STATE_BITS-1:0] i_passed;
  logic signed [ACC_BITS-1:0]   x_input;
  logic [STATE_BITS:0]          i_input;
  logic signed [STATE_BITS-1:0] v_final;
  logic [NEURON_BITS-1:0]       input_id;
  logic                         input_clamped;

  assign v_clamped  = saturate(34'(v_total));
  assign i_clamped  = saturate(34'(i_total));
  assign v_passed   = v_clamped[STATE_BITS-1:0];
  assign i_passed   = i_clamped[STATE_BITS-1:0];

  // The pool words change whenever a lane lands, so the input adder sees
  // them only while INPUT holds a trip
  assign x_input    = normal && stage_valid[INPUT] && stage_final[INPUT] ? pool_x[stage_entry[INPUT]] : '0;
  assign i_input    = saturate(34'(i_passed) + 34'(x_input));
  assign trip_clamp = v_clamped[STATE_BITS] || i_clamped[STATE_BITS] || i_input[STATE_BITS];
  assign trip_spike = normal && stage_final[THRESHOLD] && v_passed >= $signed(threshold);
  assign v_final    = trip_spike ? $signed(v_reset) : v_passed;

  always_comb begin
    input_id  = '0;
    input_clamped = 1'b0;
    for (int e = 0; e < POOL; e++) begin
      if (input_hot[e]) begin
        input_id  = input_id | pool_id[e];
        input_clamped = input_clamped || pool_clamped[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // NS write-back
  // --------------------------------------------------------------------------
  // Word 2n+1 first, then V after the threshold
  logic [NEURON_BITS-1:0] write_id;
  logic                   write_odd;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ns_we   <= 1'b0;
      sat_inc <= 1'b0;
    end else begin
      ns_we   <= stage_valid[INPUT] || stage_valid[THRESHOLD];
      sat_inc <= stage_valid[INPUT] && stage_final[INPUT] && (input_clamped || trip_clamp);
    end
  end

  always_ff @(posedge stage_clk[INPUT] or negedge rst_n) begin
    if (!rst_n) begin
      write_id <= '0;
    end else begin
      write_id <= input_id;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
    end else begin
      write_odd <= stage_valid[INPUT];
    end
  end

  always_ff @(posedge write_clk) begin
    if (stage_valid[INPUT]) begin
      ns_wdata <= {stamp_finish[7:0], i_input[STATE_BITS-1:0]};
    end else begin
      ns_wdata <= {stamp_finish[15:8], v_final};
    end
  end

  assign ns_waddr = {write_id, write_odd};

  // --------------------------------------------------------------------------
  // Ring access to NS
  // --------------------------------------------------------------------------
  // Quiet only while no neuron lies between its first NS read and its last
  // write-back
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ns_quiet <= 1'b1;
    end else begin
      ns_quiet <= !(|started_next);
    end
  end

endmodule
