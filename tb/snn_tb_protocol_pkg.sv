// ============================================================================
// snn_tb_protocol_pkg.sv : directed runs from the protocol models
// ============================================================================

package snn_tb_protocol_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_pkg::*;
  import snn_model_pkg::*;
  import snn_tb_pkg::*;
  import snn_tb_runs_pkg::*;

  // Propagators that move I into V and clear I. After an update, I holds the
  // input of that step alone and V the I of the update before, as long as no
  // more than 256 steps lie between them.
  localparam logic [47:0] SHIFT = {16'h0000, 16'hFFFF, 16'h0000};

  localparam int V_RESET_MARK      = -1234;

  // Rising clk edge after the release of rst_n on which ev_ready rises
  localparam int EV_READY_EDGE     = 22;

  // Longest wait between two accepted events that still counts as flowing
  localparam int FLOW_GAP          = 600;

  // Output register hold and event spacing of the held-spike case
  localparam int HELD_CYCLES       = 1 << 15;
  localparam int HELD_GAP          = (1 << 13) - 1;

  // Spikes of one step that a tile's FIFO at the top holds, with margin,
  // and the bound on their crossing
  localparam int HELD_STEP_SPIKES  = 14;
  localparam int HELD_STEP_NEURON  = 40;
  localparam int HELD_STEP_CYCLES  = 3000;

  localparam int FORCED_NEURONS    = 6;
  localparam int FORCED_NEURON     = 40;
  localparam int FORCED_WAIT       = 15;

  localparam int LANES_FULL_EVENTS = 96;
  localparam int LANES_FULL_TOUCH  = 14;

  localparam int JUMP[2]           = '{5, 9};

  // First step of protocol_update, which sets the refresh base, and its
  // last propagator entry loaded
  localparam int FIRST_STEP        = 600;
  localparam int UPDATE_PT_LAST    = 255;

  // Words of delay-1 synapses into slot s, two neurons a word
  localparam int TOUCHED_WORDS[4]  = '{12, 24, 4, 1};

  // P(256) that moves V + I into V and clears I, and a start state whose
  // first pass clamps V
  localparam logic [47:0] CLAMP_FIRST   = {16'h0000, 16'hFFFF, 16'hFFFF};
  localparam int          CLAMP_START   = 6000000;
  localparam int          CLAMP_ELAPSED = 300;
  localparam int          CLAMP_NEURON  = 90;

  // P(256) that adds I into V and keeps I, so a large I clamps V in every
  // pass
  localparam logic [47:0] CLAMP_EVERY   = {16'hFFFF, 16'hFFFF, 16'hFFFF};

  typedef struct {
    string       test;
    int          tile;
    int          neuron;
    logic [15:0] stamp;
    bit          i_known;
    int          i;
    bit          v_known;
    int          v;
  } state_expectation_t;

  typedef struct {
    longint cycle;
    int     tile;
    int     neuron;
    longint step;
  } spike_record_t;

  class snn_protocol_runs extends snn_runs;

    spike_record_t      spike_log[$];
    longint             accept_log[$];
    longint             stalled_cycles;
    bit                 ready_toggle;
    state_expectation_t expectations[$];
    int                 spike_watch[int];
    int                 spike_expected[longint];

    function new(virtual snn_tb_if bus);
      super.new(bus);
      ready_toggle   = 1'b0;
      stalled_cycles = 0;
    endfunction

    // ========================================================================
    // Monitor
    // ========================================================================

    // Samples 1 ns after the bench has driven the falling edge, so a beat
    // seen here is the one that the next rising edge takes
    task monitor();
      int accepted;

      accepted = 0;
      forever begin
        @(negedge vif.clk);
        #1;
        if (outputs_judged && vif.rst_n && vif.sp_valid) begin
          if (vif.sp_ready)
            spike_log.push_back('{cycle, int'(vif.sp_data[8:7]), int'(vif.sp_data[6:0]),
                                  scoreboard.extend({1'b0, vif.sp_data[23:9]}, 15)});
          else
            stalled_cycles++;
        end
        if (events_accepted < accepted)
          accepted = 0;
        while (accepted < events_accepted) begin
          accept_log.push_back(cycle);
          accepted++;
        end
        if (ready_toggle)
          ready_hold = !ready_hold;
      end
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    // Every neuron at rest, the shift propagators and the registers in every
    // tile
    task setup(int threshold, int v_reset, int pt_last);
      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, threshold, v_reset);
        for (int e = 0; e <= pt_last; e++)
          queue_pt_entry(k, e, SHIFT);
        for (int n = 0; n < N_NEURONS; n++)
          queue_neuron(k, n, 16'd0, 0, 0);
      end
      syn_next = '{default: 0};
      configure();
      wait_ev_ready();
      fork
        monitor();
      join_none
    endtask

    // Nonzero weight of random sign
    function int test_weight(int low, int high);
      int magnitude;

      magnitude = random.range(low, high);
      return random.chance(50) ? -magnitude : magnitude;
    endfunction

    // A synapse to a random neuron of one bank, from first to first + 2 * 15
    function logic [31:0] bank_synapse(int first, int min_delay, int max_delay);
      int target;
      int delay;

      target = first + 2 * random.range(0, 15);
      delay  = random.range(min_delay, max_delay);
      return synapse(target, delay, test_weight(100, 3000));
    endfunction

    // Lower synapse to an even neuron and upper to an odd one, so the word
    // keeps both lanes busy for one cycle
    function logic [63:0] busy_word(int first, int min_delay, int max_delay);
      logic [31:0] lower;

      lower = bank_synapse(first, min_delay, max_delay);
      return synapse_word(lower, bank_synapse(first + 1, min_delay, max_delay));
    endfunction

    function logic [13:0] no_row();
      return row(0, 0);
    endfunction

    // The next step after the last one queued, past a quiet point
    function longint next_step();
      return queued_step + 1;
    endfunction

    // Ends a test at a quiet point without reading the counters
    task settle();
      send_empty(queued_step + 8);
      wait_quiet();
    endtask

    // Waits until every queued event is taken, with a bound on each wait
    task wait_flowing(string test, int gap_limit, output int longest);
      longint last;
      int     taken;

      last    = cycle;
      taken   = events_accepted;
      longest = 0;
      while (event_queue.size() > 0) begin
        @(negedge vif.clk);
        if (events_accepted != taken) begin
          if (int'(cycle - last) > longest)
            longest = int'(cycle - last);
          last  = cycle;
          taken = events_accepted;
        end else if (cycle - last > gap_limit) begin
          fail($sformatf("%s: no event taken for %0d cycles, %0d events still waiting from step %0d", test,
                         gap_limit, event_queue.size(), event_step_queue[0]));
        end
      end
    endtask

    // ========================================================================
    // Checks
    // ========================================================================

    function void expect_state(string test, int tile, int neuron, longint stamp, bit i_known, int i,
                               bit v_known, int v);
      expectations.push_back('{test, tile, neuron, 16'(stamp), i_known, i, v_known, v});
    endfunction

    // Each listed neuron must agree with the model and with its closed form
    task check_states();
      logic [31:0] word_v;
      logic [31:0] word_i;
      logic [15:0] stamp;
      int          v;
      int          i;
      int          mismatches;
      int          tile;
      int          neuron;
      string       test;

      foreach (expectations[e]) begin
        read_list.push_back('{tile_node(expectations[e].tile), ring_address(REGION_NS, 2 * expectations[e].neuron), 64'd0});
        read_list.push_back('{tile_node(expectations[e].tile), ring_address(REGION_NS, 2 * expectations[e].neuron + 1),
                              64'd0});
      end
      ring_read_batch();

      mismatches = 0;
      foreach (expectations[e]) begin
        tile   = expectations[e].tile;
        neuron = expectations[e].neuron;
        if (read_status[2 * e] != RING_ST_OK || read_status[2 * e + 1] != RING_ST_OK)
          fail($sformatf("%s: NS read of tile %0d neuron %0d answered %s", expectations[e].test, tile, neuron,
                         status_name(read_status[2 * e])));
        word_v = read_data[2 * e][31:0];
        word_i = read_data[2 * e + 1][31:0];
        stamp  = {word_v[31:24], word_i[31:24]};
        v      = signed_state(word_v);
        i      = signed_state(word_i);
        if (word_v !== model.tiles[tile].ns[2 * neuron] || word_i !== model.tiles[tile].ns[2 * neuron + 1]) begin
          note($sformatf("%s: tile %0d neuron %0d reads %08h %08h, model %08h %08h", expectations[e].test, tile, neuron,
                         word_v, word_i, model.tiles[tile].ns[2 * neuron], model.tiles[tile].ns[2 * neuron + 1]));
          mismatches++;
        end
        if (stamp !== expectations[e].stamp || (expectations[e].i_known && i != expectations[e].i) ||
            (expectations[e].v_known && v != expectations[e].v)) begin
          note($sformatf("%s: tile %0d neuron %0d has stamp %0d V %0d I %0d, expected stamp %0d V %s I %s",
                         expectations[e].test, tile, neuron, stamp, v, i, expectations[e].stamp,
                         expectations[e].v_known ? $sformatf("%0d", expectations[e].v) : "any",
                         expectations[e].i_known ? $sformatf("%0d", expectations[e].i) : "any"));
          mismatches++;
        end
      end
      test = expectations.size() > 0 ? expectations[0].test : "";
      expectations.delete();
      if (mismatches > 0)
        fail($sformatf("%s: %0d neuron states differ from the model or the expected values", test, mismatches));
    endtask

    function void watch_spikes(int tile, int neuron);
      spike_watch[tile * 128 + neuron] = 1;
    endfunction

    function void expect_spike_at(longint step, int tile, int neuron);
      longint entry;

      entry = spike_scoreboard::key(step, tile, neuron);
      if (spike_expected.exists(entry))
        spike_expected[entry] += 1;
      else
        spike_expected[entry] = 1;
    endfunction

    // The spikes of the watched neurons with steps first to last must be
    // exactly the expected ones, each as often as expected
    function void check_spikes(string test, longint first, longint last);
      int     seen[longint];
      longint entry;
      int     mismatches;

      foreach (spike_log[j]) begin
        if (spike_log[j].step >= first && spike_log[j].step <= last &&
            spike_watch.exists(spike_log[j].tile * 128 + spike_log[j].neuron)) begin
          entry = spike_scoreboard::key(spike_log[j].step, spike_log[j].tile, spike_log[j].neuron);
          if (seen.exists(entry))
            seen[entry] += 1;
          else
            seen[entry] = 1;
        end
      end

      mismatches = 0;
      foreach (spike_expected[e]) begin
        if (!seen.exists(e) || seen[e] != spike_expected[e]) begin
          if (mismatches < 10)
            note($sformatf("%s: tile %0d neuron %0d spiked %0d times at step %0d, expected %0d", test, (e >> 7) & 3,
                           e & 127, seen.exists(e) ? seen[e] : 0, e >>> 9, spike_expected[e]));
          mismatches++;
        end
      end
      foreach (seen[e]) begin
        if (!spike_expected.exists(e)) begin
          if (mismatches < 10)
            note($sformatf("%s: tile %0d neuron %0d spiked %0d times at step %0d, expected never", test, (e >> 7) & 3,
                           e & 127, seen[e], e >>> 9));
          mismatches++;
        end
      end
      spike_watch.delete();
      spike_expected.delete();
      if (mismatches > 0)
        fail($sformatf("%s: %0d spikes of the watched neurons differ from the expected ones", test, mismatches));
    endfunction

    // Position in the spike log of the first or last spike that matches, or -1
    function int find_spike(int tile, int neuron, longint step, bit last);
      int found;

      found = -1;
      foreach (spike_log[j])
        if (spike_log[j].tile == tile && (neuron < 0 || spike_log[j].neuron == neuron) && spike_log[j].step == step)
          if (found < 0 || last)
            found = j;
      return found;
    endfunction

    function longint model_spikes();
      longint total;

      total = 0;
      for (int k = 0; k < N_TILES; k++)
        total += longint'(model.tiles[k].spikes);
      return total;
    endfunction

    // ========================================================================
    // Run: protocol_merge
    // ========================================================================

    // First event after a core reset at step 40000 with no rows, then one
    // event a step. A tile that sent no marker before its first event would
    // leave its watermark invalid and hold every later event.
    task merge_first();
      int          longest;
      logic [2:0]  status;
      logic [63:0] data;

      // A WRITE is answered once the core has it, not once it is done, and
      // a core reset drops it until then
      for (int k = 0; k < N_TILES; k++) begin
        ring_fetch(tile_node(k), status, data);
        if (status != RING_ST_OK)
          fail($sformatf("merge_first: last load of tile %0d ended %s", k, status_name(status)));
      end
      @(negedge vif.clk);
      core_reset_pulse(RESET_MIN_NS);
      for (int rising = 1; rising <= EV_READY_EDGE; rising++) begin
        @(posedge vif.clk);
        @(negedge vif.clk);
        if (vif.ev_ready !== (rising == EV_READY_EDGE))
          fail($sformatf("merge_first: ev_ready is %b after the rising edge %0d that follows the release of rst_n",
                         vif.ev_ready, rising));
      end
      for (int k = 0; k < N_TILES; k++)
        queue_registers(k, STATE_LOWEST, 0);
      configure();

      send_empty(40000);
      for (int j = 1; j <= 24; j++)
        send_empty(40000 + j);
      wait_flowing("merge_first", FLOW_GAP, longest);
      note($sformatf("merge_first: 25 events taken from step 40000, longest wait %0d cycles", longest));
      settle();
    endtask

    // Tile 0 streams long rows of step s - 2, so its spikes of step s - 1
    // come late, while tile 1 has empty rows and spikes early in step s
    task merge_empty_fifo();
      logic [63:0] words[$];
      logic [31:0] lower;
      int          long_row;
      int          early_row;
      longint      s;
      int          first_event;
      longint      step_s_taken;
      int          last_late;
      int          first_early;

      words.delete();
      for (int j = 0; j < 31; j++) begin
        lower = synapse(32 + 2 * (j % 8), 1, test_weight(100, 3000));
        words.push_back(synapse_word(lower, synapse(33 + 2 * (j % 8), 1, test_weight(100, 3000))));
      end
      long_row = place_row(0, words);
      words.delete();
      lower = synapse(10, 3, test_weight(100, 3000));
      words.push_back(synapse_word(lower, synapse(11, 3, test_weight(100, 3000))));
      early_row = place_row(1, words);
      configure();

      s           = next_step() + 3;
      first_event = accept_log.size();
      send_event(s - 3, no_row(), row(1, early_row), no_row(), no_row());
      repeat (7)
        send_event(s - 2, row(31, long_row), no_row(), no_row(), no_row());
      send_empty(s - 1);
      send_empty(s);
      settle();

      for (int j = 0; j < 16; j++) begin
        watch_spikes(0, 32 + j);
        expect_spike_at(s - 1, 0, 32 + j);
      end
      watch_spikes(1, 10);
      watch_spikes(1, 11);
      expect_spike_at(s, 1, 10);
      expect_spike_at(s, 1, 11);
      check_spikes("merge_empty_fifo", s - 3, s + 7);

      step_s_taken = accept_log[first_event + 9];
      last_late    = find_spike(0, -1, s - 1, 1'b1);
      first_early  = find_spike(1, -1, s, 1'b0);
      if (spike_log[find_spike(0, -1, s - 1, 1'b0)].cycle - step_s_taken < 100)
        fail($sformatf("merge_empty_fifo: tile 0's first spike of step %0d left %0d cycles after the event of step %0d, too early for the case",
                       s - 1, spike_log[find_spike(0, -1, s - 1, 1'b0)].cycle - step_s_taken, s));
      if (first_early < last_late)
        fail($sformatf("merge_empty_fifo: tile 1's spike of step %0d (cycle %0d) left before tile 0's spike of step %0d (cycle %0d)",
                       s, spike_log[first_early].cycle, s - 1, spike_log[last_late].cycle));
      note($sformatf("merge_empty_fifo: event of step %0d taken at cycle %0d, tile 0's spikes of step %0d left by cycle %0d, tile 1's of step %0d from cycle %0d",
                     s, step_s_taken, s - 1, spike_log[last_late].cycle, s, spike_log[first_early].cycle));
    endtask

    // The sink stalls while tile 0 holds a spike of step b + 2 behind the
    // output register, passes an empty update(b + 3), and tile 1 spikes at
    // b + 3. Tile 3's spike of b + 1 fills the output register first.
    task merge_marker_head();
      logic [63:0] words[$];
      int          rows[N_TILES];
      longint      b;
      int          order[3];

      for (int k = 0; k < N_TILES; k++) begin
        if (k == 2)
          continue;
        words.delete();
        words.push_back(synapse_word(synapse(12 + k, k == 3 ? 1 : k + 2, test_weight(100, 3000)), null_synapse(0)));
        rows[k] = place_row(k, words);
      end
      configure();

      ready_hold = 1'b1;
      b = next_step();
      send_event(b, row(1, rows[0]), row(1, rows[1]), no_row(), row(1, rows[3]));
      for (int j = 1; j <= 4; j++)
        send_empty(b + j);
      wait_sent();
      repeat (400) @(negedge vif.clk);
      if (!vif.sp_valid || vif.sp_data[8:7] != 2'd3 || scoreboard.extend({1'b0, vif.sp_data[23:9]}, 15) != b + 1)
        fail($sformatf("merge_marker_head: output register holds valid %b %06h, not tile 3's spike of step %0d",
                       vif.sp_valid, vif.sp_data, b + 1));
      ready_hold = 1'b0;
      settle();

      order[0] = find_spike(3, 15, b + 1, 1'b0);
      order[1] = find_spike(0, 12, b + 2, 1'b0);
      order[2] = find_spike(1, 13, b + 3, 1'b0);
      if (order[0] < 0 || order[1] < 0 || order[2] < 0 || !(order[0] < order[1] && order[1] < order[2]))
        fail($sformatf("merge_marker_head: spikes of steps %0d, %0d and %0d left at log places %0d, %0d and %0d",
                       b + 1, b + 2, b + 3, order[0], order[1], order[2]));
      note($sformatf("merge_marker_head: steps %0d, %0d, %0d left in order after a stall of 400 cycles", b + 1, b + 2,
                     b + 3));
    endtask

    // A spike of step s waits in the output register for 2^15 cycles while
    // events 2^13 - 1 steps apart are offered
    task merge_held_spike();
      logic [63:0] words[$];
      int          spike_row;
      int          late_rows[N_TILES];
      longint      s;
      longint      hold_start;
      logic [31:0] holds[2];
      longint      holds_cycle[2];
      longint      expected_last;
      int          released;

      words.delete();
      words.push_back(synapse_word(synapse(16, 1, test_weight(100, 3000)), null_synapse(0)));
      spike_row = place_row(0, words);
      for (int k = 0; k < N_TILES; k++) begin
        words.delete();
        words.push_back(busy_word(40, 1, 1));
        late_rows[k] = place_row(k, words);
      end
      configure();

      ready_hold = 1'b1;
      s = next_step() + 1;
      send_event(s - 1, row(1, spike_row), no_row(), no_row(), no_row());
      send_empty(s);
      send_empty(s + 1);
      wait_sent();
      repeat (300) @(negedge vif.clk);
      if (!vif.sp_valid || vif.sp_data[8:7] != 2'd0 || scoreboard.extend({1'b0, vif.sp_data[23:9]}, 15) != s)
        fail($sformatf("merge_held_spike: output register holds valid %b %06h, not tile 0's spike of step %0d",
                       vif.sp_valid, vif.sp_data, s));

      // Events at s + 8191 and s + 16382 are inside the window, the one at
      // s + 24573 waits at the head and the skid buffer takes one more
      hold_start  = cycle;
      stall_limit = 2 * HELD_CYCLES;
      for (int j = 1; j <= 5; j++)
        send_empty(s + j * HELD_GAP);
      expected_last = s + 4 * HELD_GAP;
      repeat (4000) @(negedge vif.clk);
      for (int r = 0; r < 2; r++) begin
        if (r == 1)
          while (cycle - hold_start < HELD_CYCLES - 3000)
            @(negedge vif.clk);
        read_list.push_back('{TOP_NODE, ring_address(REGION_COUNTERS, CNT_TOP_HOLDS), 64'd0});
        ring_read_batch();
        holds[r]       = read_data[0][31:0];
        holds_cycle[r] = read_cycle[0];
      end
      while (cycle - hold_start < HELD_CYCLES)
        @(negedge vif.clk);

      if (last_sent_step != expected_last || event_queue.size() != 1)
        fail($sformatf("merge_held_spike: with a spike of step %0d held, events were taken up to step %0d, expected %0d",
                       s, last_sent_step, expected_last));
      if (longint'(holds[1] - holds[0]) < holds_cycle[1] - holds_cycle[0] - 200 ||
          longint'(holds[1] - holds[0]) > holds_cycle[1] - holds_cycle[0] + 200)
        fail($sformatf("merge_held_spike: HOLDS grew by %0d over %0d cycles of a held broadcast", holds[1] - holds[0],
                       holds_cycle[1] - holds_cycle[0]));
      if (!vif.sp_valid || scoreboard.extend({1'b0, vif.sp_data[23:9]}, 15) != s)
        fail($sformatf("merge_held_spike: the spike of step %0d left the output register during the stall", s));

      released   = spike_log.size();
      ready_hold = 1'b0;
      wait_sent();
      stall_limit = 20000;
      send_event(last_sent_step + 1, row(1, late_rows[0]), row(1, late_rows[1]), row(1, late_rows[2]),
                 row(1, late_rows[3]));
      settle();
      if (spike_log.size() <= released || spike_log[released].tile != 0 || spike_log[released].neuron != 16 ||
          spike_log[released].step != s)
        fail($sformatf("merge_held_spike: the first spike after the stall is not tile 0's spike of step %0d", s));
      note($sformatf("merge_held_spike: spike of step %0d held %0d cycles, events taken up to step %0d, HOLDS +%0d in %0d cycles",
                     s, HELD_CYCLES, expected_last, holds[1] - holds[0], holds_cycle[1] - holds_cycle[0]));
    endtask

    // sp_ready toggles every cycle while every tile spikes on every update
    task merge_ready_toggle();
      logic [63:0] words[$];
      logic [31:0] lower;
      int          target;
      int          delay;
      int          rows[N_TILES][3];
      longint      base;
      int          log_start;
      longint      model_start;
      longint      received_start;
      longint      stalled_start;
      int          streak;
      int          longest;

      for (int k = 0; k < N_TILES; k++) begin
        for (int r = 0; r < 3; r++) begin
          words.delete();
          for (int j = 0; j < 8; j++) begin
            target = random.range(0, N_NEURONS - 1);
            delay  = random.range(1, 3);
            lower  = synapse(target, delay, test_weight(100, 3000));
            target = random.range(0, N_NEURONS - 1);
            delay  = random.range(1, 3);
            words.push_back(synapse_word(lower, synapse(target, delay, test_weight(100, 3000))));
          end
          rows[k][r] = place_row(k, words);
        end
      end
      configure();

      log_start      = spike_log.size();
      model_start    = model_spikes();
      received_start = spikes_received;
      stalled_start  = stalled_cycles;
      ready_toggle   = 1'b1;
      base = next_step();
      for (int st = 0; st < 10; st++)
        for (int r = 0; r < 3; r++)
          send_event(base + st, row(8, rows[0][r]), row(8, rows[1][r]), row(8, rows[2][r]), row(8, rows[3][r]));
      settle();
      ready_toggle = 1'b0;
      ready_hold   = 1'b0;

      if (longint'(spikes_received) - received_start != model_spikes() - model_start)
        fail($sformatf("merge_ready_toggle: %0d spikes taken, the model sent %0d",
                       longint'(spikes_received) - received_start, model_spikes() - model_start));
      streak  = 1;
      longest = 1;
      for (int j = log_start + 1; j < spike_log.size(); j++) begin
        streak = (spike_log[j].cycle - spike_log[j - 1].cycle == 2) ? streak + 1 : 1;
        if (streak > longest)
          longest = streak;
      end
      if (longest < 8 || stalled_cycles - stalled_start < 100)
        fail($sformatf("merge_ready_toggle: longest run of spikes on every ready cycle %0d, %0d stalled cycles; the sink never saw full FIFOs",
                       longest, stalled_cycles - stalled_start));
      note($sformatf("merge_ready_toggle: %0d spikes taken once each, longest run on every ready cycle %0d, %0d stalled cycles",
                     model_spikes() - model_start, longest, stalled_cycles - stalled_start));
    endtask

    // Tiles 0 to 2 spike fourteen times at step s, and tile 3 has nothing
    // past its marker of s - 1, so the merge holds all of these spikes. A tile
    // sends its next marker only when a later step starts, so the fourteen
    // spikes must still leave each tile and wait in its FIFO at the top.
    task merge_held_step();
      logic [63:0] words[$];
      int          rows[N_TILES];
      logic [31:0] sent_before[N_TILES];
      logic [31:0] sent[N_TILES];
      bit          all_sent;
      longint      s;
      longint      step_taken;

      for (int k = 0; k < N_TILES - 1; k++) begin
        words.delete();
        for (int j = 0; j < HELD_STEP_SPIKES / 2; j++)
          words.push_back(pair(HELD_STEP_NEURON + 2 * j, 1, test_weight(100, 3000), HELD_STEP_NEURON + 2 * j + 1, 1,
                               test_weight(100, 3000)));
        rows[k] = place_row(k, words);
      end
      configure();
      for (int k = 0; k < N_TILES - 1; k++)
        read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_SPIKES), 64'd0});
      ring_read_batch();
      for (int k = 0; k < N_TILES - 1; k++)
        sent_before[k] = read_data[k][31:0];

      s = next_step() + 1;
      send_event(s - 1, row(HELD_STEP_SPIKES / 2, rows[0]), row(HELD_STEP_SPIKES / 2, rows[1]),
                 row(HELD_STEP_SPIKES / 2, rows[2]), no_row());
      send_empty(s);
      wait_sent();
      step_taken = accept_log[accept_log.size() - 1];

      // Poll each tile's SPIKES counter
      all_sent = 1'b0;
      while (!all_sent) begin
        for (int k = 0; k < N_TILES - 1; k++)
          read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_SPIKES), 64'd0});
        ring_read_batch();
        all_sent = 1'b1;
        for (int k = 0; k < N_TILES - 1; k++) begin
          sent[k] = read_data[k][31:0] - sent_before[k];
          if (sent[k] != HELD_STEP_SPIKES)
            all_sent = 1'b0;
        end
        if (!all_sent && cycle - step_taken > HELD_STEP_CYCLES)
          fail($sformatf("merge_held_step: %0d cycles after the event of step %0d, tiles 0 to 2 had sent %0d, %0d and %0d of their %0d spikes",
                         cycle - step_taken, s, sent[0], sent[1], sent[2], HELD_STEP_SPIKES));
      end
      for (int k = 0; k < N_TILES; k++)
        if (find_spike(k, -1, s, 1'b0) >= 0)
          fail($sformatf("merge_held_step: tile %0d's spike of step %0d left while tile 3's watermark was %0d", k, s,
                         s - 1));

      send_empty(s + 1);
      settle();
      for (int k = 0; k < N_TILES - 1; k++) begin
        for (int n = 0; n < HELD_STEP_SPIKES; n++) begin
          watch_spikes(k, HELD_STEP_NEURON + n);
          expect_spike_at(s, k, HELD_STEP_NEURON + n);
        end
      end
      check_spikes("merge_held_step", s - 1, queued_step);
      note($sformatf("merge_held_step: %0d spikes of step %0d left each of tiles 0 to 2 by cycle %0d after its event, and the merge held them",
                     HELD_STEP_SPIKES, s, cycle - step_taken));
    endtask

    task run_protocol_merge();
      setup(STATE_LOWEST, 0, 255);
      syn_next = '{300, 300, 300, 300};
      merge_first();
      merge_empty_fifo();
      merge_marker_head();
      merge_held_spike();
      merge_ready_toggle();
      merge_held_step();
      flush();
    endtask

    // ========================================================================
    // Run: protocol_lane
    // ========================================================================

    // Two synapses to one entry in words 0 and d of a five-word row, for d = 1
    // to 4 in tiles 0 to 3, first in bank 0 and then in bank 1
    task lane_spacing();
      logic [63:0] words[$];
      logic [31:0] lower;
      logic [31:0] upper;
      int          rows[2][N_TILES];
      int          neuron[2][N_TILES];
      int          sum[2][N_TILES];
      int          weight;
      int          delay;
      longint      s;

      for (int bank = 0; bank < 2; bank++) begin
        for (int k = 0; k < N_TILES; k++) begin
          neuron[bank][k] = 8 + 2 * k + bank;
          sum[bank][k]    = 0;
          delay           = 2 * k + 1;
          words.delete();
          for (int j = 0; j < 5; j++) begin
            weight = test_weight(500, 9000);
            if (j == 0 || j == k + 1) begin
              lower = synapse(neuron[bank][k], delay, weight);
              sum[bank][k] += weight;
            end else begin
              lower = synapse(40 + 2 * j + bank, delay, weight);
            end
            upper = synapse(60 + 2 * j + 1 - bank, delay, test_weight(500, 9000));
            words.push_back(synapse_word(lower, upper));
          end
          rows[bank][k] = place_row(k, words);
        end
      end
      configure();

      s = 500;
      for (int bank = 0; bank < 2; bank++)
        send_event(s, row(5, rows[bank][0]), row(5, rows[bank][1]), row(5, rows[bank][2]), row(5, rows[bank][3]));
      settle();
      for (int bank = 0; bank < 2; bank++)
        for (int k = 0; k < N_TILES; k++)
          expect_state("lane_spacing", k, neuron[bank][k], s + 2 * k + 1, 1'b1, sum[bank][k], 1'b1, 0);
      check_states();
      for (int k = 0; k < N_TILES; k++)
        for (int j = 1; j < 5; j++)
          if (j != k + 1)
            watch_neuron(k, 40 + 2 * j);
      check_neurons();
      note("lane_spacing: sums at spacings 1 to 4 in both banks");
    endtask

    // Three synapses to one entry in consecutive cycles, weights 1, 2 and 4.
    // Tiles 2 and 3 carry them as upper synapses.
    task forward_youngest();
      logic [63:0] words[$];
      logic [31:0] mine;
      logic [31:0] other;
      int          rows[N_TILES];
      int          delay[N_TILES];
      longint      s;

      delay = '{1, 4, 7, 2};
      for (int k = 0; k < N_TILES; k++) begin
        words.delete();
        for (int j = 0; j < 3; j++) begin
          mine  = synapse(20 + k, delay[k], 1 << j);
          other = synapse(70 + 2 * j + (k + 1) % 2, delay[k], test_weight(500, 9000));
          words.push_back(k < 2 ? synapse_word(mine, other) : synapse_word(other, mine));
        end
        rows[k] = place_row(k, words);
      end
      configure();

      s = next_step();
      send_event(s, row(3, rows[0]), row(3, rows[1]), row(3, rows[2]), row(3, rows[3]));
      settle();
      for (int k = 0; k < N_TILES; k++)
        expect_state("forward_youngest", k, 20 + k, s + delay[k], 1'b1, 7, 1'b1, 0);
      check_states();
      note("forward_youngest: input 7 in every tile");
    endtask

    // A delay-1 input to n at s - 1, drained by update(s), then a delay-7
    // input at s + 1 into the same slot. The second round has no event at s.
    task slot_reuse();
      logic [63:0] words[$];
      logic [31:0] mine;
      logic [31:0] other;
      int          first_rows[2][N_TILES];
      int          second_rows[2][N_TILES];
      int          first_weight[2][N_TILES];
      int          second_weight[2][N_TILES];
      int          neuron;
      longint      s;

      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < N_TILES; k++) begin
          neuron = 24 + 4 * round + k;
          first_weight[round][k]  = test_weight(500, 9000);
          second_weight[round][k] = test_weight(500, 9000);
          other = synapse(80 + 2 * k + (neuron + 1) % 2, 2, test_weight(500, 9000));
          words.delete();
          words.push_back(synapse_word(synapse(neuron, 1, first_weight[round][k]), other));
          first_rows[round][k] = place_row(k, words);
          mine  = synapse(neuron, 7, second_weight[round][k]);
          other = synapse(88 + 2 * k + (neuron + 1) % 2, 3, test_weight(500, 9000));
          words.delete();
          words.push_back(k < 2 ? synapse_word(mine, other) : synapse_word(other, mine));
          second_rows[round][k] = place_row(k, words);
        end
      end
      configure();

      for (int round = 0; round < 2; round++) begin
        s = next_step() + 1;
        send_event(s - 1, row(1, first_rows[round][0]), row(1, first_rows[round][1]), row(1, first_rows[round][2]),
                   row(1, first_rows[round][3]));
        if (round == 0)
          send_empty(s);
        send_event(s + 1, row(1, second_rows[round][0]), row(1, second_rows[round][1]), row(1, second_rows[round][2]),
                   row(1, second_rows[round][3]));
        settle();
        for (int k = 0; k < N_TILES; k++)
          expect_state("slot_reuse", k, 24 + 4 * round + k, s + 8, 1'b1, second_weight[round][k], 1'b1,
                       first_weight[round][k]);
        check_states();
      end
      note("slot_reuse: first input at s, the second alone at s + 8, with and without an event at s");
    endtask

    task run_protocol_lane();
      setup(STATE_HIGHEST, 0, 63);
      lane_spacing();
      forward_youngest();
      slot_reuse();
      flush();
    endtask

    // ========================================================================
    // Run: protocol_update
    // ========================================================================

    // A delay-1 synapse to n in the last word of a row at s_r, and an event
    // at s_r + 1 right behind it. The last word differs by tile: lower
    // synapse, upper synapse, upper behind a bank conflict, and both
    // synapses to n.
    task back_to_back_step();
      logic [63:0] words[$];
      logic [31:0] lower;
      logic [31:0] upper;
      int          rows[4][N_TILES];
      int          neuron[4][N_TILES];
      int          sum[4][N_TILES];
      int          weight;
      longint      s;

      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < N_TILES; k++) begin
          neuron[r][k] = 2 * r + (k % 2) + (k < 2 ? 0 : 8);
          words.delete();
          for (int j = 0; j < 7; j++)
            words.push_back(busy_word(64, 2, 7));
          weight      = test_weight(100, 9000);
          sum[r][k] = weight;
          case (k)
            0: begin
              lower = synapse(neuron[r][k], 1, weight);
              upper = bank_synapse(65, 4, 4);
            end
            1: begin
              lower = bank_synapse(64, 4, 4);
              upper = synapse(neuron[r][k], 1, weight);
            end
            2: begin
              lower = bank_synapse(64, 4, 4);
              upper = synapse(neuron[r][k], 1, weight);
            end
            default: begin
              lower = synapse(neuron[r][k], 1, weight);
              weight = test_weight(100, 9000);
              sum[r][k] += weight;
              upper = synapse(neuron[r][k], 1, weight);
            end
          endcase
          words.push_back(synapse_word(lower, upper));
          rows[r][k] = place_row(k, words);
        end
      end
      configure();

      s = FIRST_STEP;
      for (int r = 0; r < 4; r++) begin
        send_event(s + 2 * r, row(8, rows[r][0]), row(8, rows[r][1]), row(8, rows[r][2]), row(8, rows[r][3]));
        send_empty(s + 2 * r + 1);
      end
      settle();
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < N_TILES; k++) begin
          watch_spikes(k, neuron[r][k]);
          expect_spike_at(s + 2 * r + 1, k, neuron[r][k]);
          expect_state("back_to_back_step", k, neuron[r][k], s + 2 * r + 1, 1'b1, sum[r][k], 1'b1, V_RESET_MARK);
        end
      end
      check_spikes("back_to_back_step", s, queued_step);
      check_states();
      note("back_to_back_step: every input seen at the step after its row, in four rounds");
    endtask

    // Delays 1 to 7 to seven neurons at the end of the row of T, then an event
    // at T + 5, and in the second round at T + 9, past the steps that can
    // hold inputs
    task jump_inputs();
      logic [63:0] words[$];
      logic [31:0] lower;
      logic [31:0] upper;
      int          rows[N_TILES];
      int          weight[2][N_TILES][7];
      int          neuron;
      int          length[N_TILES];
      longint      t;

      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < N_TILES; k++) begin
          words.delete();
          if (k < 2)
            for (int j = 0; j < 27; j++)
              words.push_back(busy_word(64, 1, 7));
          for (int m = 0; m < 4; m++) begin
            weight[round][k][2 * m] = test_weight(100, 9000);
            lower = synapse(16 + 8 * round + 2 * m, 2 * m + 1, weight[round][k][2 * m]);
            if (m < 3) begin
              weight[round][k][2 * m + 1] = test_weight(100, 9000);
              upper = synapse(16 + 8 * round + 2 * m + 1, 2 * m + 2, weight[round][k][2 * m + 1]);
            end else begin
              upper = bank_synapse(65, 1, 7);
            end
            words.push_back(synapse_word(lower, upper));
          end
          length[k] = words.size();
          rows[k]   = place_row(k, words);
        end
        configure();

        t = next_step();
        send_event(t, row(length[0], rows[0]), row(length[1], rows[1]), row(length[2], rows[2]),
                   row(length[3], rows[3]));
        send_empty(t + JUMP[round]);
        settle();
        for (int k = 0; k < N_TILES; k++) begin
          for (int d = 1; d <= 7; d++) begin
            neuron = 16 + 8 * round + d - 1;
            watch_spikes(k, neuron);
            expect_spike_at(t + d, k, neuron);
            if (k == 0 || k == 3)
              expect_state("jump_inputs", k, neuron, t + d, 1'b1, weight[round][k][d - 1], 1'b1, V_RESET_MARK);
          end
        end
        check_spikes("jump_inputs", t, queued_step);
        check_states();
      end
      note("jump_inputs: inputs of delays 1 to 7 seen each at its own step across jumps of 5 and 9");
    endtask

    // Touched neurons in both banks of slot s while rows of step s stream:
    // random words, bank conflicts, null synapses and random words by tile
    task update_all();
      logic [63:0] words[$];
      logic [31:0] lower;
      logic [31:0] upper;
      int          touch_rows[N_TILES];
      int          stream_rows[N_TILES];
      int          weight[N_TILES][48];
      longint      s;

      for (int k = 0; k < N_TILES; k++) begin
        words.delete();
        for (int j = 0; j < TOUCHED_WORDS[k]; j++) begin
          weight[k][2 * j]     = test_weight(100, 9000);
          weight[k][2 * j + 1] = test_weight(100, 9000);
          words.push_back(pair(32 + 2 * j, 1, weight[k][2 * j], 33 + 2 * j, 1, weight[k][2 * j + 1]));
        end
        touch_rows[k] = place_row(k, words);

        words.delete();
        for (int j = 0; j < 31; j++) begin
          case (k)
            1: begin
              lower = bank_synapse(64, 1, 7);
              upper = bank_synapse(64, 1, 7);
              words.push_back(synapse_word(lower, upper));
            end
            2: begin
              lower = random.chance(50) ? null_synapse(77) : bank_synapse(80, 1, 7);
              upper = random.chance(50) ? null_synapse(77) : bank_synapse(81, 1, 7);
              words.push_back(synapse_word(lower, upper));
            end
            default:
              words.push_back(busy_word(80, 1, 7));
          endcase
        end
        stream_rows[k] = place_row(k, words);
      end
      configure();

      s = next_step() + 1;
      send_event(s - 1, row(TOUCHED_WORDS[0], touch_rows[0]), row(TOUCHED_WORDS[1], touch_rows[1]),
                 row(TOUCHED_WORDS[2], touch_rows[2]), row(TOUCHED_WORDS[3], touch_rows[3]));
      repeat (4)
        send_event(s, row(31, stream_rows[0]), row(31, stream_rows[1]), row(31, stream_rows[2]), row(31, stream_rows[3]));
      settle();
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < N_NEURONS; n++)
          watch_spikes(k, n);
        for (int j = 0; j < 2 * TOUCHED_WORDS[k]; j++) begin
          expect_spike_at(s, k, 32 + j);
          if (j < 2 || j == 2 * TOUCHED_WORDS[k] - 1)
            expect_state("update_all", k, 32 + j, s, 1'b1, weight[k][j], 1'b1, V_RESET_MARK);
        end
      end
      check_spikes("update_all", s, s);
      check_states();
      note("update_all: every touched neuron updated once at its step, 78 neurons over four tiles");
    endtask

    // Both lanes busy on every cycle of a long step s while fourteen neurons
    // of each tile wait in slot s. Each tile's SPIKES counter must reach them
    // all while its SYN_EVENTS counter, read afterwards, still falls short of
    // the step's synapses.
    task lanes_full();
      logic [63:0] words[$];
      logic [31:0] lower;
      int          touch_rows[N_TILES];
      int          stream_rows[N_TILES][2];
      int          neuron[N_TILES][LANES_FULL_TOUCH];
      longint      spikes_goal[N_TILES];
      longint      synapses_goal[N_TILES];
      bit          done[N_TILES];
      logic [31:0] spikes_read[N_TILES];
      longint      done_cycle[N_TILES];
      int          remaining;
      longint      s;
      longint      stream_start;
      longint      latest;

      for (int k = 0; k < N_TILES; k++) begin
        for (int j = 0; j < LANES_FULL_TOUCH; j++)
          case (k)
            0:       neuron[k][j] = 2 * j;
            1:       neuron[k][j] = 2 * j + 1;
            2:       neuron[k][j] = j;
            default: neuron[k][j] = LANES_FULL_TOUCH + j;
          endcase
        words.delete();
        for (int j = 0; j < LANES_FULL_TOUCH; j += 2) begin
          lower = synapse(neuron[k][j], 1, test_weight(100, 9000));
          words.push_back(synapse_word(lower, synapse(neuron[k][j + 1], 1, test_weight(100, 9000))));
        end
        touch_rows[k] = place_row(k, words);
        for (int r = 0; r < 2; r++) begin
          words.delete();
          for (int j = 0; j < 31; j++)
            words.push_back(busy_word(64, 1, 7));
          stream_rows[k][r] = place_row(k, words);
        end
        spikes_goal[k]   = longint'(model.tiles[k].spikes) + LANES_FULL_TOUCH;
        synapses_goal[k] = longint'(model.tiles[k].syn_events) + LANES_FULL_TOUCH + 62 * LANES_FULL_EVENTS;
      end
      configure();

      s = next_step() + 1;
      send_event(s - 1, row(7, touch_rows[0]), row(7, touch_rows[1]), row(7, touch_rows[2]), row(7, touch_rows[3]));
      for (int e = 0; e < LANES_FULL_EVENTS; e++)
        send_event(s, row(31, stream_rows[0][e % 2]), row(31, stream_rows[1][e % 2]), row(31, stream_rows[2][e % 2]),
                   row(31, stream_rows[3][e % 2]));
      while (events_accepted == 0 || last_sent_step != s)
        @(negedge vif.clk);
      stream_start = cycle;

      done      = '{default: 1'b0};
      remaining = N_TILES;
      while (remaining > 0) begin
        for (int k = 0; k < N_TILES; k++)
          read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_SPIKES), 64'd0});
        ring_read_batch();
        foreach (spikes_read[k])
          spikes_read[k] = read_data[k][31:0];
        for (int k = 0; k < N_TILES; k++)
          read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_SYN_EVENTS), 64'd0});
        ring_read_batch();
        for (int k = 0; k < N_TILES; k++) begin
          if (done[k])
            continue;
          if (longint'(read_data[k][31:0]) >= synapses_goal[k])
            fail($sformatf("lanes_full: tile %0d had sent %0d of its %0d spikes of step %0d when its stream ended",
                           k, longint'(spikes_read[k]) - (spikes_goal[k] - LANES_FULL_TOUCH), LANES_FULL_TOUCH, s));
          if (longint'(spikes_read[k]) == spikes_goal[k]) begin
            done[k]       = 1'b1;
            done_cycle[k] = read_cycle[k];
            remaining--;
          end
        end
      end
      latest = 0;
      for (int k = 0; k < N_TILES; k++)
        if (done_cycle[k] - stream_start > latest)
          latest = done_cycle[k] - stream_start;
      settle();
      for (int k = 0; k < N_TILES; k++) begin
        for (int j = 0; j < LANES_FULL_TOUCH; j++) begin
          watch_spikes(k, neuron[k][j]);
          expect_spike_at(s, k, neuron[k][j]);
        end
      end
      check_spikes("lanes_full", s - 1, queued_step);
      note($sformatf("lanes_full: every tile's spikes of step %0d sent while the step streamed, all seen by cycle %0d of %0d words",
                     s, latest, 31 * LANES_FULL_EVENTS));
    endtask

    // Sixty touched neurons in slot s, and delay-7 synapses into the same slot
    // in the first event of s + 1: to all sixty in tiles 0 and 1, to two in
    // tiles 2 and 3, whose threshold is raised so V keeps the input of s.
    // The second round has no event at s.
    task long_update();
      logic [63:0] words[$];
      int          first_rows[N_TILES];
      int          second_rows[N_TILES];
      int          second_length[N_TILES];
      int          first_weight[N_TILES][60];
      int          second_weight[N_TILES][60];
      int          pick[N_TILES];
      int          sample[4];
      longint      s;

      for (int k = 2; k < N_TILES; k++)
        queue_registers(k, STATE_HIGHEST, 0);
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < 60; n++) begin
          first_weight[k][n]  = test_weight(100, 9000);
          second_weight[k][n] = test_weight(100, 9000);
        end
        words.delete();
        for (int j = 0; j < 30; j++)
          words.push_back(pair(2 * j, 1, first_weight[k][2 * j], 2 * j + 1, 1, first_weight[k][2 * j + 1]));
        first_rows[k] = place_row(k, words);
        pick[k] = k < 2 ? 0 : 2 * random.range(0, 29);
        words.delete();
        for (int j = (k < 2 ? 0 : pick[k] / 2); j < (k < 2 ? 30 : pick[k] / 2 + 1); j++)
          words.push_back(pair(2 * j, 7, second_weight[k][2 * j], 2 * j + 1, 7, second_weight[k][2 * j + 1]));
        second_length[k] = words.size();
        second_rows[k]   = place_row(k, words);
      end
      configure();

      sample = '{0, 1, 58, 59};
      for (int round = 0; round < 2; round++) begin
        s = next_step() + 1;
        send_event(s - 1, row(30, first_rows[0]), row(30, first_rows[1]), row(30, first_rows[2]), row(30, first_rows[3]));
        if (round == 0)
          send_empty(s);
        send_event(s + 1, row(second_length[0], second_rows[0]), row(second_length[1], second_rows[1]),
                   row(second_length[2], second_rows[2]), row(second_length[3], second_rows[3]));
        settle();

        for (int k = 0; k < 2; k++) begin
          for (int n = 0; n < 60; n++) begin
            watch_spikes(k, n);
            expect_spike_at(s, k, n);
            expect_spike_at(s + 8, k, n);
          end
          foreach (sample[j])
            expect_state("long_update", k, sample[j], s + 8, 1'b1, second_weight[k][sample[j]], 1'b1, V_RESET_MARK);
        end
        for (int k = 2; k < N_TILES; k++) begin
          for (int n = pick[k]; n < pick[k] + 2; n++)
            expect_state("long_update", k, n, s + 8, 1'b1, second_weight[k][n], 1'b1, first_weight[k][n]);
          foreach (sample[j])
            if (sample[j] / 2 != pick[k] / 2)
              expect_state("long_update", k, sample[j], s, 1'b1, first_weight[k][sample[j]], 1'b0, 0);
        end
        check_spikes("long_update", s - 1, queued_step);
        check_states();
      end
      note("long_update: sixty inputs each alone at s and the delay-7 inputs at s + 8, with and without an event at s");
    endtask

    // One neuron in each bank of every tile, 300 steps past its stamp, so its
    // update makes a P(256) trip and then the last one. P(256) is set to
    // clamp V and clear I, and the last pass has nothing left to clamp, so
    // each update must still count once in NS_SAT.
    task long_elapsed_clamp();
      logic [63:0] words[$];
      int          rows[N_TILES];
      int          weight[N_TILES][2];
      int          start;
      logic [31:0] sat_before[N_TILES];
      logic [31:0] sat_after;
      longint      s;

      s = next_step() + 1;
      for (int k = 0; k < N_TILES; k++) begin
        start = k < 2 ? CLAMP_START : -CLAMP_START;
        queue_registers(k, STATE_LOWEST, V_RESET_MARK);
        queue_pt_entry(k, 0, CLAMP_FIRST);
        for (int b = 0; b < 2; b++) begin
          weight[k][b] = test_weight(100, 9000);
          queue_neuron(k, CLAMP_NEURON + b, 16'(s - CLAMP_ELAPSED), start, start);
        end
        words.delete();
        words.push_back(pair(CLAMP_NEURON, 1, weight[k][0], CLAMP_NEURON + 1, 1, weight[k][1]));
        rows[k] = place_row(k, words);
      end
      configure();
      for (int k = 0; k < N_TILES; k++)
        read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_NS_SAT), 64'd0});
      ring_read_batch();
      foreach (sat_before[k])
        sat_before[k] = read_data[k][31:0];

      send_event(s - 1, row(1, rows[0]), row(1, rows[1]), row(1, rows[2]), row(1, rows[3]));
      settle();
      for (int k = 0; k < N_TILES; k++)
        read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_NS_SAT), 64'd0});
      ring_read_batch();
      for (int k = 0; k < N_TILES; k++) begin
        sat_after = read_data[k][31:0];
        if (sat_after - sat_before[k] != 32'd2)
          fail($sformatf("long_elapsed_clamp: tile %0d NS_SAT grew by %0d over two updates that clamped V in their first pass",
                         k, sat_after - sat_before[k]));
      end

      for (int k = 0; k < N_TILES; k++) begin
        for (int b = 0; b < 2; b++) begin
          watch_spikes(k, CLAMP_NEURON + b);
          expect_spike_at(s, k, CLAMP_NEURON + b);
          expect_state("long_elapsed_clamp", k, CLAMP_NEURON + b, s, 1'b1, weight[k][b], 1'b1, V_RESET_MARK);
        end
      end
      check_spikes("long_elapsed_clamp", s - 1, queued_step);
      check_states();
      note("long_elapsed_clamp: a clamp in the P(256) pass alone counted once in NS_SAT for each update");
    endtask

    // A tile takes inputs to three neurons of each bank at s - 1 behind a
    // long row of null words, and then streams two rows at s: null words in
    // the first round, words that keep both lanes busy in the second. The
    // other tiles' watermarks pass s first, so the spikes of update(s) leave
    // as they are made. A read is granted at once on a free lane and forced
    // after fifteen waiting cycles on a busy one, so the first spike of the
    // second round must come exactly fifteen cycles later.
    task forced_reads();
      logic [63:0] words[$];
      int          touch_row[N_TILES];
      int          stream_rows[N_TILES][2];
      longint      s;
      int          first;
      longint      first_spike[N_TILES][2];
      logic [13:0] rows[N_TILES];

      // Every tile, because each has its own wait counters, with the
      // threshold that long_update raised in tiles 2 and 3 lowered again
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, STATE_LOWEST, V_RESET_MARK);
        words.delete();
        for (int j = 0; j < FORCED_NEURONS / 2; j++)
          words.push_back(pair(FORCED_NEURON + 2 * j, 1, test_weight(100, 9000), FORCED_NEURON + 2 * j + 1, 1,
                               test_weight(100, 9000)));
        while (words.size() < 31)
          words.push_back(synapse_word(null_synapse(0), null_synapse(0)));
        touch_row[k] = place_row(k, words);
        for (int round = 0; round < 2; round++) begin
          words.delete();
          for (int j = 0; j < 31; j++)
            words.push_back(round == 0 ? synapse_word(null_synapse(0), null_synapse(0)) : busy_word(64, 1, 7));
          stream_rows[k][round] = place_row(k, words);
        end
      end
      configure();

      // One tile at a time, so that the other tiles' watermarks pass s first
      for (int k = 0; k < N_TILES; k++) begin
        for (int round = 0; round < 2; round++) begin
          s     = next_step() + 1;
          first = accept_log.size();
          rows  = '{default: no_row()};
          rows[k] = row(31, touch_row[k]);
          send_event(s - 1, rows[0], rows[1], rows[2], rows[3]);
          rows[k] = row(31, stream_rows[k][round]);
          repeat (2)
            send_event(s, rows[0], rows[1], rows[2], rows[3]);
          send_empty(s + 1);
          settle();

          first_spike[k][round] = -1;
          foreach (spike_log[j])
            if (spike_log[j].tile == k && spike_log[j].step == s && first_spike[k][round] < 0)
              first_spike[k][round] = spike_log[j].cycle - accept_log[first];
          for (int n = 0; n < FORCED_NEURONS; n++) begin
            watch_spikes(k, FORCED_NEURON + n);
            expect_spike_at(s, k, FORCED_NEURON + n);
          end
          check_spikes("forced_reads", s - 1, queued_step);
        end
        if (first_spike[k][1] - first_spike[k][0] != FORCED_WAIT)
          fail($sformatf("forced_reads: tile %0d's first spike of update(s) %0d cycles after the event of s - 1 with free lanes, %0d with busy lanes; the forced read should add %0d",
                         k, first_spike[k][0], first_spike[k][1], FORCED_WAIT));
        note($sformatf("forced_reads: tile %0d's first spike %0d cycles after the first event with free lanes, %0d with busy lanes",
                       k, first_spike[k][0], first_spike[k][1]));
      end
    endtask

    // A refresh that clamps the last neuron of every tile in each of its
    // passes must count once in NS_SAT for that neuron, like an update. The
    // refresh step is picked so that every neuron's last pass uses a loaded
    // propagator entry.
    task refresh_clamp();
      logic [15:0] stamp;
      int          newest;
      int          oldest;
      longint      refresh_step;
      longint      step;
      longint      sat_model[N_TILES];
      logic [31:0] sat_before[N_TILES];
      logic [31:0] grown;

      // Stamp spread
      newest = 0;
      oldest = 1 << 16;
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < N_NEURONS - 1; n++) begin
          stamp = {model.tiles[k].ns[2 * n][31:24], model.tiles[k].ns[2 * n + 1][31:24]};
          newest = stamp > newest ? stamp : newest;
          oldest = stamp < oldest ? stamp : oldest;
        end
      end
      if (newest - oldest > UPDATE_PT_LAST)
        fail($sformatf("testbench: stamps %0d to %0d reach past the propagator entries loaded", oldest, newest));

      for (int k = 0; k < N_TILES; k++) begin
        queue_pt_entry(k, 0, CLAMP_EVERY);
        queue_neuron(k, N_NEURONS - 1, 16'(newest), CLAMP_START, CLAMP_START);
      end
      configure();
      for (int k = 0; k < N_TILES; k++)
        read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_NS_SAT), 64'd0});
      ring_read_batch();
      foreach (sat_before[k]) begin
        sat_before[k] = read_data[k][31:0];
        sat_model[k]  = longint'(model.tiles[k].ns_sat);
      end

      // Empty events up to the first step past the refresh interval
      refresh_step = FIRST_STEP + REFRESH_STEPS;
      refresh_step += (newest - refresh_step) & 255;
      step = queued_step;
      while (refresh_step + 1 - step >= 8000) begin
        step += 8000;
        send_empty(step);
      end
      send_empty(refresh_step + 1);
      wait_quiet();

      for (int k = 0; k < N_TILES; k++)
        read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_NS_SAT), 64'd0});
      ring_read_batch();
      for (int k = 0; k < N_TILES; k++) begin
        grown = read_data[k][31:0] - sat_before[k];
        if (longint'(model.tiles[k].ns_sat) - sat_model[k] < 1)
          fail($sformatf("testbench: the refresh of step %0d clamped no neuron of tile %0d", refresh_step, k));
        if (longint'(grown) != longint'(model.tiles[k].ns_sat) - sat_model[k])
          fail($sformatf("refresh_clamp: tile %0d NS_SAT grew by %0d over the refresh of step %0d, expected %0d", k,
                         grown, refresh_step, longint'(model.tiles[k].ns_sat) - sat_model[k]));
      end
      note($sformatf("refresh_clamp: refresh to step %0d counted each clamping neuron once in NS_SAT (%0d, %0d, %0d and %0d)",
                     refresh_step, longint'(model.tiles[0].ns_sat) - sat_model[0], longint'(model.tiles[1].ns_sat) - sat_model[1],
                     longint'(model.tiles[2].ns_sat) - sat_model[2], longint'(model.tiles[3].ns_sat) - sat_model[3]));
    endtask

    task run_protocol_update();
      setup(STATE_LOWEST, V_RESET_MARK, UPDATE_PT_LAST);
      back_to_back_step();
      jump_inputs();
      update_all();
      lanes_full();
      long_update();
      forced_reads();
      long_elapsed_clamp();
      if (queued_step - FIRST_STEP > UPDATE_PT_LAST)
        fail("testbench: steps ran past the propagator entries loaded");
      refresh_clamp();
      flush();
    endtask

    // ========================================================================
    // Selection
    // ========================================================================

    task run();
      case (test_name)
        "protocol_merge":  run_protocol_merge();
        "protocol_lane":   run_protocol_lane();
        "protocol_update": run_protocol_update();
        default:           super.run();
      endcase
    endtask

  endclass

endpackage
