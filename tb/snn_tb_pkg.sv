// ============================================================================
// snn_tb_pkg.sv : testbench words, scoreboard, drivers and checks
// ============================================================================

package snn_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_pkg::*;
  import snn_model_pkg::*;

  // ==========================================================================
  // Register ring words
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  header;
    logic [23:0] address;
    logic [63:0] data;
  } ring_packet_t;

  // One memory or register access for the batch loaders
  typedef struct packed {
    logic [7:0]  node;
    logic [23:0] address;
    logic [63:0] data;
  } ring_request_t;

  localparam int TOP_NODE = 0;

  // Counts by node and counter address, the top at node 0
  typedef longint unsigned count_table_t[N_TILES + 1][6];

  // A counter cleared under traffic, settled at the next quiet point
  typedef struct {
    int              node;
    int              index;
    longint unsigned prior;
    longint unsigned upper;
    longint          lower_cycle;
  } clear_window_t;

  // Ring cycles that a byte spends in the top's node and in each tile's node
  localparam int RING_TOP_CYCLES     = 3;
  localparam int RING_TILE_CYCLES    = 1;
  localparam int RING_CLUSTER_CYCLES = RING_TOP_CYCLES + N_TILES * RING_TILE_CYCLES;

  localparam real RING_PERIOD_NS = 40.0;

  // Time from the falling edge at which a byte is driven on ring_in to the
  // rising edge at which a node puts it on its output
  function automatic real ring_output_ns(int node);
    return (real'(RING_TOP_CYCLES + node * RING_TILE_CYCLES) - 0.5) * RING_PERIOD_NS;
  endfunction

  // Ring cycles from the edge at which a node puts a byte on its output to
  // the edge at which the byte reaches ring_out
  function automatic int ring_cycles_after(int node);
    return (N_TILES - node) * RING_TILE_CYCLES;
  endfunction

  function automatic int tile_node(int tile);
    return tile + 1;
  endfunction

  localparam int HOP_BITS = 5;

  function automatic logic [7:0] request_header(logic [1:0] command, int hops);
    return {1'b0, command, HOP_BITS'(hops)};
  endfunction

  function automatic logic [1:0] request_command(logic [7:0] header);
    return header[6:5];
  endfunction

  function automatic int request_hops(logic [7:0] header);
    return int'(header[HOP_BITS-1:0]);
  endfunction

  function automatic logic [7:0] packet_byte(ring_packet_t packet, int index);
    logic [95:0] bytes;

    bytes = packet;
    return bytes[8 * (11 - index) +: 8];
  endfunction

  function automatic logic [23:0] ring_address(logic [3:0] region, int word);
    return {region, 20'(word)};
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      RING_ST_OK:      return "OK";
      RING_ST_BUSY:    return "BUSY";
      RING_ST_RESET:   return "RESET";
      RING_ST_ADDRESS: return "ADDRESS";
      RING_ST_EMPTY:   return "EMPTY";
      RING_ST_LOST:    return "LOST";
      default:         return $sformatf("code %0d", status);
    endcase
  endfunction

  // ==========================================================================
  // Event and synapse words
  // ==========================================================================

  function automatic logic [31:0] synapse(int target, int delay, int weight);
    logic [21:0] weight_bits;

    weight_bits = 22'(weight);
    return {weight_bits, 3'(delay), 7'(target)};
  endfunction

  function automatic logic [31:0] null_synapse(int weight);
    return synapse(0, 0, weight);
  endfunction

  function automatic logic [63:0] synapse_word(logic [31:0] lower, logic [31:0] upper);
    return {upper, lower};
  endfunction

  function automatic logic [13:0] row(int length, int address);
    return {5'(length), 9'(address)};
  endfunction

  function automatic logic [71:0] event_word(longint step, logic [13:0] row0, logic [13:0] row1,
                                             logic [13:0] row2, logic [13:0] row3);
    return {16'(step), row3, row2, row1, row0};
  endfunction

  localparam int WEIGHT_MAX =  (1 << (WEIGHT_BITS - 1)) - 1;
  localparam int WEIGHT_MIN = -(1 << (WEIGHT_BITS - 1));
  localparam int STATE_HIGHEST  =  (1 << (STATE_BITS - 1)) - 1;
  localparam int STATE_LOWEST  = -(1 << (STATE_BITS - 1));

  // ==========================================================================
  // Neuron state words
  // ==========================================================================

  function automatic logic [31:0] ns_v_word(logic [15:0] stamp, int v);
    return {stamp[15:8], 24'(v)};
  endfunction

  function automatic logic [31:0] ns_i_word(logic [15:0] stamp, int i);
    return {stamp[7:0], 24'(i)};
  endfunction

  function automatic int signed_state(logic [31:0] word);
    logic signed [23:0] value;

    value = word[23:0];
    return int'(value);
  endfunction

  // ==========================================================================
  // Propagators of a leaky integrate-and-fire neuron
  // ==========================================================================

  // Exact solution over e steps of dI/dt = -I/tau_s, dV/dt = (I - V)/tau_m
  function automatic real decay(real steps, real tau);
    return $exp(-steps / tau);
  endfunction

  function automatic real coupling(real steps, real tau_m, real tau_s);
    return tau_s / (tau_m - tau_s) * (decay(steps, tau_m) - decay(steps, tau_s));
  endfunction

  function automatic logic [15:0] fraction(real value);
    real scaled;

    scaled = value * 65536.0;
    if (scaled > 65535.0)
      scaled = 65535.0;
    if (scaled < 0.0)
      scaled = 0.0;
    return 16'($rtoi(scaled + 0.5));
  endfunction

  // Entry 0 holds P(256)
  function automatic logic [47:0] propagator_entry(int entry, real tau_m, real tau_s);
    real steps;

    steps = (entry == 0) ? 256.0 : real'(entry);
    return {fraction(decay(steps, tau_s)),
            fraction(coupling(steps, tau_m, tau_s)),
            fraction(decay(steps, tau_m))};
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so the stimulus is the same in every simulator
  class tb_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Uniform over low to high, both included
    function int range(int low, int high);
      longint unsigned span;

      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'((next() >> 16) % span));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Spike scoreboard
  // ==========================================================================

  class spike_scoreboard;

    // Expected spikes by unwrapped step, tile and neuron
    int          expected[longint];
    int          outstanding;
    int          received;

    longint      last_event;
    bit          event_seen;
    longint      last_output;
    bit          output_seen;

    function new();
      clear();
    endfunction

    function void clear();
      expected.delete();
      outstanding    = 0;
      received       = 0;
      last_event     = 0;
      event_seen     = 1'b0;
      last_output    = 0;
      output_seen    = 1'b0;
    endfunction

    static function longint key(longint step, int tile, int neuron);
      return step * 512 + longint'(tile * 128 + neuron);
    endfunction

    function void event_sent(longint step);
      last_event = step;
      event_seen = 1'b1;
    endfunction

    // Latest step not after the last event whose low bits match
    function longint extend(logic [15:0] step, int bits);
      longint mask;
      longint distance;

      mask     = (longint'(1) << bits) - 1;
      distance = (last_event - longint'(step)) & mask;
      return last_event - distance;
    endfunction

    function void expect_spike(longint step, int tile, int neuron);
      longint entry;

      entry = key(step, tile, neuron);
      if (expected.exists(entry))
        expected[entry] += 1;
      else
        expected[entry] = 1;
      outstanding++;
    endfunction

    // Returns an empty string for a spike that was expected and in order
    function string receive(logic [SP_BITS-1:0] word, output longint step);
      int     tile;
      int     neuron;
      longint entry;

      step   = 0;
      tile   = int'(word[8:7]);
      neuron = int'(word[6:0]);
      if (!event_seen)
        return "spike before any event";

      step  = extend({1'b0, word[23:9]}, 15);
      entry = key(step, tile, neuron);
      received++;

      if (output_seen && step < last_output)
        return $sformatf("spike of step %0d tile %0d neuron %0d after a spike of step %0d",
                         step, tile, neuron, last_output);
      last_output = step;
      output_seen = 1'b1;

      if (!expected.exists(entry) || expected[entry] == 0)
        return $sformatf("spike of step %0d tile %0d neuron %0d not expected (lost order, repeat or wrong neuron)",
                         step, tile, neuron);
      expected[entry] -= 1;
      outstanding--;
      return "";
    endfunction

    // Expected spikes of steps up to 'through' that never came
    function int missing(longint through, ref string lines[$]);
      int count;

      count = 0;
      foreach (expected[entry]) begin
        if (expected[entry] > 0 && (entry >>> 9) <= through) begin
          count += expected[entry];
          lines.push_back($sformatf("missing spike of step %0d tile %0d neuron %0d (x%0d)",
                                    entry >>> 9, (entry >> 7) & 3, entry & 127, expected[entry]));
        end
      end
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Drivers, loads and checks
  // ==========================================================================

  // Cycles after rst_n rises in which ev_ready must stay low: two synchronizer
  // stages, four waiting cycles and thirteen credits one a cycle
  localparam int CREDIT_CYCLES = 19;

  localparam int RING_TRIES = 400;

  localparam real RESET_MIN_NS = 240.0;

  // Memories are loaded, and read back once every event has been taken,
  // with clk at this multiple of its period (136 ns), because the ring paces
  // that work and the core cycles in between only cost simulation time.
  // Traffic and every reset run at the nominal period, from which the reset
  // lengths are derived.
  localparam real QUIET_CLOCK_SCALE = 16.0;

  // Cycles with ev_valid low and sp_ready high after the closing event
  // before a clear that keeps the relations between counters
  localparam int IDLE_CYCLES = 20000;

  class snn_bench;

    virtual snn_tb_if vif;

    longint cycle;
    real    clk_period_ns;

    // ========================================================================
    // Run control
    // ========================================================================

    string test_name;
    int    seed;
    real   time_limit_ns;

    snn_cluster_model model;
    spike_scoreboard  scoreboard;
    tb_random         random;
    tb_random         ready_random;
    tb_random         gap_random;

    function void fail(string message);
      $display("BENCH FAIL %s seed %0d: %s (at %0t, cycle %0d)", test_name, seed, message, $realtime, cycle);
      $error("%s", message);
      $finish;
    endfunction

    function void note(string message);
      $display("  %s: %s", test_name, message);
    endfunction

    // Time limit of the whole run
    task watchdog();
      forever begin
        #100000;
        if ($realtime > time_limit_ns)
          fail($sformatf("watchdog: run still going after %0.0f ns", time_limit_ns));
      end
    endtask

    // Rising edges of both clocks, kept for converting ring times to cycles
    localparam int EDGE_HISTORY = 4096;

    real    clk_rise_time[EDGE_HISTORY];
    longint ring_rise;
    real    ring_rise_time[EDGE_HISTORY];

    task count_cycles();
      forever begin
        @(posedge vif.clk);
        cycle++;
        clk_rise_time[cycle % EDGE_HISTORY] = $realtime;
      end
    endtask

    task count_ring_edges();
      forever begin
        @(posedge vif.ring_clk);
        ring_rise++;
        ring_rise_time[ring_rise % EDGE_HISTORY] = $realtime;
      end
    endtask

    // Number of the last clk rising edge at or before time t. An edge at t
    // itself counts, so a bound taken from t is never short.
    function longint cycle_at(real t);
      longint n;

      n = cycle;
      while (n > 0 && clk_rise_time[n % EDGE_HISTORY] > t) begin
        n--;
        if (cycle - n >= EDGE_HISTORY - 1)
          fail($sformatf("testbench: %0.1f ns lies too far back for the edge history", t));
      end
      return n;
    endfunction

    // The testbench's two clocks keep a fixed ratio, so the clk phase at a
    // ring_clk edge takes only the few values that the ratio gives: three at
    // 7.5 ns, one at 10 ns. A run that needs a given phase therefore moves it
    // instead of waiting for it: one high half of clk is stretched by a
    // fraction of the period, which delays every later clk edge by that
    // fraction, as two asynchronous clocks drift. Called at a ring_clk rising
    // edge, with clk at its nominal period since its last two falling edges
    // and the cluster quiet. The scale is set and taken back half way between
    // clk edges, so the clock generator applies it to exactly one half
    // period. Returns a quarter of a ring period before the ring_clk rising
    // edge at which an access planned lead_ns ahead finds the clk phase in the
    // middle of bin `bin` of bin_count; the caller plans and checks the phase at
    // that edge from the edge history, as before.
    task move_clk_phase(int bin, int bin_count, real lead_ns);
      real now_ns;
      real rise_ns;
      real low_ns;
      real stretch_ns;
      real edge_ns;
      real shift_ns;

      now_ns  = $realtime;
      rise_ns = clk_rise_time[cycle % EDGE_HISTORY];
      // The low half in which the scale is set, whose middle lies ahead
      low_ns = rise_ns + clk_period_ns / 2.0;
      while (low_ns + clk_period_ns / 4.0 <= now_ns)
        low_ns += clk_period_ns;
      // The stretched high half begins at stretch_ns. The planning edge
      // follows the next regular clk rise and the scale's return.
      stretch_ns = low_ns + clk_period_ns / 2.0;
      edge_ns    = now_ns + RING_PERIOD_NS;
      while (edge_ns < stretch_ns + 2.0 * clk_period_ns + 1.0
             || edge_ns < stretch_ns + clk_period_ns / 4.0 + RING_PERIOD_NS / 4.0 + 1.0)
        edge_ns += RING_PERIOD_NS;
      shift_ns = edge_ns + lead_ns - rise_ns - (real'(bin) + 0.5) * clk_period_ns / real'(bin_count);
      shift_ns -= clk_period_ns * $floor(shift_ns / clk_period_ns);
      shift_ns = $floor(shift_ns * 1000.0 + 0.5) / 1000.0;
      #(low_ns + clk_period_ns / 4.0 - now_ns);
      vif.clock_scale = 1.0 + 2.0 * shift_ns / clk_period_ns;
      #(clk_period_ns / 2.0);
      vif.clock_scale = 1.0;
      #(edge_ns - RING_PERIOD_NS / 4.0 - $realtime);
    endtask

    // ========================================================================
    // Event source and spike sink
    // ========================================================================

    logic [EV_BITS-1:0] event_queue[$];
    longint             event_step_queue[$];
    longint             queued_step;
    bit                 queued_any;

    int                 events_accepted;
    longint             last_sent_step;
    longint             first_accept_cycle;
    longint             last_accept_cycle;
    int                 spikes_received;
    int                 model_taken[4];

    int                 ready_percent;
    bit                 ready_hold;
    bit                 outputs_judged;
    int                 stall_limit;
    int                 stall_cycles;
    longint             core_release_cycle;
    bit                 core_released;
    bit                 cluster_quiet;

    function void pull_model_spikes();
      model_spike_t spike;

      for (int k = 0; k < N_TILES; k++) begin
        while (model_taken[k] < model.tiles[k].produced.size()) begin
          spike = model.tiles[k].produced[model_taken[k]];
          scoreboard.expect_spike(scoreboard.extend(spike.step, 16), int'(spike.tile), int'(spike.neuron));
          model_taken[k]++;
        end
      end
    endfunction

    function void event_taken();
      logic [EV_BITS-1:0] word;
      longint             step;

      word = event_queue.pop_front();
      step = event_step_queue.pop_front();
      model.event_in(word);
      scoreboard.event_sent(step);
      pull_model_spikes();
      history_update();

      if (events_accepted == 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      last_sent_step = step;
      events_accepted++;
    endfunction

    function void spike_taken(logic [SP_BITS-1:0] word);
      string  message;
      longint step;

      if ($isunknown(word))
        fail("sp_data unknown while sp_valid is high");
      message = scoreboard.receive(word, step);
      if (message != "")
        fail(message);
      spikes_received++;
    endfunction

    // Inputs change and outputs are sampled at the falling edge, so every
    // handshake is decided half a cycle before the rising edge that takes it.
    task core_side();
      forever begin
        @(negedge vif.clk);
        core_edge();
      end
    endtask

    function void core_edge();
      if (outputs_judged) begin
        if ($isunknown(vif.ev_ready) || $isunknown(vif.sp_valid))
          fail("ev_ready or sp_valid unknown after reset");
        if (!vif.rst_n && $realtime - core_reset_time > 1.0 && (vif.ev_ready || vif.sp_valid))
          fail($sformatf("ev_ready or sp_valid high %0.1f ns after rst_n fell", $realtime - core_reset_time));
        if (vif.rst_n && core_released && vif.ev_ready && cycle - core_release_cycle < CREDIT_CYCLES)
          fail($sformatf("ev_ready high %0d cycles after rst_n rose", cycle - core_release_cycle));
      end

      // Spike sink
      if (ready_hold)
        vif.sp_ready = 1'b0;
      else if (ready_percent >= 100)
        vif.sp_ready = 1'b1;
      else
        vif.sp_ready = ready_random.chance(ready_percent);
      if (outputs_judged && vif.rst_n && vif.sp_valid && vif.sp_ready)
        spike_taken(vif.sp_data);

      // Event source
      if (event_queue.size() > 0) begin
        vif.ev_valid = 1'b1;
        vif.ev_data  = event_queue[0];
      end else begin
        vif.ev_valid = 1'b0;
        vif.ev_data  = '0;
      end
      if (outputs_judged && vif.rst_n && vif.ev_valid && vif.ev_ready) begin
        event_taken();
        stall_cycles = 0;
      end else if (vif.ev_valid && vif.rst_n) begin
        stall_cycles++;
        if (stall_cycles > stall_limit)
          fail($sformatf("no event accepted for %0d cycles, step %0d waiting", stall_cycles, event_step_queue[0]));
      end else begin
        stall_cycles = 0;
      end
    endfunction

    task send_event(longint step, logic [13:0] row0, logic [13:0] row1,
                    logic [13:0] row2, logic [13:0] row3);
      if (queued_any && (step < queued_step || step - queued_step >= 8192))
        fail($sformatf("testbench: step %0d after %0d breaks the event step rule", step, queued_step));
      event_queue.push_back(event_word(step, row0, row1, row2, row3));
      event_step_queue.push_back(step);
      queued_step   = step;
      queued_any    = 1'b1;
      cluster_quiet = 1'b0;
    endtask

    task send_empty(longint step);
      send_event(step, '0, '0, '0, '0);
    endtask

    task wait_sent();
      while (event_queue.size() > 0)
        @(negedge vif.clk);
      @(negedge vif.clk);
    endtask

    // ========================================================================
    // Register ring driver
    // ========================================================================

    ring_packet_t ring_tx_queue[$];
    int           ring_tx_index;
    int           ring_posted;
    int           ring_answered;
    ring_packet_t ring_requests[int];
    ring_packet_t ring_answers[int];
    bit           ring_lost[int];
    logic [7:0]   ring_rx_bytes[$];
    int           ring_gap_percent;
    bit           ring_judged;

    // Time of the rising edge at which the addressed node put the answer's
    // header on its output, by packet
    real          ring_decided[int];

    // Packets whose last byte on ring_in takes the counts of that moment
    int           ring_tx_done;
    bit           ring_watch[int];
    count_table_t ring_last_counts[int];
    longint       ring_last_cycle[int];

    // Bytes put on ring_in by falling edge, and bytes to drive while
    // ring_rst_n is low
    localparam int RING_HISTORY = 16;

    longint       ring_fall;
    bit           ring_sent_valid[RING_HISTORY];
    real          ring_sent_time[RING_HISTORY];
    logic [7:0]   ring_reset_bytes[$];

    // Packet and byte at which the transmitter waits, until the packet is
    // set back to -1
    int           ring_hold_packet;
    int           ring_hold_byte;

    function void ring_receive(logic [7:0] data);
      logic [95:0] bytes;
      int          node;

      if (ring_rx_bytes.size() == 0 && ring_requests.exists(ring_answered)) begin
        node = request_hops(ring_requests[ring_answered].header);
        if (node <= N_TILES)
          ring_decided[ring_answered] = ring_rise_time[(ring_rise - ring_cycles_after(node)) % EDGE_HISTORY];
      end
      ring_rx_bytes.push_back(data);
      if (ring_rx_bytes.size() < RING_PACKET_BYTES)
        return;
      for (int i = 0; i < RING_PACKET_BYTES; i++)
        bytes[8 * (11 - i) +: 8] = ring_rx_bytes[i];
      ring_rx_bytes.delete();

      // Data may be unknown, as in a read of a word never written, and is
      // compared with the model where it matters
      if ($isunknown(bytes[95:64]))
        fail($sformatf("ring_out carried an unknown header or address (%024h) for request %024h", bytes,
                       ring_requests[ring_answered]));
      if (ring_answered >= ring_posted)
        fail($sformatf("ring_out carried a packet that was never sent (header %02h)", bytes[95:88]));
      ring_answers[ring_answered] = bytes;
      ring_answered++;
    endfunction

    task ring_side();
      forever begin
        @(negedge vif.ring_clk);
        ring_edge();
      end
    endtask

    function void ring_edge();
      int earlier;

      ring_fall++;
      if (ring_judged && vif.ring_rst_n) begin
        if ($isunknown(vif.ring_out_valid))
          fail("ring_out_valid unknown after ring reset");

        // Every byte that counted leaves ring_out a fixed number of cycles
        // later, unless a ring reset came in between
        earlier = (ring_fall - RING_CLUSTER_CYCLES) % RING_HISTORY;
        if (ring_fall > RING_CLUSTER_CYCLES && ring_sent_time[earlier] > ring_reset_time &&
            vif.ring_out_valid !== ring_sent_valid[earlier])
          fail($sformatf("ring_out_valid is %b, but ring_in_valid was %b %0d ring cycles earlier", vif.ring_out_valid,
                         ring_sent_valid[earlier], RING_CLUSTER_CYCLES));

        if (vif.ring_out_valid) begin
          ring_receive(vif.ring_out_data);
        end
      end
      if (ring_judged && !vif.ring_rst_n && $realtime - ring_reset_time > 1.0 && vif.ring_out_valid)
        fail($sformatf("ring_out_valid high %0.1f ns after ring_rst_n fell", $realtime - ring_reset_time));

      // Bytes outside a packet carry noise, because only valid bytes count
      if (!vif.ring_rst_n) begin
        vif.ring_in_valid = ring_reset_bytes.size() > 0;
        vif.ring_in_data  = ring_reset_bytes.size() > 0 ? ring_reset_bytes.pop_front() : 8'(gap_random.next());
      end else if (ring_tx_queue.size() == 0 || (ring_tx_done == ring_hold_packet && ring_tx_index == ring_hold_byte) ||
                   gap_random.chance(ring_gap_percent)) begin
        vif.ring_in_valid = 1'b0;
        vif.ring_in_data  = 8'(gap_random.next());
      end else begin
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data  = packet_byte(ring_tx_queue[0], ring_tx_index);
        ring_tx_index++;
        if (ring_tx_index == RING_PACKET_BYTES) begin
          void'(ring_tx_queue.pop_front());
          ring_tx_index = 0;
          if (ring_watch.exists(ring_tx_done)) begin
            ring_last_counts[ring_tx_done] = take_counts();
            ring_last_cycle[ring_tx_done]  = cycle;
            ring_watch.delete(ring_tx_done);
          end
          ring_tx_done++;
        end
      end
      ring_sent_valid[ring_fall % RING_HISTORY] = vif.ring_in_valid && vif.ring_rst_n;
      ring_sent_time[ring_fall % RING_HISTORY]  = $realtime;
    endfunction

    // A ring reset loses every packet still on the ring
    function void ring_abandon();
      ring_tx_queue.delete();
      ring_tx_index = 0;
      ring_tx_done  = ring_posted;
      ring_watch.delete();
      ring_rx_bytes.delete();
      while (ring_answered < ring_posted) begin
        ring_lost[ring_answered] = 1'b1;
        ring_answered++;
      end
    endfunction

    task ring_post(ring_packet_t packet, output int id);
      id                = ring_posted;
      ring_requests[id] = packet;
      ring_posted++;
      ring_tx_queue.push_back(packet);
    endtask

    task ring_collect(int id, output ring_packet_t answer, output bit lost);
      while (ring_answered <= id)
        @(negedge vif.ring_clk);
      answer = '0;
      lost   = ring_lost.exists(id);
      ring_requests.delete(id);
      ring_decided.delete(id);
      if (lost) begin
        ring_lost.delete(id);
      end else begin
        answer = ring_answers[id];
        ring_answers.delete(id);
      end
    endtask

    function void check_answer(ring_packet_t request, ring_packet_t answer);
      if (answer.header[7] !== 1'b1 || answer.header[3:0] !== 4'd0)
        fail($sformatf("ring answer header %02h to request %02h is not a response", answer.header, request.header));
      if (answer.address !== request.address)
        fail($sformatf("ring answer address %06h to request address %06h", answer.address, request.address));
      if (request_command(request.header) != RING_CMD_FETCH && answer.data !== request.data)
        fail($sformatf("ring answer data %016h to request data %016h", answer.data, request.data));
    endfunction

    task ring_access(int node, logic [1:0] command, logic [23:0] address, logic [63:0] data,
                     output logic [2:0] status, output logic [63:0] read_data, output bit lost);
      ring_packet_t request;
      ring_packet_t answer;
      int           id;

      request.header  = request_header(command, node);
      request.address = address;
      request.data    = data;
      ring_post(request, id);
      ring_collect(id, answer, lost);
      status    = RING_ST_OK;
      read_data = '0;
      if (lost)
        return;
      check_answer(request, answer);
      status    = answer.header[6:4];
      read_data = answer.data;
    endtask

    // ------------------------------------------------------------------------
    // Model mirror of ring writes
    // ------------------------------------------------------------------------

    // A counter clear is mirrored exactly only while the cluster is idle
    function void mirror_write(int node, logic [23:0] address, logic [63:0] data);
      int k;

      if (address[23:20] == REGION_COUNTERS) begin
        set_reference(node, int'(address[3:0]), 0, cycle);
        return;
      end
      if (node < 1 || node > N_TILES)
        return;
      k = node - 1;
      case (address[23:20])
        REGION_SYN: model.tiles[k].syn[address[8:0]] = data;
        REGION_PT:  model.tiles[k].pt[address[7:0]]  = data[47:0];
        REGION_NS:  model.tiles[k].ns[address[7:0]]  = data[31:0];
        REGION_REGS: begin
          if (address[3:0] == REG_THRESHOLD)
            model.tiles[k].threshold = data[23:0];
          else if (address[3:0] == REG_V_RESET)
            model.tiles[k].v_reset = data[23:0];
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Single accesses
    // ------------------------------------------------------------------------

    task ring_write(int node, logic [23:0] address, logic [63:0] data);
      logic [2:0]  status;
      logic [63:0] unused;
      bit          lost;

      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        ring_access(node, RING_CMD_WRITE, address, data, status, unused, lost);
        if (!lost && status == RING_ST_OK) begin
          mirror_write(node, address, data);
          return;
        end
        if (!lost && status != RING_ST_BUSY && status != RING_ST_RESET)
          fail($sformatf("WRITE to node %0d address %06h answered %s", node, address, status_name(status)));
        repeat (2) @(negedge vif.ring_clk);
      end
      fail($sformatf("WRITE to node %0d address %06h never taken", node, address));
    endtask

    task ring_fetch(int node, output logic [2:0] status, output logic [63:0] data);
      bit lost;

      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        ring_access(node, RING_CMD_FETCH, '0, '0, status, data, lost);
        if (!lost && status != RING_ST_BUSY)
          return;
      end
      fail($sformatf("FETCH from node %0d stayed BUSY", node));
    endtask

    task ring_read(int node, logic [23:0] address, output logic [63:0] data, output logic [2:0] status);
      logic [63:0] unused;
      bit          lost;

      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        ring_access(node, RING_CMD_READ, address, '0, status, unused, lost);
        if (!lost && status == RING_ST_OK) begin
          ring_fetch(node, status, data);
          return;
        end
        if (!lost && status != RING_ST_BUSY && status != RING_ST_RESET)
          fail($sformatf("READ of node %0d address %06h answered %s", node, address, status_name(status)));
        repeat (2) @(negedge vif.ring_clk);
      end
      fail($sformatf("READ of node %0d address %06h never taken", node, address));
    endtask

    task ring_read_ok(int node, logic [23:0] address, output logic [63:0] data);
      logic [2:0] status;

      ring_read(node, address, data, status);
      if (status != RING_ST_OK)
        fail($sformatf("FETCH after READ of node %0d address %06h answered %s", node, address, status_name(status)));
    endtask

    // ------------------------------------------------------------------------
    // Batch writes and reads
    // ------------------------------------------------------------------------

    // Packets go to the nodes in turn, and a node gets its next packet only
    // after the answer to its last one, so a busy node is seldom met.
    ring_request_t load_list[$];

    task ring_load();
      ring_request_t pending[$];
      ring_request_t sent[$];
      int            ids[$];
      bit            busy[N_TILES + 1];
      int            pick;
      int            retries;
      ring_request_t request;
      ring_packet_t  packet;
      ring_packet_t  answer;
      bit            lost;
      int            id;

      pending = load_list;
      load_list.delete();
      busy    = '{default: 1'b0};
      retries = 0;

      forever begin
        while (sent.size() < 4) begin
          pick = -1;
          for (int i = 0; i < pending.size() && pick < 0; i++)
            if (!busy[pending[i].node])
              pick = i;
          if (pick < 0)
            break;
          request = pending[pick];
          pending.delete(pick);
          packet.header  = request_header(RING_CMD_WRITE, request.node);
          packet.address = request.address;
          packet.data    = request.data;
          ring_post(packet, id);
          sent.push_back(request);
          ids.push_back(id);
          busy[request.node] = 1'b1;
        end
        if (sent.size() == 0)
          break;

        request = sent.pop_front();
        ring_collect(ids.pop_front(), answer, lost);
        busy[request.node] = 1'b0;
        if (!lost && answer.header[6:4] == RING_ST_OK) begin
          check_answer('{request_header(RING_CMD_WRITE, request.node), request.address, request.data}, answer);
          mirror_write(request.node, request.address, request.data);
        end else if (!lost && answer.header[6:4] != RING_ST_BUSY && answer.header[6:4] != RING_ST_RESET) begin
          fail($sformatf("WRITE to node %0d address %06h answered %s", request.node, request.address,
                         status_name(answer.header[6:4])));
        end else begin
          pending.push_front(request);
          retries++;
          if (retries > 20 * RING_TRIES)
            fail("ring loads keep answering BUSY or RESET");
        end
      end
    endtask

    // Reads of read_list come back in read_data and read_status. With
    // 'write' set the items are written instead, and read_status holds the
    // outcome of the FETCH after each WRITE. With 'read_bytes' set a READ
    // carries the item's data too, which the node must ignore.
    ring_request_t read_list[$];
    logic [63:0]   read_data[$];
    logic [2:0]    read_status[$];
    longint        read_cycle[$];

    // A node is asked for its next item only after the answer to its last
    // packet, so a FETCH follows its READ and items of a node keep order
    task ring_read_batch(bit write = 1'b0, bit read_bytes = 1'b0);
      real           scale;
      int            phase[$];
      int            in_flight[$];
      int            ids[$];
      bit            busy[N_TILES + 1];
      int            retries;
      int            item;
      int            node;
      ring_packet_t  packet;
      ring_packet_t  answer;
      bit            lost;
      int            id;
      logic [2:0]    status;

      read_data.delete();
      read_status.delete();
      read_cycle.delete();
      foreach (read_list[i]) begin
        phase.push_back(0);
        read_data.push_back('0);
        read_status.push_back(RING_ST_OK);
        read_cycle.push_back(0);
      end
      busy    = '{default: 1'b0};
      retries = 0;
      scale   = vif.clock_scale;
      if (cluster_quiet)
        vif.clock_scale = QUIET_CLOCK_SCALE;

      forever begin
        for (int n = 0; n <= N_TILES; n++) begin
          item = -1;
          for (int i = 0; i < read_list.size() && item < 0 && !busy[n]; i++)
            if (read_list[i].node == n && phase[i] < 2)
              item = i;
          if (item >= 0) begin
            packet.header  = request_header(phase[item] > 0 ? RING_CMD_FETCH : write ? RING_CMD_WRITE : RING_CMD_READ, n);
            packet.address = phase[item] == 0 ? read_list[item].address : '0;
            packet.data    = phase[item] == 0 && (write || read_bytes) ? read_list[item].data : '0;
            ring_post(packet, id);
            in_flight.push_back(item);
            ids.push_back(id);
            busy[n] = 1'b1;
          end
        end
        if (in_flight.size() == 0)
          break;

        item = in_flight.pop_front();
        node = read_list[item].node;
        ring_collect(ids.pop_front(), answer, lost);
        busy[node] = 1'b0;
        if (lost) begin
          phase[item] = 0;
          retries++;
        end else begin
          status = answer.header[6:4];
          if (phase[item] == 0) begin
            if (status == RING_ST_OK) begin
              phase[item]      = 1;
              read_cycle[item] = cycle;
            end else if (status == RING_ST_BUSY || status == RING_ST_RESET) begin
              retries++;
            end else begin
              fail($sformatf("READ of node %0d address %06h answered %s", node, read_list[item].address,
                             status_name(status)));
            end
          end else if (status == RING_ST_OK || status == RING_ST_ADDRESS) begin
            read_data[item]   = answer.data;
            read_status[item] = status;
            phase[item]       = 2;
          end else if (status == RING_ST_BUSY) begin
            retries++;
          end else begin
            phase[item] = 0;
            retries++;
          end
        end
        if (retries > 20 * RING_TRIES)
          fail("ring reads keep answering BUSY or RESET");
      end
      vif.clock_scale = scale;
      read_list.delete();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Everything in flight is dropped by a core reset, so the model and the
    // scoreboard start again with the next event.
    function void core_reset_begin();
      event_queue.delete();
      event_step_queue.delete();
      queued_any      = 1'b0;
      events_accepted = 0;
      spikes_received = 0;
      model.reset_core();
      scoreboard.clear();
      model_taken   = '{default: 0};
      core_released = 1'b0;
      cluster_quiet = 1'b0;
      top_base      = '{default: 0};
      holds_start   = 0;
      clear_windows.delete();
    endfunction

    real core_reset_time;

    task core_reset_pulse(real length_ns);
      vif.rst_n       = 1'b0;
      core_reset_time = $realtime;
      core_reset_begin();
      #(length_ns);
      vif.rst_n = 1'b1;
      core_release_cycle = cycle;
      core_released      = 1'b1;
    endtask

    real ring_reset_time;

    task ring_reset_pulse(real length_ns);
      vif.ring_rst_n  = 1'b0;
      ring_reset_time = $realtime;
      ring_abandon();
      #(length_ns);
      vif.ring_rst_n = 1'b1;
    endtask

    // Both edges of ring_rst_n fall 1 ns after a rising edge of ring_clk, so
    // the next rising edge is the first after the release. The bytes given
    // are driven with valid high in the last cycles before the release.
    task ring_reset_aligned(int ring_cycles, logic [7:0] dropped[$]);
      if (ring_cycles < dropped.size() || real'(ring_cycles) * RING_PERIOD_NS < RESET_MIN_NS)
        fail("testbench: ring reset too short for its length or its bytes");
      @(posedge vif.ring_clk);
      #1;
      vif.ring_rst_n  = 1'b0;
      ring_reset_time = $realtime;
      ring_abandon();
      repeat (ring_cycles - dropped.size()) @(posedge vif.ring_clk);
      #1;
      ring_reset_bytes = dropped;
      repeat (dropped.size()) @(posedge vif.ring_clk);
      #1;
      vif.ring_rst_n = 1'b1;
      if (ring_reset_bytes.size() != 0)
        fail("testbench: bytes of the ring reset left over at its release");
    endtask

    // Both resets at their minimum length from whatever state the simulator
    // starts in. The second pulse gives the synchronized resets a falling
    // edge: a two-state simulator starts them low, and flip-flops on a clock
    // that is gated off would otherwise keep their start values.
    task power_up();
      vif.rst_n         = 1'b1;
      vif.ring_rst_n    = 1'b1;
      vif.ev_valid      = 1'b0;
      vif.ev_data       = '0;
      vif.sp_ready      = 1'b0;
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data  = '0;
      vif.scan_en       = 1'b0;
      vif.test_mode     = 1'b0;
      vif.scan_in       = '0;
      #1;
      vif.rst_n       = 1'b0;
      vif.ring_rst_n  = 1'b0;
      core_reset_time = $realtime;
      ring_reset_time = $realtime;
      core_reset_begin();
      ring_abandon();
      #100;
      outputs_judged = 1'b1;
      ring_judged    = 1'b1;
      #(RESET_MIN_NS - 100.0);
      vif.rst_n      = 1'b1;
      vif.ring_rst_n = 1'b1;
      repeat (4) @(negedge vif.ring_clk);

      vif.rst_n       = 1'b0;
      vif.ring_rst_n  = 1'b0;
      core_reset_time = $realtime;
      ring_reset_time = $realtime;
      #(RESET_MIN_NS);
      vif.rst_n      = 1'b1;
      vif.ring_rst_n = 1'b1;
      core_release_cycle = cycle;
      core_released      = 1'b1;
      wait_ring_ready();
    endtask

    task wait_ring_ready();
      repeat (4) @(negedge vif.ring_clk);
    endtask

    task wait_ev_ready();
      for (int i = 0; i < 1000; i++) begin
        @(negedge vif.clk);
        if (vif.ev_ready)
          return;
      end
      fail("ev_ready never rose after reset");
    endtask

    // ========================================================================
    // Loads
    // ========================================================================

    int syn_next[N_TILES];

    function void queue_write(int tile, logic [3:0] region, int word, logic [63:0] data);
      ring_request_t request;

      request.node    = tile_node(tile);
      request.address = ring_address(region, word);
      request.data    = data;
      load_list.push_back(request);
    endfunction

    function void queue_registers(int tile, int threshold, int v_reset);
      queue_write(tile, REGION_REGS, REG_THRESHOLD, 64'(24'(threshold)));
      queue_write(tile, REGION_REGS, REG_V_RESET, 64'(24'(v_reset)));
    endfunction

    function void queue_pt(int tile, int first, int last, real tau_m, real tau_s);
      for (int e = first; e <= last; e++)
        queue_write(tile, REGION_PT, e, 64'(propagator_entry(e, tau_m, tau_s)));
    endfunction

    function void queue_pt_entry(int tile, int entry, logic [47:0] value);
      queue_write(tile, REGION_PT, entry, 64'(value));
    endfunction

    function void queue_neuron(int tile, int neuron, logic [15:0] stamp, int v, int i);
      queue_write(tile, REGION_NS, 2 * neuron, 64'(ns_v_word(stamp, v)));
      queue_write(tile, REGION_NS, 2 * neuron + 1, 64'(ns_i_word(stamp, i)));
    endfunction

    // Places a row in the tile's synapse store and returns its address
    function int place_row(int tile, logic [63:0] words[$]);
      int address;

      address = syn_next[tile];
      if (address + words.size() > SYN_WORDS)
        fail($sformatf("testbench: tile %0d synapse store full", tile));
      foreach (words[w])
        queue_write(tile, REGION_SYN, address + w, words[w]);
      syn_next[tile] = address + words.size();
      return address;
    endfunction

    function void place_row_at(int tile, int address, logic [63:0] words[$]);
      foreach (words[w])
        queue_write(tile, REGION_SYN, (address + w) % SYN_WORDS, words[w]);
    endfunction

    // ========================================================================
    // Checks at quiet points
    // ========================================================================

    logic [31:0] counter_value[N_TILES + 1][6];

    task read_counters();
      for (int n = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < (n == 0 ? 3 : 6); c++)
          read_list.push_back('{n, ring_address(REGION_COUNTERS, c), 64'd0});
      end
      ring_read_batch();
      for (int n = 0, i = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < (n == 0 ? 3 : 6); c++, i++) begin
          if (read_status[i] != RING_ST_OK)
            fail($sformatf("counter %0d of node %0d answered %s", c, n, status_name(read_status[i])));
          counter_value[n][c] = read_data[i][31:0];
        end
      end
    endtask

    function longint unsigned model_counter(int tile, int index);
      case (index)
        0:       return model.tiles[tile].events;
        1:       return model.tiles[tile].syn_events;
        2:       return model.tiles[tile].dropped;
        3:       return model.tiles[tile].rb_sat;
        4:       return model.tiles[tile].ns_sat;
        default: return model.tiles[tile].spikes;
      endcase
    endfunction

    function string counter_name(int index);
      case (index)
        0:       return "EVENTS";
        1:       return "SYN_EVENTS";
        2:       return "DROPPED";
        3:       return "RB_SAT";
        4:       return "NS_SAT";
        default: return "SPIKES";
      endcase
    endfunction

    task check_counters();
      longint unsigned expected;
      int              mismatches;

      read_counters();
      mismatches = 0;
      for (int k = 0; k < N_TILES; k++) begin
        for (int c = 0; c < 6; c++) begin
          expected = model_counter(k, c);
          if (counter_value[k + 1][c] != expected[31:0]) begin
            note($sformatf("tile %0d %s reads %0d, model %0d", k, counter_name(c), counter_value[k + 1][c],
                           expected[31:0]));
            mismatches++;
          end
        end
      end
      if (counter_value[0][CNT_TOP_EVENTS] != 32'(reference_count(TOP_NODE, CNT_TOP_EVENTS))) begin
        note($sformatf("top EVENTS reads %0d, %0d events accepted since reset or clear", counter_value[0][CNT_TOP_EVENTS],
                       reference_count(TOP_NODE, CNT_TOP_EVENTS)));
        mismatches++;
      end
      if (counter_value[0][CNT_TOP_SPIKES] != 32'(reference_count(TOP_NODE, CNT_TOP_SPIKES))) begin
        note($sformatf("top SPIKES reads %0d, %0d spikes taken since reset or clear", counter_value[0][CNT_TOP_SPIKES],
                       reference_count(TOP_NODE, CNT_TOP_SPIKES)));
        mismatches++;
      end
      // HOLDS depends on timing, but counts cycles since the core reset or
      // its clear
      if (counter_value[0][CNT_TOP_HOLDS] > 32'(reference_count(TOP_NODE, CNT_TOP_HOLDS))) begin
        note($sformatf("top HOLDS reads %0d, only %0d cycles since rst_n rose or its clear", counter_value[0][CNT_TOP_HOLDS],
                       reference_count(TOP_NODE, CNT_TOP_HOLDS)));
        mismatches++;
      end
      if (mismatches > 0)
        fail($sformatf("%0d counters differ from the model", mismatches));
      note($sformatf("counters agree: %0d events, %0d synapses, %0d spikes, %0d holds",
                     events_accepted, model.tiles[0].syn_events + model.tiles[1].syn_events +
                     model.tiles[2].syn_events + model.tiles[3].syn_events, spikes_received,
                     counter_value[0][CNT_TOP_HOLDS]));
    endtask

    // Neuron state of the listed neurons against the model
    int ns_check_tile[$];
    int ns_check_neuron[$];

    task check_neurons();
      int mismatches;

      foreach (ns_check_tile[i]) begin
        read_list.push_back('{tile_node(ns_check_tile[i]), ring_address(REGION_NS, 2 * ns_check_neuron[i]), 64'd0});
        read_list.push_back('{tile_node(ns_check_tile[i]), ring_address(REGION_NS, 2 * ns_check_neuron[i] + 1), 64'd0});
      end
      ring_read_batch();
      mismatches = 0;
      foreach (ns_check_tile[i]) begin
        for (int w = 0; w < 2; w++) begin
          if (read_status[2 * i + w] != RING_ST_OK)
            fail($sformatf("NS read answered %s", status_name(read_status[2 * i + w])));
          if (read_data[2 * i + w][31:0] !== model.tiles[ns_check_tile[i]].ns[2 * ns_check_neuron[i] + w]) begin
            note($sformatf("tile %0d NS[%0d] reads %08h, model %08h", ns_check_tile[i], 2 * ns_check_neuron[i] + w,
                           read_data[2 * i + w][31:0], model.tiles[ns_check_tile[i]].ns[2 * ns_check_neuron[i] + w]));
            mismatches++;
          end
        end
      end
      ns_check_tile.delete();
      ns_check_neuron.delete();
      if (mismatches > 0)
        fail($sformatf("%0d neuron state words differ from the model", mismatches));
    endtask

    function void watch_neuron(int tile, int neuron);
      ns_check_tile.push_back(tile);
      ns_check_neuron.push_back(neuron);
    endfunction

    // Every tile has popped every event once its EVENTS counter matches the
    // model, and every spike of the steps before the last event is then out.
    // A tile whose EVENTS was cleared under traffic is given the idle time
    // instead, since its count is known only within the clear's bounds.
    // EVENTS never passes the model and never goes back between polls, so a
    // read that clears or a count that runs ahead fails at once.
    task wait_quiet();
      longint      start;
      bit          done;
      bit          unknown[N_TILES];
      logic [31:0] polled[N_TILES];
      string       lines[$];

      unknown = '{default: 1'b0};
      foreach (clear_windows[i])
        if (clear_windows[i].node != TOP_NODE && clear_windows[i].index == CNT_EVENTS)
          unknown[clear_windows[i].node - 1] = 1'b1;

      wait_sent();
      start  = cycle;
      done   = 1'b0;
      polled = '{default: '0};
      while (!done) begin
        for (int k = 0; k < N_TILES; k++)
          read_list.push_back('{tile_node(k), ring_address(REGION_COUNTERS, CNT_EVENTS), 64'd0});
        ring_read_batch();
        done = 1'b1;
        for (int k = 0; k < N_TILES; k++) begin
          if (read_data[k][31:0] != model.tiles[k].events[31:0] && !unknown[k])
            done = 1'b0;
          if (!unknown[k] && read_data[k][31:0] > model.tiles[k].events[31:0])
            fail($sformatf("tile %0d EVENTS reads %0d, ahead of the model's %0d", k, read_data[k][31:0],
                           model.tiles[k].events[31:0]));
          if (!unknown[k] && read_data[k][31:0] < polled[k])
            fail($sformatf("tile %0d EVENTS went back from %0d to %0d while the tiles settled", k, polled[k],
                           read_data[k][31:0]));
          polled[k] = read_data[k][31:0];
        end
        if (!done && cycle - start > 200000)
          fail("tiles never popped every event");
      end
      if (unknown.or())
        repeat (IDLE_CYCLES) @(negedge vif.clk);

      start = cycle;
      while (scoreboard.outstanding > 0 && cycle - start < 20000)
        @(negedge vif.clk);
      repeat (200) @(negedge vif.clk);
      if (scoreboard.missing(last_sent_step - 1, lines) > 0) begin
        foreach (lines[i])
          if (i < 20)
            note(lines[i]);
        fail($sformatf("%0d spikes missing through step %0d", lines.size(), last_sent_step - 1));
      end
      cluster_quiet = 1'b1;
    endtask

    // Ends the traffic with an event eight steps on, so every held spike leaves
    task flush();
      send_empty(queued_step + 8);
      wait_quiet();
      settle_clears();
      check_counters();
    endtask

    // ========================================================================
    // Counter clears
    // ========================================================================

    longint         top_base[2];
    longint         holds_start;
    clear_window_t  clear_windows[$];

    // Count that a counter never cleared since the core reset or its last
    // settled clear would reach: the model's for a tile, the ports' for the
    // top, and for HOLDS the cycles it can at most have counted
    function longint unsigned reference_count(int node, int index);
      longint since;

      if (node != TOP_NODE)
        return model.tiles[node - 1].counter(index);
      case (index)
        CNT_TOP_EVENTS: return longint'(events_accepted) - top_base[0];
        CNT_TOP_SPIKES: return longint'(spikes_received) - top_base[1];
        default: begin
          since = holds_start > core_release_cycle ? holds_start : core_release_cycle;
          return cycle - since;
        end
      endcase
    endfunction

    function void set_reference(int node, int index, longint unsigned value, longint since_cycle);
      if (node != TOP_NODE) begin
        model.tiles[node - 1].set_counter(index, value);
        return;
      end
      model.set_counter(index, value);
      case (index)
        CNT_TOP_EVENTS: top_base[0] = longint'(events_accepted) - longint'(value);
        CNT_TOP_SPIKES: top_base[1] = longint'(spikes_received) - longint'(value);
        default:        holds_start = since_cycle;
      endcase
    endfunction

    function count_table_t take_counts();
      count_table_t counts;

      for (int n = 0; n <= N_TILES; n++)
        for (int c = 0; c < 6; c++)
          counts[n][c] = (n == TOP_NODE && c > CNT_TOP_HOLDS) ? 0 : reference_count(n, c);
      return counts;
    endfunction

    function string node_counter_name(int node, int index);
      if (node != TOP_NODE)
        return $sformatf("tile %0d %s", node - 1, counter_name(index));
      case (index)
        CNT_TOP_EVENTS: return "top EVENTS";
        CNT_TOP_SPIKES: return "top SPIKES";
        default:        return "top HOLDS";
      endcase
    endfunction

    // The complement of the register that the word address would pick in
    // REGS, so that a clear which also wrote a register shows in its value
    function logic [63:0] clear_data(int node, int index);
      logic [23:0] value;

      if (node == TOP_NODE)
        return {random.next()} | 64'd1;
      value = (index % 2 == 0) ? model.tiles[node - 1].threshold : model.tiles[node - 1].v_reset;
      if (~value == model.tiles[node - 1].threshold || ~value == model.tiles[node - 1].v_reset)
        fail("testbench: clear data equals a register");
      return ~{40'd0, value};
    endfunction

    // Sends the clear until it is taken, and returns the counts of the
    // moment its last byte was driven on ring_in
    task clear_write(int node, int index, output count_table_t lower, output longint lower_cycle);
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;

      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        packet = '{request_header(RING_CMD_WRITE, node), ring_address(REGION_COUNTERS, index), clear_data(node, index)};
        ring_post(packet, id);
        ring_watch[id] = 1'b1;
        ring_collect(id, answer, lost);
        if (lost)
          fail($sformatf("clear of %s lost on the ring", node_counter_name(node, index)));
        check_answer(packet, answer);
        if (answer.header[6:4] == RING_ST_OK) begin
          lower       = ring_last_counts[id];
          lower_cycle = ring_last_cycle[id];
          ring_last_counts.delete(id);
          ring_last_cycle.delete(id);
          return;
        end
        if (answer.header[6:4] != RING_ST_BUSY)
          fail($sformatf("clear of %s answered %s", node_counter_name(node, index), status_name(answer.header[6:4])));
        ring_last_counts.delete(id);
        ring_last_cycle.delete(id);
        repeat (2) @(negedge vif.ring_clk);
      end
      fail($sformatf("clear of %s never taken", node_counter_name(node, index)));
    endtask

    task clear_fetch(int node, int index);
      logic [2:0]  status;
      logic [63:0] data;

      ring_fetch(node, status, data);
      if (status != RING_ST_OK || data !== 64'd0)
        fail($sformatf("FETCH after the clear of %s answered %s with %016h", node_counter_name(node, index),
                       status_name(status), data));
    endtask

    // A clear while the cluster is quiet leaves exactly zero
    task clear_quiet(int node, int index, output longint unsigned prior);
      logic [63:0]  data;
      count_table_t lower;
      longint       lower_cycle;

      if (clear_windows.size() > 0)
        fail("testbench: quiet clear with a clear under traffic not yet settled");
      ring_read_ok(node, ring_address(REGION_COUNTERS, index), data);
      prior = data[31:0];
      clear_write(node, index, lower, lower_cycle);
      clear_fetch(node, index);
      ring_read_ok(node, ring_address(REGION_COUNTERS, index), data);
      if (data !== 64'd0)
        fail($sformatf("%s reads %0d right after a clear at a quiet point", node_counter_name(node, index), data));
      set_reference(node, index, 0, cycle);
    endtask

    // A clear under traffic acts between the last byte of its WRITE on
    // ring_in and the FETCH that answers OK. The count that it removes is at
    // least the value read before the WRITE and at most the reference at
    // the FETCH, since the counter trails the model and the ports. The first
    // READ after the FETCH may therefore hold at most what the reference
    // gained since that earlier read. The exact bounds are settled at the
    // next quiet point.
    task clear_running(int node, int index, output longint unsigned after);
      logic [63:0]     data;
      count_table_t    lower;
      longint          lower_cycle;
      longint unsigned prior;
      longint unsigned upper;
      longint unsigned limit;

      foreach (clear_windows[i])
        if (clear_windows[i].node == node && clear_windows[i].index == index)
          fail("testbench: second clear of a counter before the first was settled");
      ring_read_ok(node, ring_address(REGION_COUNTERS, index), data);
      prior = data[31:0];
      if (prior > reference_count(node, index))
        fail($sformatf("%s reads %0d before its clear, ahead of the %0d possible", node_counter_name(node, index),
                       prior, reference_count(node, index)));

      clear_write(node, index, lower, lower_cycle);
      clear_fetch(node, index);
      upper = reference_count(node, index);

      ring_read_ok(node, ring_address(REGION_COUNTERS, index), data);
      after = data[31:0];
      if (node == TOP_NODE && index == CNT_TOP_HOLDS)
        limit = cycle - lower_cycle;
      else
        limit = reference_count(node, index) - prior;
      if (after > limit)
        fail($sformatf("%s reads %0d right after its clear, more than the %0d %s", node_counter_name(node, index),
                       after, limit, (node == TOP_NODE && index == CNT_TOP_HOLDS) ? "cycles since its WRITE"
                                                                                  : "counted since the read before it"));
      clear_windows.push_back('{node, index, prior, upper, lower_cycle});
      if (node == TOP_NODE && index == CNT_TOP_HOLDS)
        note($sformatf("top HOLDS cleared under traffic from %0d, %0d after", prior, after));
      else
        note($sformatf("%s cleared under traffic from %0d (model %0d at the last byte, %0d at the FETCH), %0d after",
                       node_counter_name(node, index), prior, lower[node][index], upper, after));
    endtask

    // At a quiet point the count left by a clear under traffic is the final
    // reference less the count removed, which lies between the read before
    // the clear and the reference at its FETCH
    task settle_clears();
      longint unsigned total;
      longint unsigned value;

      if (clear_windows.size() == 0)
        return;
      foreach (clear_windows[i])
        read_list.push_back('{clear_windows[i].node, ring_address(REGION_COUNTERS, clear_windows[i].index), 64'd0});
      ring_read_batch();
      foreach (clear_windows[i]) begin
        if (read_status[i] != RING_ST_OK)
          fail($sformatf("READ of %s answered %s", node_counter_name(clear_windows[i].node, clear_windows[i].index),
                         status_name(read_status[i])));
        value = read_data[i][31:0];
        total = reference_count(clear_windows[i].node, clear_windows[i].index);
        if (clear_windows[i].node == TOP_NODE && clear_windows[i].index == CNT_TOP_HOLDS) begin
          if (value > cycle - clear_windows[i].lower_cycle)
            fail($sformatf("top HOLDS reads %0d, more than the %0d cycles since its clear", value,
                           cycle - clear_windows[i].lower_cycle));
          set_reference(TOP_NODE, CNT_TOP_HOLDS, value, clear_windows[i].lower_cycle);
          note($sformatf("top HOLDS settled at %0d after its clear, at most %0d cycles, %0d before it", value,
                         cycle - clear_windows[i].lower_cycle, clear_windows[i].prior));
        end else begin
          if (value + clear_windows[i].upper < total || value + clear_windows[i].prior > total)
            fail($sformatf("%s reads %0d at a quiet point after its clear, expected %0d to %0d",
                           node_counter_name(clear_windows[i].node, clear_windows[i].index), value,
                           total - clear_windows[i].upper, total - clear_windows[i].prior));
          set_reference(clear_windows[i].node, clear_windows[i].index, value, cycle);
          note($sformatf("%s settled at %0d after its clear (bounds %0d to %0d), %0d before it",
                         node_counter_name(clear_windows[i].node, clear_windows[i].index), value,
                         total - clear_windows[i].upper, total - clear_windows[i].prior, clear_windows[i].prior));
        end
      end
      clear_windows.delete();
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    // Every draw stands in a statement of its own, because the order in which
    // arguments are evaluated is left to the simulator
    function logic [31:0] random_synapse(int weight_limit);
      int target;
      int delay;
      int weight;

      target = random.range(0, N_NEURONS - 1);
      delay  = random.range(1, 7);
      weight = random.range(-weight_limit, weight_limit);
      return synapse(target, delay, weight);
    endfunction

    function logic [63:0] random_word(int weight_limit);
      logic [31:0] lower;

      lower = random_synapse(weight_limit);
      return synapse_word(lower, random_synapse(weight_limit));
    endfunction

    // Each tile's rows start at its own base, so that every address bit is
    // used and tile 0's rows run across the end of the store
    localparam int SYN_BASE[N_TILES] = '{480, 136, 296, 72};

    task load_random_rows(int words, int weight_limit);
      for (int k = 0; k < N_TILES; k++) begin
        for (int w = 0; w < words; w++)
          queue_write(k, REGION_SYN, (SYN_BASE[k] + w) % SYN_WORDS, random_word(weight_limit));
        syn_next[k] = (SYN_BASE[k] + words) % SYN_WORDS;
      end
    endtask

    // A row at an offset from the tile's base
    function logic [13:0] row_at(int tile, int length, int offset);
      return row(length, (SYN_BASE[tile] + offset) % SYN_WORDS);
    endfunction

    function logic [13:0] random_row(int tile, int words, int min_length, int max_length);
      int length;

      length = random.range(min_length, max_length);
      return row_at(tile, length, random.range(0, words - length));
    endfunction

    task load_all_neurons(int v_limit, int i_limit);
      int v;

      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < N_NEURONS; n++) begin
          v = random.range(-v_limit, v_limit);
          queue_neuron(k, n, 16'd0, v, random.range(-i_limit, i_limit));
        end
      end
    endtask

    // Rows of random length and place in every tile, drawn tile by tile
    task random_event(longint step, int words, int min_length, int max_length);
      logic [13:0] rows[N_TILES];

      for (int k = 0; k < N_TILES; k++)
        rows[k] = random_row(k, words, min_length, max_length);
      send_event(step, rows[0], rows[1], rows[2], rows[3]);
    endtask

    // A word of two synapses with random weights, lower one drawn first
    function logic [63:0] weighted_pair(int target0, int delay0, int target1, int delay1, int limit);
      int weight;

      weight = random.range(-limit, limit);
      return pair(target0, delay0, weight, target1, delay1, random.range(-limit, limit));
    endfunction

    function logic [63:0] pair(int target0, int delay0, int weight0,
                               int target1, int delay1, int weight1);
      return synapse_word(synapse(target0, delay0, weight0), synapse(target1, delay1, weight1));
    endfunction

    // ------------------------------------------------------------------------
    // Neuron state history
    // ------------------------------------------------------------------------

    // Values that the model gave a watched NS word since the last quiet point.
    // A ring read during traffic must return one of them, never a mixture.
    int          history_key[$];
    int          history_entry_key[$];
    logic [31:0] history_entry_value[$];

    function void history_watch(int tile, int word);
      history_key.push_back(tile * NS_WORDS + word);
      history_entry_key.push_back(tile * NS_WORDS + word);
      history_entry_value.push_back(model.tiles[tile].ns[word]);
    endfunction

    function void history_update();
      logic [31:0] value;
      int          last;

      foreach (history_key[i]) begin
        value = model.tiles[history_key[i] / NS_WORDS].ns[history_key[i] % NS_WORDS];
        last  = -1;
        for (int j = history_entry_key.size() - 1; j >= 0 && last < 0; j--)
          if (history_entry_key[j] == history_key[i])
            last = j;
        if (last < 0 || history_entry_value[last] !== value) begin
          history_entry_key.push_back(history_key[i]);
          history_entry_value.push_back(value);
        end
      end
    endfunction

    function bit history_holds(int tile, int word, logic [31:0] value);
      foreach (history_entry_key[j])
        if (history_entry_key[j] == tile * NS_WORDS + word && history_entry_value[j] === value)
          return 1'b1;
      return 1'b0;
    endfunction

    function void history_restart();
      int keys[$];

      keys = history_key;
      history_key.delete();
      history_entry_key.delete();
      history_entry_value.delete();
      foreach (keys[i])
        history_watch(keys[i] / NS_WORDS, keys[i] % NS_WORDS);
    endfunction

    // ------------------------------------------------------------------------
    // Closed-form neuron
    // ------------------------------------------------------------------------

    real tile_tau_m[N_TILES];
    real tile_tau_s[N_TILES];

    // State after e steps of exact decay, with input x added at the end
    function void closed_form(int tile, int e, int v0, int i0, int x, output real v, output real i);
      v = real'(v0) * decay(real'(e), tile_tau_m[tile]) + real'(i0) * coupling(real'(e), tile_tau_m[tile], tile_tau_s[tile]);
      i = real'(i0) * decay(real'(e), tile_tau_s[tile]) + real'(x);
    endfunction

    function real magnitude(real value);
      return value < 0.0 ? -value : value;
    endfunction

    // Each pass rounds once and carries the 2^-17 error of its factors
    function real closed_form_tolerance(int e, int v0, int i0);
      int passes;

      passes = (e == 0) ? 0 : ((e - 1) >> 8) + 1;
      return 4.0 + real'(passes) * (real'((v0 < 0 ? -v0 : v0) + (i0 < 0 ? -i0 : i0)) / 32768.0 + 1.0);
    endfunction

    // Compares the model's state, so call it after check_neurons has matched
    // the same words in the design against the model
    function void check_closed_form(int tile, int neuron, int e, int v0, int i0, int x, logic [15:0] stamp);
      real         v;
      real         i;
      real         tolerance;
      logic [31:0] word_v;
      logic [31:0] word_i;
      int          state_v;
      int          state_i;

      closed_form(tile, e, v0, i0, x, v, i);
      tolerance = closed_form_tolerance(e, v0, i0);
      word_v    = model.tiles[tile].ns[2 * neuron];
      word_i    = model.tiles[tile].ns[2 * neuron + 1];
      state_v   = signed_state(word_v);
      state_i   = signed_state(word_i);
      if ({word_v[31:24], word_i[31:24]} != stamp)
        fail($sformatf("tile %0d neuron %0d stamp %0d, expected %0d", tile, neuron,
                       {word_v[31:24], word_i[31:24]}, stamp));
      if (magnitude(real'(state_v) - v) > tolerance || magnitude(real'(state_i) - i) > tolerance)
        fail($sformatf("tile %0d neuron %0d after E = %0d: V %0d I %0d, closed form V %0.1f I %0.1f (tolerance %0.1f)",
                       tile, neuron, e, state_v, state_i, v, i, tolerance));
      note($sformatf("tile %0d neuron %0d E = %0d: V %0d I %0d, closed form V %0.1f I %0.1f", tile, neuron, e,
                     state_v, state_i, v, i));
    endfunction

    // ------------------------------------------------------------------------
    // Raw ring packets
    // ------------------------------------------------------------------------

    // Waits for the transmitter to put the last byte of every posted packet
    // on ring_in
    task ring_wait_sent();
      while (ring_tx_queue.size() > 0)
        @(negedge vif.ring_clk);
    endtask

    task ring_collect_within(int id, int ring_cycles, output ring_packet_t answer, output bit arrived);
      arrived = 1'b0;
      answer  = '0;
      for (int c = 0; c < ring_cycles && !arrived; c++) begin
        if (ring_answered > id)
          arrived = 1'b1;
        else
          @(negedge vif.ring_clk);
      end
      if (arrived && !ring_lost.exists(id)) begin
        answer = ring_answers[id];
        ring_answers.delete(id);
        ring_requests.delete(id);
        ring_decided.delete(id);
      end
    endtask

    task expect_fetch(int node, logic [2:0] expected, string what);
      logic [2:0]  status;
      logic [63:0] data;

      ring_fetch(node, status, data);
      if (status != expected)
        fail($sformatf("%s: FETCH from node %0d answered %s, expected %s", what, node, status_name(status),
                       status_name(expected)));
    endtask


    // ========================================================================
    // Start and end
    // ========================================================================

    function new(virtual snn_tb_if bus);
      vif = bus;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 8.5;

      random       = new(longint'(seed));
      ready_random = new(longint'(seed) + 1000);
      gap_random   = new(longint'(seed) + 2000);
      model        = new();
      scoreboard   = new();

      time_limit_ns    = 20.0e6;
      ready_percent    = 100;
      ready_hold       = 1'b0;
      ring_gap_percent = 0;
      ring_hold_packet = -1;
      ring_hold_byte   = 0;
      stall_limit      = 20000;
      outputs_judged   = 1'b0;
      ring_judged      = 1'b0;
    endfunction

    task configure();
      vif.clock_scale = QUIET_CLOCK_SCALE;
      ring_load();
      vif.clock_scale = 1.0;
    endtask

    task start();
      fork
        count_cycles();
        count_ring_edges();
        core_side();
        ring_side();
        watchdog();
      join_none
    endtask

    function void pass();
      note($sformatf("%0d cycles, %0.0f ns", cycle, $realtime));
      $display("BENCH PASS");
      $finish;
    endfunction

  endclass

endpackage
