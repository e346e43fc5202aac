// ============================================================================
// snn_row_fetch_tb.sv : row fetch and skid buffer, unit testbench
// ============================================================================

`timescale 1ns/1ps

module snn_row_fetch_tb;

  import snn_pkg::*;

  localparam real PERIOD_NS   = 7.5;
  localparam int  SKID_DEPTH  = 3;
  localparam int  WATCHDOG    = 2000;
  localparam int  ERROR_LINES = 20;

  // Least traffic through each skid entry for a passing run
  localparam int  LEAST_STORES = 200;

  typedef enum int {
    READY_ALWAYS,
    READY_STALLS,
    READY_RANDOM,
    READY_DECODE
  } ready_mode_t;

  typedef struct {
    logic [STEP_BITS-1:0] step;
    logic [4:0]           len;
    logic [8:0]           addr;
  } event_t;

  typedef struct {
    logic [8:0]           addr;
    logic [STEP_BITS-1:0] step;
  } read_t;

  typedef struct {
    logic [SYN_BITS-1:0] data;
    logic [2:0]          step;
    longint              arrival;
    logic [2:0]          entries;
    bit                  reported;
  } word_t;

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;

  logic                 head_valid;
  logic [STEP_BITS-1:0] head_step;
  logic [4:0]           head_len;
  logic [8:0]           head_addr;
  logic                 pop;
  logic                 stream_ok;
  logic [STEP_BITS-1:0] stream_step;

  logic                 syn_en;
  logic [8:0]           syn_addr;
  logic [SYN_BITS-1:0]  syn_rdata_q;

  logic                 word_valid;
  logic [SYN_BITS-1:0]  word_data;
  logic [2:0]           word_step;
  logic                 word_ready;
  logic [1:0]           inflight;

  snn_row_fetch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_step   (head_step),
    .head_len    (head_len),
    .head_addr   (head_addr),
    .pop         (pop),
    .stream_ok   (stream_ok),
    .stream_step (stream_step),
    .syn_en      (syn_en),
    .syn_addr    (syn_addr),
    .syn_rdata_q (syn_rdata_q),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_step   (word_step),
    .word_ready  (word_ready),
    .inflight    (inflight)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Random source
  // ==========================================================================
  int unsigned random_state;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    int unsigned value;
    value = draw();
    return value % limit;
  endfunction

  function automatic bit percent(int unsigned chance);
    int unsigned value;
    value = below(100);
    return value < chance;
  endfunction

  // The low nine bits hold the address, so no two words are alike
  function automatic logic [SYN_BITS-1:0] fresh_word(logic [8:0] addr);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = draw();
    lower = draw();
    return {upper, lower[31:9], addr};
  endfunction

  // ==========================================================================
  // Synapse store and read register, as in the tile
  // ==========================================================================
  // The macro captures the address at the edge that ends a syn_en cycle, and
  // syn_rdata_q takes its output one edge later behind the read gate. Ring
  // accesses take the cycles without a fetch read, and a ring read replaces
  // syn_rdata_q like any other.
  logic [SYN_BITS-1:0] memory [SYN_WORDS];
  logic [SYN_BITS-1:0] syn_rdata;
  logic                syn_read_d;
  logic                syn_read_clk;

  logic                ring_req;
  logic                ring_we;
  logic [8:0]          ring_addr;
  logic [SYN_BITS-1:0] ring_wdata;
  logic                ring_grant;

  assign ring_grant = ring_req & ~syn_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_read_d <= 1'b0;
    end else begin
      syn_read_d <= syn_en | (ring_grant & ~ring_we);
    end
  end

  snn_clock_gate u_syn_read_gate (
    .clk         (clk),
    .enable      (syn_read_d),
    .test_enable (scan_en),
    .gclk        (syn_read_clk)
  );

  always_ff @(posedge syn_read_clk) begin
    syn_rdata_q <= syn_rdata;
  end

  // Output of a cycle without a read is junk, so nothing may use it
  task automatic macro_cycle();
    logic [SYN_BITS-1:0] junk;
    junk = fresh_word(9'd0);
    if (syn_en === 1'b1) begin
      syn_rdata <= memory[syn_addr];
    end else if (ring_grant === 1'b1 && ring_we === 1'b0) begin
      syn_rdata <= memory[ring_addr];
    end else begin
      syn_rdata <= junk;
    end
    if (ring_grant === 1'b1 && ring_we === 1'b1) begin
      memory[ring_addr] = ring_wdata;
    end
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================
  read_t  reads_due[$];
  word_t  words_out[$];
  event_t source[$];
  int     tag_words[2];
  bit     read_expected;
  bit     checking;
  bit     head_taken;
  bit     word_taken;
  bit     ring_done;
  longint cycle;
  longint last_progress;
  int     errors;

  // Traffic counts
  int     events_popped;
  int     words_read;
  int     words_taken;
  int     phase_words;

  // Skid coverage, from the expected occupancy
  int                  stored    [SKID_DEPTH];
  int                  moved     [SKID_DEPTH];
  logic [SYN_BITS-1:0] seen_one  [SKID_DEPTH];
  logic [SYN_BITS-1:0] seen_zero [SKID_DEPTH];
  logic [2:0]          step_one  [SKID_DEPTH];
  logic [2:0]          step_zero [SKID_DEPTH];
  int                  passed_straight;
  int                  through_last;
  int                  full_cycles;
  int                  ring_reads_held;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("  cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void clear_expected();
    reads_due.delete();
    words_out.delete();
    tag_words[0]  = 0;
    tag_words[1]  = 0;
    read_expected = 1'b0;
    head_taken    = 1'b0;
    word_taken    = 1'b0;
  endfunction

  // ==========================================================================
  // Checks at every rising edge
  // ==========================================================================
  task automatic check_cycle();
    read_t  due;
    word_t  word;
    word_t  held;
    int     outstanding;
    int     skid_words;
    int     slot;
    bit     valid_expected;
    bit     take;
    bit     match;
    bit     pop_expected;
    bit     room;

    if ($isunknown({pop, syn_en, word_valid, inflight})) begin
      fail($sformatf("control output unknown: pop %b syn_en %b word_valid %b inflight %b", pop, syn_en, word_valid,
                     inflight));
    end

    // Read issue, row words in order
    if (syn_en !== read_expected) begin
      fail($sformatf("syn_en %b, expected %b (%0d words due, %0d outstanding)", syn_en, read_expected,
                     reads_due.size(), words_out.size()));
    end
    if (syn_en === 1'b1) begin
      if (reads_due.size() == 0) begin
        fail($sformatf("read of %0d with no row word due", syn_addr));
      end else begin
        due = reads_due.pop_front();
        if (syn_addr !== due.addr) begin
          fail($sformatf("read of %0d, expected %0d", syn_addr, due.addr));
        end
        word.data     = memory[due.addr];
        word.step     = due.step[2:0];
        word.arrival  = cycle + 2;
        word.entries  = '0;
        word.reported = 1'b0;
        words_out.push_back(word);
        words_read++;
      end
    end
    outstanding = words_out.size();
    if (outstanding > SKID_DEPTH) begin
      fail($sformatf("%0d words read and not taken", outstanding));
    end

    // Step tags of popped words not yet taken
    for (int tag = 0; tag < 2; tag++) begin
      if (inflight[tag] !== (tag_words[tag] != 0)) begin
        fail($sformatf("inflight[%0d] %b with %0d words of the tag", tag, inflight[tag], tag_words[tag]));
      end
    end

    // Oldest word at the hand-off once its data is registered
    skid_words = 0;
    foreach (words_out[i]) begin
      if (words_out[i].arrival < cycle) begin
        skid_words++;
      end
    end
    valid_expected = outstanding != 0 && words_out[0].arrival <= cycle;
    if (word_valid !== valid_expected) begin
      fail($sformatf("word_valid %b, expected %b", word_valid, valid_expected));
    end

    // A wrong word counts in every cycle and is printed once
    if (valid_expected && (word_data !== words_out[0].data || word_step !== words_out[0].step)) begin
      if (words_out[0].reported) begin
        errors++;
      end else begin
        fail($sformatf("wrong word: %016h step %0d, expected %016h step %0d (word of SYN %0d, skid entries %b)",
                       word_data, word_step, words_out[0].data, words_out[0].step, words_out[0].data[8:0],
                       words_out[0].entries));
        held          = words_out[0];
        held.reported = 1'b1;
        words_out[0]  = held;
      end
    end
    take = word_valid === 1'b1 && word_ready === 1'b1;

    // Skid occupancy in the design
    if (dut.skid_valid !== 3'((1 << skid_words) - 1)) begin
      fail($sformatf("skid_valid %b with %0d words held", dut.skid_valid, skid_words));
    end

    // Skid moves at this edge
    if (skid_words == SKID_DEPTH) begin
      full_cycles++;
    end
    if (take && skid_words > 0) begin
      moved[0]++;
      for (int i = 1; i < skid_words; i++) begin
        moved[i]++;
        held              = words_out[i];
        held.entries[i-1] = 1'b1;
        words_out[i]      = held;
      end
    end
    if (outstanding > skid_words && words_out[skid_words].arrival == cycle) begin
      if (take && skid_words == 0) begin
        passed_straight++;
      end else begin
        slot = take ? skid_words - 1 : skid_words;
        stored[slot]++;
        held                  = words_out[skid_words];
        held.entries[slot]    = 1'b1;
        words_out[skid_words] = held;
        seen_one[slot]       |= held.data;
        seen_zero[slot]      |= ~held.data;
        step_one[slot]       |= held.step;
        step_zero[slot]      |= ~held.step;
      end
    end

    if (take) begin
      word = words_out.pop_front();
      tag_words[word.step[0]]--;
      if (word.entries[SKID_DEPTH-1]) begin
        through_last++;
      end
      words_taken++;
      phase_words++;
      word_taken    = 1'b1;
      last_progress = cycle;
    end

    // Head event taken once the last row word is read
    match        = head_valid === 1'b1 && stream_ok === 1'b1 && head_step === stream_step;
    pop_expected = reads_due.size() == 0 && match;
    if (pop !== pop_expected) begin
      fail($sformatf("pop %b, expected %b (%0d words due, head step %0d, stream %b step %0d)", pop, pop_expected,
                     reads_due.size(), head_step, stream_ok, stream_step));
    end
    if (pop_expected) begin
      for (int i = 0; i < head_len; i++) begin
        due.addr = head_addr + 9'(i);
        due.step = head_step;
        reads_due.push_back(due);
      end
      tag_words[head_step[0]] += head_len;
      events_popped++;
      head_taken    = 1'b1;
      last_progress = cycle;
    end

    // Next read while fewer than three words stay outstanding
    room          = outstanding - int'(take) < SKID_DEPTH;
    read_expected = room && reads_due.size() != 0;

    if (ring_grant === 1'b1 && ring_we === 1'b0 && outstanding > 0) begin
      ring_reads_held++;
    end
  endtask

  // Nothing leaves the unit while it is in reset
  task automatic check_reset_cycle();
    if ({pop, syn_en, word_valid, inflight} !== 5'b0) begin
      fail($sformatf("in reset: pop %b syn_en %b word_valid %b inflight %b", pop, syn_en, word_valid, inflight));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (rst_n === 1'b1) begin
        check_cycle();
      end else begin
        check_reset_cycle();
      end
      if (ring_grant === 1'b1) begin
        ring_done = 1'b1;
      end
    end
    macro_cycle();
  end

  // ==========================================================================
  // Drive at every falling edge
  // ==========================================================================
  ready_mode_t          ready_mode;
  int                   ready_percent;
  int                   gap_percent;
  int                   ring_percent;
  bit                   driving;

  int                   stall_left;
  int                   run_left;
  bit                   lower_issued;
  bit                   conflict_seen;
  int                   gap_left;
  int                   step_wait;
  int                   step_early;
  logic [STEP_BITS-1:0] step_target;
  int                   ring_idle;

  task automatic drive_ready();
    bit lanes_free;
    bit conflict;

    case (ready_mode)
      READY_ALWAYS: begin
        word_ready = 1'b1;
      end

      // Long stops with short bursts fill all three entries
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          word_ready = 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          word_ready = 1'b1;
        end else begin
          stall_left = 4 + below(36);
          run_left   = 1 + below(4);
          word_ready = 1'b0;
        end
      end

      READY_RANDOM: begin
        word_ready = percent(ready_percent);
      end

      // A word whose synapses share a bank takes two cycles
      READY_DECODE: begin
        if (word_taken) begin
          lower_issued = 1'b0;
        end else if (conflict_seen) begin
          lower_issued = 1'b1;
        end
        lanes_free    = percent(ready_percent);
        conflict      = word_valid === 1'b1 && word_data[0] === word_data[32];
        conflict_seen = conflict && lanes_free && !lower_issued;
        word_ready    = lanes_free && (!conflict || lower_issued);
      end
    endcase
    word_taken = 1'b0;
  endtask

  // Step control: stream_ok falls the cycle after a head of another step
  // appears, and the new step streams some cycles later
  task automatic drive_stream();
    if (step_wait > 0) begin
      step_wait--;
      if (step_wait <= step_early) begin
        stream_step = step_target;
      end
      if (step_wait == 0) begin
        stream_ok = 1'b1;
      end
    end else if (head_valid && !head_taken && (!stream_ok || head_step != stream_step)) begin
      stream_ok   = 1'b0;
      step_target = head_step;
      step_wait   = 1 + below(10);
      step_early  = below(3);
    end
  endtask

  task automatic drive_head();
    event_t next;

    if (head_valid && !head_taken) begin
      return;
    end
    head_taken = 1'b0;
    if (gap_left == 0 && source.size() != 0 && percent(gap_percent)) begin
      gap_left = 1 + below(8);
    end
    if (gap_left > 0 || source.size() == 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end
      head_valid = 1'b0;
      head_step  = 16'(draw());
      head_len   = 5'(draw());
      head_addr  = 9'(draw());
    end else begin
      next       = source.pop_front();
      head_valid = 1'b1;
      head_step  = next.step;
      head_len   = next.len;
      head_addr  = next.addr;
    end
  endtask

  task automatic drive_ring();
    logic [8:0] addr;

    if (ring_done) begin
      ring_done = 1'b0;
      ring_req  = 1'b0;
      ring_idle = below(6);
    end else if (!ring_req) begin
      if (ring_idle > 0) begin
        ring_idle--;
      end else if (percent(ring_percent)) begin
        addr       = 9'(draw());
        ring_req   = 1'b1;
        ring_we    = percent(30);
        ring_addr  = addr;
        ring_wdata = fresh_word(addr);
      end
    end
  endtask

  always @(negedge clk) begin
    if (driving) begin
      drive_ready();
      drive_stream();
      drive_head();
      drive_ring();
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  logic [STEP_BITS-1:0] last_step;

  task automatic add_events(int count, int step_percent, int empty_percent);
    event_t next;
    int     roll;

    for (int e = 0; e < count; e++) begin
      roll = below(100);
      if (roll < step_percent) begin
        roll = below(100);
        if (roll < 70) begin
          last_step += 16'd1;
        end else if (roll < 95) begin
          last_step += 16'(2 + below(6));
        end else begin
          last_step += 16'(8 + below(8184));
        end
      end
      roll = below(100);
      if (roll < empty_percent) begin
        next.len = 5'd0;
      end else if (roll < 50) begin
        next.len = 5'(1 + below(3));
      end else if (roll < 80) begin
        next.len = 5'(4 + below(9));
      end else begin
        next.len = 5'(13 + below(19));
      end
      next.step = last_step;
      next.addr = 9'(draw());
      source.push_back(next);
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic wait_until_popped(string name);
    while (source.size() != 0 || (head_valid && !head_taken)) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("%s: no word taken and no event popped for %0d cycles", name, WATCHDOG));
        finish_run();
      end
    end
  endtask

  task automatic run_phase(string name, ready_mode_t mode, int ready_chance, int count, int gap_chance,
                           int ring_chance, int step_percent, int empty_percent);
    longint start;

    @(negedge clk);
    ready_mode    = mode;
    ready_percent = ready_chance;
    gap_percent   = gap_chance;
    ring_percent  = ring_chance;
    add_events(count, step_percent, empty_percent);
    start       = cycle;
    phase_words = 0;
    wait_until_popped(name);
    $display("  %7d cycles, %5d events, %6d words taken: %s", cycle - start, count, phase_words, name);
  endtask

  task automatic drain();
    @(negedge clk);
    ready_mode   = READY_ALWAYS;
    ring_percent = 0;
    while (words_out.size() != 0 || reads_due.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG) begin
        fail("drain: words never taken");
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // Called at a falling edge, and every expected word is dropped
  task automatic reset_unit(int cycles);
    driving    = 1'b0;
    rst_n      = 1'b0;
    head_valid = 1'b0;
    stream_ok  = 1'b0;
    ring_req   = 1'b0;
    ring_done  = 1'b0;
    word_ready = 1'b0;
    source.delete();
    clear_expected();
    repeat (cycles) @(negedge clk);
  endtask

  // The first event is offered, and its step streams, in the first cycle
  // after the reset ends
  task automatic release_reset(logic [STEP_BITS-1:0] step);
    event_t next;

    last_step = step;
    add_events(1, 0, 0);
    next = source.pop_front();

    rst_n         = 1'b1;
    head_valid    = 1'b1;
    head_step     = next.step;
    head_len      = next.len == 0 ? 5'd31 : next.len;
    head_addr     = next.addr;
    stream_ok     = 1'b1;
    stream_step   = step;
    step_wait     = 0;
    gap_left      = 0;
    ring_idle     = 0;
    stall_left    = 0;
    run_left      = 0;
    lower_issued  = 1'b0;
    conflict_seen = 1'b0;
    driving       = 1'b1;
    last_progress = cycle;
  endtask

  task automatic reset_with_full_skid();
    @(negedge clk);
    ready_mode   = READY_STALLS;
    ring_percent = 20;
    add_events(50, 10, 10);
    while (!(words_out.size() == SKID_DEPTH && words_out[SKID_DEPTH-1].arrival <= cycle)) begin
      @(negedge clk);
      if (cycle - last_progress > WATCHDOG) begin
        fail("reset: the skid never filled");
        finish_run();
      end
    end
    $display("  reset after cycle %0d with skid_valid %b", cycle, dut.skid_valid);
    reset_unit(3);
    release_reset(16'(draw()));
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================
  task automatic finish_run();
    $display("  %0d events popped, %0d words read, %0d taken", events_popped, words_read, words_taken);
    $display("  Skid entry   stored   moved on   bits 0 and 1   step bits 0 and 1");
    for (int i = 0; i < SKID_DEPTH; i++) begin
      $display("  %0d            %7d   %8d   %2d of %0d        %0d of 3", i, stored[i], moved[i],
               $countones(seen_one[i] & seen_zero[i]), SYN_BITS, $countones(step_one[i] & step_zero[i]));
    end
    $display("  %0d words passed straight, %0d taken after entry %0d, %0d cycles with all entries held", passed_straight,
             through_last, SKID_DEPTH - 1, full_cycles);
    $display("  %0d ring reads while words were outstanding", ring_reads_held);

    // Coverage the run must reach
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (stored[i] < LEAST_STORES || moved[i] < LEAST_STORES) begin
        fail($sformatf("skid entry %0d stored %0d and moved on %0d words, fewer than %0d", i, stored[i], moved[i],
                       LEAST_STORES));
      end
      if ((seen_one[i] & seen_zero[i]) !== '1 || (step_one[i] & step_zero[i]) !== '1) begin
        fail($sformatf("skid entry %0d did not hold every data and step bit at 0 and 1", i));
      end
    end
    if (through_last < LEAST_STORES || passed_straight < LEAST_STORES || ring_reads_held < LEAST_STORES) begin
      fail("too few words through the last entry or straight through, or too few ring reads in traffic");
    end

    if (errors > 0) begin
      $display("  %0d errors", errors);
      $display("FETCH-UNIT FAIL");
      $fatal(1, "row fetch checks failed");
    end
    $display("FETCH-UNIT PASS");
    $finish;
  endtask

  initial begin
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end

    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    driving         = 1'b0;
    scan_en         = 1'b0;
    events_popped   = 0;
    words_read      = 0;
    words_taken     = 0;
    passed_straight = 0;
    through_last    = 0;
    full_cycles     = 0;
    ring_reads_held = 0;
    foreach (stored[i]) begin
      stored[i]    = 0;
      moved[i]     = 0;
      seen_one[i]  = '0;
      seen_zero[i] = '0;
      step_one[i]  = '0;
      step_zero[i] = '0;
    end
    for (int a = 0; a < SYN_WORDS; a++) begin
      memory[a] = fresh_word(9'(a));
    end
    ring_we    = 1'b0;
    ring_addr  = '0;
    ring_wdata = '0;

    $display("  seed %0d", seed);
    reset_unit(4);
    checking = 1'b1;
    release_reset(16'(draw()));

    run_phase("stream", READY_ALWAYS, 100, 300, 0, 0, 3, 5);
    run_phase("stalls", READY_STALLS, 0, 400, 10, 30, 10, 10);
    run_phase("ready 10%", READY_RANDOM, 10, 200, 10, 20, 10, 10);
    run_phase("ready 30%", READY_RANDOM, 30, 200, 10, 20, 10, 10);
    run_phase("ready 50%", READY_RANDOM, 50, 200, 10, 20, 10, 10);
    run_phase("ready 70%", READY_RANDOM, 70, 200, 10, 20, 10, 10);
    run_phase("ready 90%", READY_RANDOM, 90, 200, 10, 20, 10, 10);
    run_phase("bank pairs", READY_DECODE, 85, 300, 5, 20, 10, 10);
    reset_with_full_skid();
    run_phase("after reset", READY_RANDOM, 50, 200, 10, 20, 10, 10);
    run_phase("stalls again", READY_STALLS, 0, 300, 10, 30, 10, 10);
    drain();
    finish_run();
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 400_000);
    fail("watchdog: run did not end");
    finish_run();
  end

endmodule
