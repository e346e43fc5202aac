// ============================================================================
// snn_tb_runs_pkg.sv : the testbench runs, selected by +test
// ============================================================================

package snn_tb_runs_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_pkg::*;
  import snn_model_pkg::*;
  import snn_tb_pkg::*;

  localparam int WORKLOAD_EVENTS = 1600;

  localparam int WORKLOAD_WORDS  = 512;

  // Propagators that keep I as an integrator, so every accumulate shows in
  // the neuron state
  localparam logic [47:0] INTEGRATOR = {16'hFFFF, 16'h0800, 16'hF000};

  localparam logic [47:0] GROWTH = {16'hFFFF, 16'hFFFF, 16'hFFFF};

  // Step increments between groups of events. Three jumps of 8191 pass the
  // window of the slowest tile
  localparam int JUMPS[12] = '{1, 7, 8, 9, 100, 1000, 8191, 8191, 8191, 1, 8, 3};

  // Event steps past a held spike: inside the window up to 2^14 - 1
  localparam int WINDOW_EDGE[7] = '{4000, 8000, 12000, 16383, 16384, 16385, 16386};

  localparam int UPDATE_E[11]  = '{0, 1, 2, 255, 256, 257, 511, 512, 513, 768, 1000};

  localparam int REFRESH_E[8]  = '{1, 255, 256, 257, 512, 1000, 8000, 16000};

  // Unmapped regions, those below COUNTERS at the top only. Region 5 is
  // READ_CLEAR from release 2.1.
  localparam logic [3:0] UNMAPPED[6] = '{4'h0, 4'h2, 4'h3, 4'h6, 4'h9, 4'hF};

  // Counter addresses with a bit set between the region and the word
  localparam logic [23:0] COUNTER_GAP[2] = '{24'h400010, 24'h480000};

  // Hop counts past the cluster's last node: the first, one whose count
  // borrows from bit 4 on its way through, and the largest
  localparam int         FAR_HOPS[3] = '{5, 16, 31};

  localparam int RESET_NEURONS = 16;

  localparam int RESET_RING_CYCLES = 6;

  // Words written by packets that a ring reset drops: a SYN word in the last
  // tile of the ring and a register in the first
  localparam int         DROPPED_WRITE_TILE[2]   = '{3, 0};
  localparam logic [3:0] DROPPED_WRITE_REGION[2] = '{REGION_SYN, REGION_REGS};
  localparam int         DROPPED_WRITE_WORD[2]   = '{400, int'(REG_THRESHOLD)};

  // Empty events sent after a core reset, and the cycles given to pop them.
  // The first event after the reset waits for the stamp sweep, two cycles a
  // neuron.
  localparam int RECOUNT_EVENTS = 3;
  localparam int RECOUNT_CYCLES = 2 * N_NEURONS + 64;

  localparam int PHASE_BINS = 4;

  class snn_runs extends snn_bench;

    function new(virtual snn_tb_if bus);
      super.new(bus);
    endfunction

    // ========================================================================
    // Stimulus of single runs
    // ========================================================================

    // Short rows in tiles 0, 1 and 3, a long row of bank conflicts in tile 2
    task jump_event(longint step, int long_rows[$]);
      logic [13:0] rows[N_TILES];

      rows[0] = random_row(0, 64, 1, 4);
      rows[1] = random_row(1, 64, 1, 4);
      rows[2] = row(31, long_rows[random.range(0, long_rows.size() - 1)]);
      rows[3] = random_row(3, 64, 1, 4);
      send_event(step, rows[0], rows[1], rows[2], rows[3]);
    endtask

    // One of four six-word rows in every tile
    task pick_event(longint step, int rows[N_TILES][4]);
      logic [13:0] picked[N_TILES];

      for (int k = 0; k < N_TILES; k++)
        picked[k] = row(6, rows[k][random.range(0, 3)]);
      send_event(step, picked[0], picked[1], picked[2], picked[3]);
    endtask

    function void queue_random_neuron(int tile, int neuron);
      int stamp;
      int v;

      stamp = random.range(0, 65535);
      v     = random.range(-5000, 5000);
      queue_neuron(tile, neuron, 16'(stamp), v, random.range(-5000, 5000));
    endfunction

    // Synapses on the first RESET_NEURONS neurons only, so that a reload
    // after a core reset stays short
    function logic [63:0] reset_word();
      logic [31:0] lower;
      int          target;
      int          delay;

      target = random.range(0, RESET_NEURONS - 1);
      delay  = random.range(1, 7);
      lower  = synapse(target, delay, random.range(-2000, 2500));
      target = random.range(0, RESET_NEURONS - 1);
      delay  = random.range(1, 7);
      return synapse_word(lower, synapse(target, delay, random.range(-2000, 2500)));
    endfunction

    // ========================================================================
    // Run: workload
    // ========================================================================

    // Ring cycles between a READ and its FETCH. A FETCH that comes too soon
    // is answered BUSY and sent again.
    localparam int POLL_FETCH_GAP = 1;

    // Synapses a cycle at which a tile streams random rows, used only to
    // time the next poll
    localparam real POLL_RATE = 4.0 / 3.0;

    // Synapses that a row adds to SYN_EVENTS
    function int row_synapses(int tile, logic [ROW_BITS-1:0] words);
      int          count;
      logic [31:0] half;

      count = 0;
      for (int w = 0; w < int'(words[13:9]); w++) begin
        for (int h = 0; h < 2; h++) begin
          half = model.tiles[tile].syn[(int'(words[8:0]) + w) % SYN_WORDS][32 * h +: 32];
          if (half[9:7] != 0 && int'(half[6:0]) < N_NEURONS)
            count++;
        end
      end
      return count;
    endfunction

    // Polls SYN_EVENTS of each tile until it reaches its total, from the
    // first event on. A FETCH that answers OK finds the result of its READ
    // already taken by the ring side, which takes a result two ring_clk
    // edges after the acknowledge arrives, and the core loads the snapshot
    // before it raises the acknowledge. The last clk edge at or before one
    // ring period ahead of the edge at which the tile's node put that
    // FETCH's answer header on its output is therefore no earlier than the
    // tile's last retired word. A count that goes back or passes the total
    // fails at once.
    task stream_end(output longint end_cycle);
      longint unsigned total[N_TILES];
      bit              done[N_TILES];
      bit              polling[N_TILES];
      bit              read_ok[N_TILES];
      bit              fetch_due[N_TILES];
      longint          due[N_TILES];
      longint          read_fall[N_TILES];
      logic [31:0]     polled[N_TILES];
      int              poll_tile[int];
      int              remaining;
      int              answered;
      int              tile;
      int              id;
      int              polls;
      int              busy;
      longint          left;
      longint          start;
      ring_packet_t    packet;
      ring_packet_t    answer;
      logic [2:0]      status;

      // Totals once every queued event is taken
      for (int k = 0; k < N_TILES; k++) begin
        total[k] = model.tiles[k].syn_events;
        foreach (event_queue[e])
          total[k] += row_synapses(k, event_queue[e][ROW_BITS * k +: ROW_BITS]);
      end

      done      = '{default: 1'b0};
      polling   = '{default: 1'b0};
      read_ok   = '{default: 1'b0};
      fetch_due = '{default: 1'b0};
      due       = '{default: 0};
      read_fall = '{default: 0};
      polled    = '{default: '0};
      remaining = N_TILES;
      answered  = ring_posted;
      polls     = 0;
      busy      = 0;
      end_cycle = 0;
      start     = cycle;
      while (remaining > 0) begin
        @(posedge vif.ring_clk);

        // Answers in order of posting
        while (answered < ring_answered) begin
          packet = ring_requests[answered];
          answer = ring_answers[answered];
          tile   = poll_tile[answered];
          check_answer(packet, answer);
          status = answer.header[6:4];
          if (status != RING_ST_OK && status != RING_ST_BUSY)
            fail($sformatf("%s of tile %0d SYN_EVENTS answered %s",
                           request_command(packet.header) == RING_CMD_READ ? "READ" : "FETCH", tile, status_name(status)));
          if (status == RING_ST_BUSY)
            busy++;

          if (request_command(packet.header) == RING_CMD_READ) begin
            read_ok[tile] = status == RING_ST_OK;
          end else if (!read_ok[tile]) begin
            polling[tile] = 1'b0;
            due[tile]     = ring_fall + 1;
          end else if (status == RING_ST_BUSY) begin
            fetch_due[tile] = 1'b1;
            due[tile]       = ring_fall + 1;
          end else begin
            polls++;
            polling[tile] = 1'b0;
            read_ok[tile] = 1'b0;
            if (answer.data[31:0] > total[tile][31:0] || answer.data[31:0] < polled[tile])
              fail($sformatf("tile %0d SYN_EVENTS reads %0d after %0d, with %0d in all", tile, answer.data[31:0],
                             polled[tile], total[tile][31:0]));
            polled[tile] = answer.data[31:0];
            if (answer.data[31:0] == total[tile][31:0]) begin
              done[tile] = 1'b1;
              remaining--;
              if (cycle_at(ring_decided[answered] - RING_PERIOD_NS) > end_cycle)
                end_cycle = cycle_at(ring_decided[answered] - RING_PERIOD_NS);
            end else begin
              left      = longint'(total[tile][31:0]) - longint'(answer.data[31:0]);
              due[tile] = read_fall[tile] + longint'(real'(left) * clk_period_ns / (POLL_RATE * RING_PERIOD_NS));
            end
          end

          ring_requests.delete(answered);
          ring_answers.delete(answered);
          ring_decided.delete(answered);
          poll_tile.delete(answered);
          answered++;
        end

        // Next packet when the transmitter is idle: a FETCH that is due, else
        // the READ of the tile expected to finish first. It starts at the
        // next falling edge.
        tile = -1;
        for (int k = 0; k < N_TILES; k++)
          if (fetch_due[k] && ring_fall + 1 >= due[k] && tile < 0)
            tile = k;
        if (tile < 0)
          for (int k = 0; k < N_TILES; k++)
            if (!done[k] && !polling[k] && ring_fall + 1 >= due[k] && (tile < 0 || due[k] < due[tile]))
              tile = k;
        if (tile >= 0 && ring_tx_queue.size() == 0) begin
          packet.header  = request_header(fetch_due[tile] ? RING_CMD_FETCH : RING_CMD_READ, tile_node(tile));
          packet.address = fetch_due[tile] ? 24'd0 : ring_address(REGION_COUNTERS, CNT_SYN_EVENTS);
          packet.data    = '0;
          ring_post(packet, id);
          poll_tile[id] = tile;
          if (!fetch_due[tile]) begin
            polling[tile]   = 1'b1;
            read_fall[tile] = ring_fall + 1;
            due[tile]       = ring_fall + 1 + RING_PACKET_BYTES + POLL_FETCH_GAP;
          end
          fetch_due[tile] = !fetch_due[tile];
        end
        if (cycle - start > 200000)
          fail("tiles never reached their SYN_EVENTS totals");
      end

      // Packets still on the ring
      while (ring_answered < ring_posted)
        @(negedge vif.ring_clk);
      for (; answered < ring_posted; answered++) begin
        ring_requests.delete(answered);
        ring_answers.delete(answered);
        ring_decided.delete(answered);
      end
      note($sformatf("%0d counter polls, %0d answered BUSY", polls, busy));
    endtask

    task run_workload();
      longint          step;
      longint unsigned synapses;
      longint          end_cycle;
      longint          cycles;
      real             figure;

      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 6000, -2000);
        queue_pt(k, 0, 63, 20.0, 5.0);
      end
      load_random_rows(WORKLOAD_WORDS, 2000);
      load_all_neurons(4000, 2000);
      configure();
      wait_ev_ready();

      step = 100;
      for (int e = 0; e < WORKLOAD_EVENTS; e++) begin
        if (e > 0 && e % 16 == 0)
          step++;
        random_event(step, WORKLOAD_WORDS, 1, 31);
      end
      stream_end(end_cycle);
      wait_sent();

      // The first event is taken at the rising edge after the falling edge
      // that saw the handshake. The figure is rounded down, so that a value
      // below the goal never prints as the goal.
      synapses = 0;
      for (int k = 0; k < N_TILES; k++)
        synapses += model.tiles[k].syn_events;
      cycles = end_cycle - (first_accept_cycle + 1);
      figure = real'(synapses) / (4.0 * real'(cycles));
      $display("FIGURE syn_per_cycle_per_tile %0.5f", $floor(figure * 1.0e5) / 1.0e5);
      $display("FIGURE cycles %0d", cycles);
      note($sformatf("%0d synapses in %0d cycles over %0d events", synapses, cycles, WORKLOAD_EVENTS));
      if (figure < 1.2)
        note("throughput below the goal of 1.2");

      flush();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 8; n++)
          watch_neuron(k, random.range(0, N_NEURONS - 1));
      check_neurons();
    endtask

    // ========================================================================
    // Run: forward
    // ========================================================================

    // Events of full rows in one step, and those taken before the tiles'
    // queues are full: thirteen in each queue, two in the skid buffer, one
    // in tile 2's link stage and one streaming, with one to spare
    localparam int RATE_EVENTS = 30;
    localparam int RATE_FILL   = 18;

    // A row streams one word a cycle, or one word in two cycles when both
    // synapses share a bank, and a tile pops an event as its row starts. Once
    // every queue is full, the top therefore takes one event per row time.
    // One idle cycle between rows is allowed.
    task check_row_rate(logic [13:0] rows[N_TILES], int cycles_per_word, string what);
      longint step;
      longint first;
      real    interval;

      step = queued_step + 1;
      repeat (RATE_EVENTS)
        send_event(step, rows[0], rows[1], rows[2], rows[3]);
      while (event_queue.size() > RATE_EVENTS - RATE_FILL)
        @(negedge vif.clk);
      first = last_accept_cycle;
      wait_sent();
      interval = real'(last_accept_cycle - first) / real'(RATE_EVENTS - RATE_FILL);
      if (interval > real'(cycles_per_word * int'(rows[0][13:9]) + 1))
        fail($sformatf("rows of %0d %s words taken every %0.1f cycles, expected %0d", rows[0][13:9], what, interval,
                       cycles_per_word * int'(rows[0][13:9])));
      note($sformatf("rows of %0d %s words taken every %0.1f cycles", rows[0][13:9], what, interval));
    endtask

    task run_forward();
      logic [63:0] words[$];
      logic [13:0] rows[N_TILES][8];
      int          row_count[N_TILES];
      logic [13:0] boundary[N_TILES];
      logic [13:0] split_rows[N_TILES];
      logic [13:0] shared_rows[N_TILES];
      logic [31:0] lower;
      logic [31:0] upper;
      int          target;
      int          delay;
      int          length;
      int          tile_neurons[$];
      int          touched[$];
      longint      step;
      int          pick;

      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 1200, -3000);
        for (int e = 0; e < 64; e++)
          queue_pt_entry(k, e, INTEGRATOR);
      end
      syn_next  = '{320, 96, 192, 64};
      row_count = '{default: 0};

      // Same entry at lane distances 1 to 6, filler entries in the same bank
      for (int distance = 1; distance <= 6; distance++) begin
        words.delete();
        words.push_back(weighted_pair(2 * distance, 2, 41, 3, 900));
        for (int j = 1; j < distance; j++)
          words.push_back(weighted_pair(60 + 2 * j, 2, 61, 5, 900));
        words.push_back(weighted_pair(2 * distance, 2, 43, 4, 900));
        rows[0][row_count[0]] = row(words.size(), place_row(0, words));
        row_count[0]++;
      end
      words.delete();
      for (int j = 0; j < 16; j++)
        words.push_back(weighted_pair(20, 1, 21, 1, 900));
      rows[0][row_count[0]] = row(words.size(), place_row(0, words));
      row_count[0]++;
      tile_neurons = '{2, 4, 6, 8, 10, 12, 41, 43, 62, 64, 66, 68, 70, 61, 20, 21};
      foreach (tile_neurons[i])
        touched.push_back(0 * NS_WORDS + tile_neurons[i]);

      // The same with null fillers, which leave the lane free for update reads
      for (int distance = 1; distance <= 7; distance++) begin
        words.delete();
        words.push_back(weighted_pair(2 * distance + 1, 3, 30, 3, 900));
        for (int j = 1; j < distance; j++)
          words.push_back(synapse_word(null_synapse(random.range(-900, 900)), null_synapse(17)));
        words.push_back(weighted_pair(2 * distance + 1, 3, 30, 6, 900));
        rows[1][row_count[1]] = row(words.size(), place_row(1, words));
        row_count[1]++;
      end
      tile_neurons = '{3, 5, 7, 9, 11, 13, 15, 30};
      foreach (tile_neurons[i])
        touched.push_back(1 * NS_WORDS + tile_neurons[i]);

      // Bank conflicts: both synapses of a word to one bank, often one entry
      for (int distance = 1; distance <= 6; distance++) begin
        words.delete();
        words.push_back(weighted_pair(2 * distance, 4, 2 * distance, 4, 900));
        for (int j = 1; j < distance; j++)
          words.push_back(weighted_pair(90, 4, 92, 4, 900));
        words.push_back(weighted_pair(2 * distance, 4, 94, 4, 900));
        rows[2][row_count[2]] = row(words.size(), place_row(2, words));
        row_count[2]++;
      end
      words.delete();
      for (int j = 0; j < 31; j++)
        words.push_back(weighted_pair(51, 7, 51, 7, 900));
      rows[2][row_count[2]] = row(words.size(), place_row(2, words));
      row_count[2]++;
      tile_neurons = '{2, 4, 6, 8, 10, 12, 90, 92, 94, 51};
      foreach (tile_neurons[i])
        touched.push_back(2 * NS_WORDS + tile_neurons[i]);

      // Few entries at random distances, null synapses, a row across the end
      // of the store, and targets out of range where the size leaves room
      for (int r = 0; r < 6; r++) begin
        words.delete();
        length = random.range(4, 12);
        for (int j = 0; j < length; j++) begin
          if (random.chance(20)) begin
            lower = null_synapse(5);
          end else begin
            target = random.range(0, 5);
            delay  = random.range(1, 2);
            lower  = synapse(target, delay, random.range(-900, 900));
          end
          if (N_NEURONS < 128 && random.chance(20)) begin
            upper = synapse(random.range(N_NEURONS, 127), 1, 77);
          end else begin
            target = random.range(0, 5);
            delay  = random.range(1, 2);
            upper  = synapse(target, delay, random.range(-900, 900));
          end
          words.push_back(synapse_word(lower, upper));
        end
        rows[3][row_count[3]] = row(words.size(), place_row(3, words));
        row_count[3]++;
      end
      words.delete();
      for (int j = 0; j < 8; j++) begin
        target = random.range(0, 5);
        words.push_back(weighted_pair(target, 1, random.range(0, 5), 2, 900));
      end
      place_row_at(3, SYN_WORDS - 4, words);
      rows[3][row_count[3]] = row(words.size(), SYN_WORDS - 4);
      row_count[3]++;
      tile_neurons = '{0, 1, 2, 3, 4, 5};
      foreach (tile_neurons[i])
        touched.push_back(3 * NS_WORDS + tile_neurons[i]);

      // Thirty-one words of bank conflicts on one neuron with delay 1, each
      // followed by an event of the next step, whose update reads the very
      // slot that the row is still filling
      for (int k = 0; k < N_TILES; k++) begin
        words.delete();
        for (int j = 0; j < 31; j++)
          words.push_back(weighted_pair(80 + k, 1, 80 + k, 1, 900));
        boundary[k] = row(31, place_row(k, words));
        touched.push_back(k * NS_WORDS + 80 + k);
      end

      // Full rows whose words split across the banks, and full rows whose
      // words keep to one bank
      for (int k = 0; k < N_TILES; k++) begin
        words.delete();
        for (int j = 0; j < 31; j++)
          words.push_back(weighted_pair(2 * random.range(0, N_NEURONS / 2 - 1), random.range(1, 7),
                                        2 * random.range(0, N_NEURONS / 2 - 1) + 1, random.range(1, 7), 300));
        split_rows[k] = row(31, place_row(k, words));
        words.delete();
        for (int j = 0; j < 31; j++) begin
          target = 2 * random.range(0, N_NEURONS / 2 - 1) + j % 2;
          delay  = random.range(1, 7);
          words.push_back(weighted_pair(target, delay, 2 * random.range(0, N_NEURONS / 2 - 1) + j % 2,
                                        random.range(1, 7), 300));
        end
        shared_rows[k] = row(31, place_row(k, words));
      end

      load_all_neurons(3000, 3000);
      configure();
      wait_ev_ready();

      // Rows back to back, repeated so that entries meet across events too
      step = 7;
      for (int round = 0; round < 12; round++) begin
        for (int e = 0; e < 8; e++) begin
          pick = (round + e) % 7;
          send_event(step,
                     rows[0][pick % row_count[0]], rows[1][pick % row_count[1]],
                     rows[2][pick % row_count[2]], rows[3][pick % row_count[3]]);
        end
        step += (round % 3 == 2) ? 3 : 1;
      end
      for (int e = 0; e < 6; e++) begin
        send_event(step, boundary[0], boundary[1], boundary[2], boundary[3]);
        step++;
      end
      flush();
      foreach (touched[i])
        watch_neuron(touched[i] / NS_WORDS, touched[i] % NS_WORDS);
      check_neurons();

      check_row_rate(split_rows, 1, "two-bank");
      check_row_rate(shared_rows, 2, "one-bank");
      flush();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 8; n++)
          watch_neuron(k, random.range(0, N_NEURONS - 1));
      check_neurons();
    endtask

    // ========================================================================
    // Run: saturate
    // ========================================================================

    // Cycles into the second round at which the later clears start, once
    // the entry of tiles 0 and 1 has clamped
    localparam int SATURATE_LATE_CLEAR = 1200;

    task run_saturate();
      longint unsigned prior;
      longint unsigned after;
      logic [63:0] words[$];
      int          row_address[N_TILES];
      longint      step;

      power_up();
      syn_next = '{100, 200, 300, 400};
      load_all_neurons(3000, 3000);

      // Tiles 0 and 1 clamp one ring-buffer entry, positive and negative
      for (int k = 0; k < 2; k++) begin
        queue_registers(k, STATE_HIGHEST, 1000);
        queue_pt(k, 0, 15, 20.0, 5.0);
        queue_neuron(k, 10, 16'd0, 1000, 2000);
        words.delete();
        for (int j = 0; j < 31; j++)
          words.push_back(pair(10, 3, k == 0 ? WEIGHT_MAX : WEIGHT_MIN, 10, 3, k == 0 ? WEIGHT_MAX : WEIGHT_MIN));
        row_address[k] = place_row(k, words);
      end

      // Tiles 2 and 3 clamp V and I of neurons that start near the limits,
      // with both synapses of every word in one bank
      for (int k = 2; k < N_TILES; k++) begin
        queue_registers(k, STATE_HIGHEST, k == 2 ? 4000000 : 0);
        for (int e = 0; e < 16; e++)
          queue_pt_entry(k, e, GROWTH);
        for (int n = 20; n < 24; n++)
          queue_neuron(k, n, 16'd0, k == 2 ? 8000000 : -8000000, k == 2 ? 8000000 : -8000000);
        words.delete();
        for (int j = 0; j < 31; j++)
          words.push_back(pair(20 + j % 4, 1, k == 2 ? WEIGHT_MAX : WEIGHT_MIN, 20 + (j + 2) % 4, 2,
                               k == 2 ? WEIGHT_MAX - j : WEIGHT_MIN + j));
        row_address[k] = place_row(k, words);
      end
      configure();
      wait_ev_ready();

      // Seventeen full rows into one entry: 1054 adds, the last 30 clamp
      step = 300;
      repeat (17)
        send_event(step, row(31, row_address[0]), row(31, row_address[1]), row(31, row_address[2]), row(31, row_address[3]));
      for (int s = 1; s <= 4; s++) begin
        step++;
        repeat (2)
          send_event(step, row(31, row_address[0]), row(31, row_address[1]), row(31, row_address[2]), row(31, row_address[3]));
      end
      flush();
      if (model.tiles[0].rb_sat == 0 || model.tiles[1].rb_sat == 0 || model.tiles[2].ns_sat == 0 || model.tiles[3].ns_sat == 0)
        fail("testbench: the saturation rows did not clamp in the model");

      // The clamp counts cleared from what the rows left, then the rows once
      // more with a clear of each early in the traffic and one later on
      for (int k = 0; k < N_TILES; k++) begin
        clear_quiet(tile_node(k), k < 2 ? CNT_RB_SAT : CNT_NS_SAT, prior);
        if (prior == 0)
          fail($sformatf("tile %0d clamp count was zero before its clear", k));
        note($sformatf("tile %0d %s cleared while quiet from %0d", k, counter_name(k < 2 ? CNT_RB_SAT : CNT_NS_SAT), prior));
      end
      step = queued_step + 1;
      repeat (17)
        send_event(step, row(31, row_address[0]), row(31, row_address[1]), row(31, row_address[2]), row(31, row_address[3]));
      for (int s = 1; s <= 4; s++) begin
        step++;
        repeat (2)
          send_event(step, row(31, row_address[0]), row(31, row_address[1]), row(31, row_address[2]), row(31, row_address[3]));
      end
      clear_running(tile_node(0), CNT_RB_SAT, after);
      clear_running(tile_node(2), CNT_NS_SAT, after);
      repeat (SATURATE_LATE_CLEAR) @(negedge vif.clk);
      clear_running(tile_node(1), CNT_RB_SAT, after);
      clear_running(tile_node(3), CNT_NS_SAT, after);
      flush();

      watch_neuron(0, 10);
      watch_neuron(1, 10);
      for (int n = 20; n < 24; n++) begin
        watch_neuron(2, n);
        watch_neuron(3, n);
      end
      check_neurons();
    endtask

    // ========================================================================
    // Run: jumps
    // ========================================================================

    // Cycles into the jumps at which HOLDS is cleared
    localparam int JUMPS_HOLDS_CLEAR = 3000;

    task run_jumps();
      longint unsigned prior;
      longint unsigned after;
      logic [63:0] words[$];
      int          long_rows[$];
      longint      step;
      logic [31:0] lower;
      int          target;
      int          delay;

      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 600, -1500);
        queue_pt(k, 0, 255, 1000.0, 300.0);
      end
      load_random_rows(64, 3000);
      load_all_neurons(3000, 3000);

      // Tile 2 streams long rows whose words all hit one bank, on sixteen
      // neurons so that the long propagations after each jump stay few
      for (int r = 0; r < 4; r++) begin
        words.delete();
        for (int j = 0; j < 31; j++) begin
          target = random.range(0, 15);
          delay  = random.range(1, 7);
          lower  = synapse(2 * target, delay, random.range(-3000, 3000));
          target = random.range(0, 15);
          delay  = random.range(1, 7);
          words.push_back(synapse_word(lower, synapse(2 * target, delay, random.range(-3000, 3000))));
        end
        long_rows.push_back(place_row(2, words));
      end
      configure();
      wait_ev_ready();

      // Start below the wrap of the 16-bit step
      step = 60000;
      for (int j = 0; j < $size(JUMPS); j++) begin
        repeat (3)
          jump_event(step, long_rows);
        step += JUMPS[j];
      end

      // HOLDS moves while the jumps wait on the window
      repeat (JUMPS_HOLDS_CLEAR) @(negedge vif.clk);
      clear_running(TOP_NODE, CNT_TOP_HOLDS, after);

      // A jump of 20,000 bridged by events with no rows
      send_empty(step + 7000);
      send_empty(step + 14000);
      send_empty(step + 20000);
      step += 20000;
      for (int j = 0; j < 4; j++) begin
        repeat (3)
          jump_event(step, long_rows);
        step += 1 + j;
      end
      flush();
      clear_quiet(TOP_NODE, CNT_TOP_HOLDS, prior);
      note($sformatf("top HOLDS cleared while quiet from %0d", prior));
      if (prior == 0)
        fail("top HOLDS was zero before its clear, so the jumps never waited on the window");
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 6; n++)
          watch_neuron(k, random.range(0, N_NEURONS - 1));
      check_neurons();
    endtask

    // ========================================================================
    // Run: propagate
    // ========================================================================

    task run_propagate();
      logic [63:0] words[$];
      int          input_row[N_TILES];
      int          late_row[N_TILES];
      int          v0[N_TILES][32];
      int          i0[N_TILES][32];
      int          x[N_TILES][32];
      longint      t0;
      longint      target;
      longint      refresh_step;
      int          neuron;
      int          late;

      power_up();
      t0 = 1000;
      syn_next = '{130, 260, 390, 20};
      load_all_neurons(3000, 3000);
      for (int k = 0; k < N_TILES; k++) begin
        tile_tau_m[k] = 300.0 + 100.0 * k;
        tile_tau_s[k] = 100.0 + 20.0 * k;
        queue_registers(k, STATE_HIGHEST, 0);
        queue_pt(k, 0, 255, tile_tau_m[k], tile_tau_s[k]);
        for (int n = 0; n < 32; n++) begin
          v0[k][n] = random.range(-3000000, 3000000);
          i0[k][n] = random.range(-1500000, 1500000);
          x[k][n]  = random.range(-200000, 200000);
        end

        // One input a neuron of the update list, neurons 3 + 4j
        words.delete();
        for (int j = 0; j < $size(UPDATE_E); j += 2)
          words.push_back(synapse_word(synapse(3 + 4 * j, 1, x[k][j]),
                                       j + 1 < $size(UPDATE_E) ? synapse(3 + 4 * (j + 1), 1, x[k][j + 1]) : null_synapse(0)));
        input_row[k] = place_row(k, words);
        late = 3 + 4 * $size(UPDATE_E);
        words.delete();
        words.push_back(pair(late, 1, x[k][$size(UPDATE_E)], 0, 0, 0));
        late_row[k] = place_row(k, words);
        for (int j = 0; j < 32; j++)
          if (3 + 4 * j < N_NEURONS)
            queue_neuron(k, 3 + 4 * j, 16'd0, v0[k][j], i0[k][j]);
      end
      configure();
      wait_ev_ready();

      // Stamps start at t0
      send_empty(t0);
      flush();

      // Stamps placed E steps before the input arrives
      target = t0 + 600;
      for (int k = 0; k < N_TILES; k++)
        for (int j = 0; j < $size(UPDATE_E); j++)
          queue_neuron(k, 3 + 4 * j, 16'(target - UPDATE_E[j]), v0[k][j], i0[k][j]);
      configure();
      send_event(target - 1, row(6, input_row[0]), row(6, input_row[1]), row(6, input_row[2]), row(6, input_row[3]));
      flush();
      for (int k = 0; k < N_TILES; k++)
        for (int j = 0; j < $size(UPDATE_E); j++)
          watch_neuron(k, 3 + 4 * j);
      check_neurons();
      for (int k = 0; k < N_TILES; k++)
        for (int j = 0; j < $size(UPDATE_E); j++)
          check_closed_form(k, 3 + 4 * j, UPDATE_E[j], v0[k][j], i0[k][j], x[k][j], 16'(target));

      // Refresh at the first step t with t - 1 - t0 >= 2^14. The late neuron
      // is updated at t - 1, so the refresh meets it with E = 0.
      refresh_step = t0 + REFRESH_STEPS + 1;
      late = 3 + 4 * $size(UPDATE_E);
      for (int k = 0; k < N_TILES; k++) begin
        for (int j = 0; j < $size(REFRESH_E); j++) begin
          neuron = 3 + 4 * ($size(UPDATE_E) + 1 + j);
          queue_neuron(k, neuron, 16'(refresh_step - 1 - REFRESH_E[j]), v0[k][$size(UPDATE_E) + 1 + j],
                       i0[k][$size(UPDATE_E) + 1 + j]);
        end
        queue_neuron(k, late, 16'(refresh_step - 1 - 5), v0[k][$size(UPDATE_E)], i0[k][$size(UPDATE_E)]);
      end
      configure();
      send_empty(t0 + 8000);
      send_empty(t0 + 16000);
      send_event(refresh_step - 2, row(1, late_row[0]), row(1, late_row[1]), row(1, late_row[2]), row(1, late_row[3]));
      send_empty(refresh_step);
      flush();
      for (int k = 0; k < N_TILES; k++)
        for (int j = 0; j < $size(UPDATE_E) + 1 + $size(REFRESH_E); j++)
          watch_neuron(k, 3 + 4 * j);
      check_neurons();
      for (int k = 0; k < N_TILES; k++) begin
        for (int j = 0; j < $size(REFRESH_E); j++) begin
          neuron = 3 + 4 * ($size(UPDATE_E) + 1 + j);
          check_closed_form(k, neuron, REFRESH_E[j], v0[k][$size(UPDATE_E) + 1 + j], i0[k][$size(UPDATE_E) + 1 + j], 0,
                            16'(refresh_step - 1));
        end
        check_closed_form(k, late, 5, v0[k][$size(UPDATE_E)], i0[k][$size(UPDATE_E)], x[k][$size(UPDATE_E)],
                          16'(refresh_step - 1));
      end
    endtask

    // ========================================================================
    // Run: first
    // ========================================================================

    task run_first();
      logic [63:0] words[$];
      int          rows[N_TILES][4];
      logic [63:0] value;
      logic [31:0] lower;
      int          target;
      int          delay;
      longint      step;

      power_up();
      syn_next = '{70, 170, 270, 370};
      load_all_neurons(3000, 3000);
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 2500, -800);
        queue_pt(k, 0, 63, 40.0, 10.0);
        for (int n = 0; n < 24; n++)
          queue_random_neuron(k, n);
        for (int n = 88; n < 92; n++)
          queue_random_neuron(k, n);
        for (int r = 0; r < 4; r++) begin
          words.delete();
          for (int j = 0; j < 6; j++) begin
            target = random.range(0, 23);
            delay  = random.range(1, 7);
            lower  = synapse(target, delay, random.range(-2000, 3000));
            target = random.range(0, 23);
            delay  = random.range(1, 7);
            words.push_back(synapse_word(lower, synapse(target, delay, random.range(-2000, 3000))));
          end
          rows[k][r] = place_row(k, words);
        end
      end
      configure();
      wait_ev_ready();

      // The first event sets every stamp to 40000 before its row streams
      step = 40000;
      for (int s = 0; s < 6; s++) begin
        repeat (2)
          pick_event(step, rows);
        step += random.range(1, 3);
      end
      flush();
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < 24; n += 3)
          watch_neuron(k, n);
        for (int n = 88; n < 92; n++)
          watch_neuron(k, n);
      end
      check_neurons();

      // Core reset alone: memories stay, registers and counters clear
      core_reset_pulse(RESET_MIN_NS);
      wait_ev_ready();
      read_counters();
      for (int k = 0; k < N_TILES; k++)
        for (int c = 0; c < 6; c++)
          if (counter_value[k + 1][c] != 0)
            fail($sformatf("tile %0d %s reads %0d after a core reset", k, counter_name(c), counter_value[k + 1][c]));
      for (int k = 0; k < N_TILES; k++) begin
        ring_read_ok(tile_node(k), ring_address(REGION_REGS, REG_THRESHOLD), value);
        if (value[23:0] != 24'h7FFFFF)
          fail($sformatf("tile %0d THRESHOLD reads %06h after a core reset", k, value[23:0]));
        ring_read_ok(tile_node(k), ring_address(REGION_REGS, REG_V_RESET), value);
        if (value[23:0] != 24'h000000)
          fail($sformatf("tile %0d V_RESET reads %06h after a core reset", k, value[23:0]));
        for (int n = 0; n < 24; n += 5)
          watch_neuron(k, n);
        watch_neuron(k, 89);
      end
      check_neurons();

      // Traffic again from a step below the old one
      for (int k = 0; k < N_TILES; k++)
        queue_registers(k, 2500, -800);
      configure();
      step = 1234;
      for (int s = 0; s < 5; s++) begin
        repeat (2)
          pick_event(step, rows);
        step += random.range(1, 4);
      end
      flush();
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < 24; n += 2)
          watch_neuron(k, n);
        for (int n = 88; n < 92; n++)
          watch_neuron(k, n);
      end
      check_neurons();
    endtask

    // ========================================================================
    // Run: merge
    // ========================================================================

    task run_merge();
      longint step;
      int          length[N_TILES];
      logic [13:0] rows[N_TILES];
      longint hold_start;
      longint held_step;

      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        // Tiles 0 to 2 spike on every update, tile 3 seldom
        queue_registers(k, k < 3 ? STATE_LOWEST : 2000, -100);
        queue_pt(k, 0, 255, 50.0, 10.0);
      end
      load_random_rows(32, 1500);
      load_all_neurons(1000, 1000);
      configure();
      wait_ev_ready();
      ready_percent = 50;

      // Sparse steps, rows of every density, empty updates
      step = 100;
      for (int e = 0; e < 240; e++) begin
        length[0] = random.range(1, 4);
        length[1] = random.chance(20) ? 1 : 0;
        length[2] = random.range(1, 3);
        length[3] = random.chance(10) ? random.range(1, 8) : 0;
        for (int k = 0; k < N_TILES; k++)
          rows[k] = row_at(k, length[k], random.range(0, 32 - length[k]));
        send_event(step, rows[0], rows[1], rows[2], rows[3]);
        if (random.chance(40))
          step += random.range(1, 9);
      end

      // Tile 0 spikes at u and tile 1 at u + 1 while the sink is stalled, so a
      // marker of tile 0 must not let the later spike pass its older one
      wait_sent();
      ready_hold = 1'b1;
      step += 2;
      send_event(step, row_at(0, 2, 0), row(0, 0), row(0, 0), row(0, 0));
      send_event(step + 1, row(0, 0), row_at(1, 2, 4), row(0, 0), row(0, 0));
      send_empty(step + 2);
      step += 2;
      repeat (400) @(negedge vif.clk);
      ready_hold = 1'b0;

      // A spike held in the output register while events run ahead: the
      // window must stop the broadcast of the event that is 2^14 past its
      // step, so the two-entry skid buffer takes that event and the next,
      // never a third. The cluster is drained first, so only the window can
      // hold the events.
      send_empty(step + 8);
      step += 8;
      wait_sent();
      hold_start = cycle;
      while (scoreboard.outstanding > 0) begin
        if (cycle - hold_start > 20000)
          fail($sformatf("%0d spikes still expected 20,000 cycles after the drain", scoreboard.outstanding));
        @(negedge vif.clk);
      end
      ready_hold = 1'b1;
      send_event(step + 1, row_at(0, 1, 0), row(0, 0), row(0, 0), row(0, 0));
      send_empty(step + 9);
      step += 9;
      wait_sent();
      repeat (300) @(negedge vif.clk);
      if (!vif.sp_valid)
        fail("no spike waiting in the output register for the window case");
      held_step   = scoreboard.extend({1'b0, vif.sp_data[23:9]}, 15);
      stall_limit = 1000000;
      foreach (WINDOW_EDGE[j])
        send_empty(held_step + WINDOW_EDGE[j]);
      hold_start = cycle;
      while (cycle - hold_start < 3000)
        @(negedge vif.clk);
      if (last_sent_step != held_step + STEP_WINDOW + 1)
        fail($sformatf("with a spike of step %0d held, events were taken up to step %0d, not %0d", held_step,
                       last_sent_step, held_step + STEP_WINDOW + 1));
      note($sformatf("spike of step %0d held, events taken up to step %0d", held_step, last_sent_step));
      ready_hold = 1'b0;
      wait_sent();
      stall_limit = 20000;
      step = last_sent_step + 1;

      for (int e = 0; e < 60; e++) begin
        rows[0] = row_at(0, 2, random.range(0, 30));
        rows[1] = row_at(1, 1, random.range(0, 31));
        rows[3] = row_at(3, 1, random.range(0, 31));
        send_event(step, rows[0], rows[1], row(0, 0), rows[3]);
        step += random.range(0, 3);
      end
      flush();
    endtask

    // ========================================================================
    // Run: ring
    // ========================================================================

    bit traffic_stop;

    // One event every 'pace' cycles until traffic_stop
    task background_traffic(longint first_step, int words, int max_length, int events_per_step, int pace);
      longint step;
      int     count;

      step  = first_step;
      count = 0;
      while (!traffic_stop) begin
        random_event(step, words, 1, max_length);
        count++;
        if (count % events_per_step == 0)
          step++;
        repeat (pace) @(negedge vif.clk);
        while (event_queue.size() > 2)
          @(negedge vif.clk);
      end
    endtask

    logic [31:0] counter_seen[N_TILES + 1][6];

    // Counters read during traffic never go back and never pass the model
    task check_counters_running();
      longint unsigned limit;

      read_counters();
      for (int n = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < (n == 0 ? 3 : 6); c++) begin
          if (counter_value[n][c] < counter_seen[n][c])
            fail($sformatf("node %0d counter %0d went back from %0d to %0d", n, c, counter_seen[n][c], counter_value[n][c]));
          counter_seen[n][c] = counter_value[n][c];
          if (n > 0)
            limit = model_counter(n - 1, c);
          else if (c == CNT_TOP_EVENTS)
            limit = longint'(events_accepted);
          else if (c == CNT_TOP_SPIKES)
            limit = longint'(spikes_received);
          else
            limit = 64'hFFFF_FFFF;
          if (longint'(counter_value[n][c]) > limit)
            fail($sformatf("node %0d counter %0d reads %0d, ahead of the %0d possible", n, c, counter_value[n][c], limit));
        end
      end
    endtask

    task ring_checks_during_traffic();
      longint unsigned after;
      logic [63:0]  value;
      logic [63:0]  data;
      logic [2:0]   status;
      logic [2:0]   status_again;
      logic [63:0]  data_again;
      bit           lost;
      int           word;
      int           ids[3];
      ring_packet_t answer;
      ring_packet_t packet;

      foreach (counter_seen[n, c])
        counter_seen[n][c] = '0;
      for (int round = 0; round < 2; round++) begin
        // Memories in use, which traffic only reads
        for (int k = 0; k < N_TILES; k++) begin
          word = (SYN_BASE[k] + random.range(0, 63)) % SYN_WORDS;
          read_list.push_back('{tile_node(k), ring_address(REGION_SYN, word), 64'(word)});
          word = random.range(0, 63);
          read_list.push_back('{tile_node(k), ring_address(REGION_PT, word), 64'(word)});
          read_list.push_back('{tile_node(k), ring_address(REGION_REGS, REG_THRESHOLD), 64'd0});
          read_list.push_back('{tile_node(k), ring_address(REGION_REGS, REG_V_RESET), 64'd0});
        end
        begin
          ring_request_t asked[$];

          asked = read_list;
          ring_read_batch();
          foreach (asked[i]) begin
            case (asked[i].address[23:20])
              REGION_SYN: value = model.tiles[asked[i].node - 1].syn[asked[i].address[8:0]];
              REGION_PT:  value = 64'(model.tiles[asked[i].node - 1].pt[asked[i].address[7:0]]);
              default:    value = asked[i].address[3:0] == REG_THRESHOLD ? {40'd0, model.tiles[asked[i].node - 1].threshold}
                                                                         : {40'd0, model.tiles[asked[i].node - 1].v_reset};
            endcase
            if (read_status[i] != RING_ST_OK || read_data[i] !== value)
              fail($sformatf("node %0d address %06h reads %016h (%s), expected %016h", asked[i].node, asked[i].address,
                             read_data[i], status_name(read_status[i]), value));
          end
        end

        // Words and entries that traffic does not use
        for (int k = 0; k < N_TILES; k++) begin
          queue_write(k, REGION_SYN, 200 + 4 * round + k % 4, {random.next()});
          queue_write(k, REGION_PT, 200 + 4 * round + k % 4, 64'(48'(random.next())));
        end
        ring_load();
        for (int k = 0; k < N_TILES; k++) begin
          read_list.push_back('{tile_node(k), ring_address(REGION_SYN, 200 + 4 * round + k % 4), 64'd0});
          read_list.push_back('{tile_node(k), ring_address(REGION_PT, 200 + 4 * round + k % 4), 64'd0});
        end
        ring_read_batch();
        for (int k = 0; k < N_TILES; k++) begin
          word = 200 + 4 * round + k % 4;
          if (read_status[2 * k] != RING_ST_OK || read_data[2 * k] !== model.tiles[k].syn[word])
            fail($sformatf("tile %0d SYN[%0d] reads %016h (%s) after its write", k, word, read_data[2 * k],
                           status_name(read_status[2 * k])));
          if (read_status[2 * k + 1] != RING_ST_OK || read_data[2 * k + 1] !== 64'(model.tiles[k].pt[word]))
            fail($sformatf("tile %0d PT[%0d] reads %016h (%s) after its write", k, word, read_data[2 * k + 1],
                           status_name(read_status[2 * k + 1])));
        end

        // Neurons under update: every word read is one the model passed through
        for (int k = 0; k < N_TILES; k++)
          for (int w = 0; w < 16; w++)
            read_list.push_back('{tile_node(k), ring_address(REGION_NS, w), 64'd0});
        ring_read_batch();
        for (int k = 0, i = 0; k < N_TILES; k++) begin
          for (int w = 0; w < 16; w++, i++) begin
            if (read_status[i] != RING_ST_OK || !history_holds(k, w, read_data[i][31:0]))
              fail($sformatf("tile %0d NS[%0d] reads %08h (%s) during traffic, a value the model never held", k, w,
                             read_data[i][31:0], status_name(read_status[i])));
          end
        end

        check_counters_running();
      end

      // Writes to unmapped counters and addresses change nothing, and reads
      // of them answer ADDRESS as well
      for (int write = 1; write >= 0; write--) begin
        for (int n = 0; n <= N_TILES; n++) begin
          for (int c = (n == TOP_NODE ? CNT_TOP_HOLDS : CNT_SPIKES) + 1; c < 16; c++)
            read_list.push_back('{n, ring_address(REGION_COUNTERS, c), write ? {random.next()} : 64'd0});
          foreach (COUNTER_GAP[j])
            read_list.push_back('{n, COUNTER_GAP[j], write ? {random.next()} : 64'd0});
          foreach (UNMAPPED[j])
            if (n == 0 || UNMAPPED[j] > REGION_COUNTERS)
              read_list.push_back('{n, ring_address(UNMAPPED[j], 3), write ? {random.next()} : 64'd0});
        end
        begin
          ring_request_t asked[$];

          asked = read_list;
          ring_read_batch(write);
          foreach (asked[i])
            if (read_status[i] != RING_ST_ADDRESS)
              fail($sformatf("%s of node %0d address %06h: FETCH answered %s", write ? "WRITE" : "READ", asked[i].node,
                             asked[i].address, status_name(read_status[i])));
        end
      end
      check_counters_running();

      // Register writes clear no counter. The values stay as loaded, so the
      // model needs no point at which they change.
      for (int k = 0; k < N_TILES; k++)
        queue_registers(k, model.tiles[k].threshold, model.tiles[k].v_reset);
      ring_load();
      check_counters_running();

      // Every counter of the last node and of the first
      for (int c = 0; c < 6; c++) begin
        clear_running(tile_node(N_TILES - 1), c, after);
        counter_seen[tile_node(N_TILES - 1)][c] = after;
      end
      for (int c = 0; c <= CNT_TOP_HOLDS; c++) begin
        clear_running(TOP_NODE, c, after);
        counter_seen[TOP_NODE][c] = after;
      end
      check_counters_running();

      // A second request while the first waits is answered BUSY and dropped.
      // Gaps would give the first time to finish, so none here.
      ring_gap_percent = 0;
      for (int k = 0; k < N_TILES; k++) begin
        queue_write(k, REGION_SYN, 210, {random.next()});
        queue_write(k, REGION_SYN, 211, {random.next()});
      end
      ring_load();
      for (int k = 0; k < N_TILES; k++) begin
        value = {random.next()};
        packet = '{request_header(RING_CMD_WRITE, tile_node(k)), ring_address(REGION_SYN, 210), value};
        ring_post(packet, ids[0]);
        packet = '{request_header(RING_CMD_WRITE, tile_node(k)), ring_address(REGION_SYN, 211), ~value};
        ring_post(packet, ids[1]);
        packet = '{request_header(RING_CMD_FETCH, tile_node(k)), 24'd0, 64'd0};
        ring_post(packet, ids[2]);
        ring_collect(ids[0], answer, lost);
        if (answer.header[6:4] != RING_ST_OK)
          fail($sformatf("first WRITE to tile %0d answered %s", k, status_name(answer.header[6:4])));
        mirror_write(tile_node(k), ring_address(REGION_SYN, 210), value);
        ring_collect(ids[1], answer, lost);
        if (answer.header[6:4] != RING_ST_BUSY)
          fail($sformatf("WRITE behind a pending one to tile %0d answered %s", k, status_name(answer.header[6:4])));
        ring_collect(ids[2], answer, lost);
        if (answer.header[6:4] != RING_ST_BUSY && answer.header[6:4] != RING_ST_OK)
          fail($sformatf("FETCH behind a pending WRITE to tile %0d answered %s", k, status_name(answer.header[6:4])));

        // A FETCH right behind a WRITE finds it pending
        value  = {random.next()};
        packet = '{request_header(RING_CMD_WRITE, tile_node(k)), ring_address(REGION_SYN, 212), value};
        ring_post(packet, ids[0]);
        packet = '{request_header(RING_CMD_FETCH, tile_node(k)), 24'd0, 64'd0};
        ring_post(packet, ids[1]);
        ring_collect(ids[0], answer, lost);
        if (answer.header[6:4] != RING_ST_OK)
          fail($sformatf("WRITE to tile %0d answered %s", k, status_name(answer.header[6:4])));
        mirror_write(tile_node(k), ring_address(REGION_SYN, 212), value);
        ring_collect(ids[1], answer, lost);
        if (answer.header[6:4] != RING_ST_BUSY)
          fail($sformatf("FETCH right behind a WRITE to tile %0d answered %s", k, status_name(answer.header[6:4])));

        // The outcome stays until the next access, and a write reads as zero
        ring_fetch(tile_node(k), status, data);
        ring_fetch(tile_node(k), status_again, data_again);
        if (status != RING_ST_OK || data != 0 || status_again != status || data_again != data)
          fail($sformatf("FETCH after a WRITE to tile %0d answered %s %016h, then %s %016h", k, status_name(status), data,
                         status_name(status_again), data_again));
        ring_read_ok(tile_node(k), ring_address(REGION_SYN, 211), value);
        if (value !== model.tiles[k].syn[211])
          fail($sformatf("tile %0d SYN[211] changed by a WRITE answered BUSY", k));
        ring_read_ok(tile_node(k), ring_address(REGION_SYN, 210), value);
        if (value !== model.tiles[k].syn[210])
          fail($sformatf("tile %0d SYN[210] reads %016h after its WRITE", k, value));
      end
      ring_gap_percent = 25;
    endtask

    task run_ring();
      int           stamp;
      int           v;
      logic [2:0]   status;
      logic [63:0]  data;
      bit           lost;
      ring_packet_t packet;
      ring_packet_t answer;
      ring_packet_t expected;
      ring_packet_t far_requests[$];
      int           far_ids[$];
      int           id;
      logic [63:0]  value;

      power_up();
      ring_gap_percent = 25;

      // Nothing accessed since the ring reset
      for (int n = 0; n <= N_TILES; n++)
        expect_fetch(n, RING_ST_EMPTY, "first access after ring reset");
      for (int n = 0; n <= N_TILES; n++) begin
        value = {random.next()};
        ring_access(n, RING_CMD_NOP, 24'(random.next()), value, status, data, lost);
        if (status != RING_ST_OK)
          fail($sformatf("NOP to node %0d answered %s", n, status_name(status)));
      end

      // Requests past the last node leave the ring with their hop count
      // lowered by the cluster's five nodes and every other byte unchanged
      foreach (FAR_HOPS[j]) begin
        for (int c = 0; c < 4; c++) begin
          value  = {random.next()};
          packet = '{request_header(2'(c), FAR_HOPS[j]), 24'(random.next()), value};
          ring_post(packet, id);
          far_requests.push_back(packet);
          far_ids.push_back(id);
        end
      end
      foreach (far_ids[i]) begin
        ring_collect(far_ids[i], answer, lost);
        expected        = far_requests[i];
        expected.header = request_header(request_command(expected.header), request_hops(expected.header) - N_TILES - 1);
        if (lost || answer !== expected)
          fail($sformatf("request %024h left the ring as %024h, expected %024h", far_requests[i], answer, expected));
      end

      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 3000, -500);
        queue_pt(k, 0, 63, 30.0, 8.0);
      end
      load_random_rows(64, 2500);

      // Every sixteenth word has a target past the neurons, so that DROPPED
      // moves under traffic too
      if (N_NEURONS < 128)
        for (int k = 0; k < N_TILES; k++)
          for (int w = 5; w < 64; w += 16)
            queue_write(k, REGION_SYN, (SYN_BASE[k] + w) % SYN_WORDS,
                        pair(random.range(0, N_NEURONS - 1), 2, 100, random.range(N_NEURONS, 127), 3, 100));
      load_all_neurons(2000, 2000);
      ring_gap_percent = 0;
      configure();
      ring_gap_percent = 25;
      wait_ev_ready();

      for (int k = 0; k < N_TILES; k++)
        for (int w = 0; w < 16; w++)
          history_watch(k, w);
      traffic_stop = 1'b0;
      fork
        background_traffic(500, 64, 4, 6, 30);
        begin
          ring_checks_during_traffic();
          traffic_stop = 1'b1;
        end
      join
      flush();
      history_restart();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 8; n++)
          watch_neuron(k, n);
      check_neurons();
      clear_idle_all();

      // Writes at a quiet point take effect in the following updates
      for (int k = 0; k < N_TILES; k++) begin
        for (int n = 0; n < 8; n++) begin
          stamp = int'(queued_step) - random.range(0, 20);
          v     = random.range(-5000, 5000);
          queue_neuron(k, n, 16'(stamp), v, random.range(-5000, 5000));
        end
        queue_registers(k, 1500 + 100 * k, -200 * k);
      end
      configure();
      for (int k = 0; k < N_TILES; k++) begin
        ring_read_ok(tile_node(k), ring_address(REGION_REGS, REG_THRESHOLD), value);
        if (value[23:0] !== model.tiles[k].threshold)
          fail($sformatf("tile %0d THRESHOLD reads %06h after its write", k, value[23:0]));
      end
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 8; n++)
          watch_neuron(k, n);
      check_neurons();
      for (int e = 0; e < 40; e++)
        random_event(queued_step + (e % 4 == 0), 64, 1, 8);
      flush();
      check_relations();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < 8; n++)
          watch_neuron(k, n);
      check_neurons();
    endtask

    // All nine counters cleared while the cluster is idle: the closing event
    // of the last flush, then the idle time with no event and the sink
    // ready. Every clear writes the complement of a register, and both
    // registers must read back as loaded, away from their reset values.
    task clear_idle_all();
      longint unsigned prior;
      logic [63:0]     value;
      string           moved;

      repeat (IDLE_CYCLES) @(negedge vif.clk);
      moved = "";
      for (int n = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < (n == TOP_NODE ? CNT_TOP_HOLDS + 1 : 6); c++) begin
          clear_quiet(n, c, prior);
          moved = {moved, $sformatf(" %0d", prior)};
        end
      end
      note($sformatf("all nine counters of every node cleared while idle, from%s", moved));

      for (int k = 0; k < N_TILES; k++) begin
        if (model.tiles[k].threshold == 24'h7FFFFF || model.tiles[k].v_reset == 24'h000000)
          fail("testbench: registers at their reset values during the clears");
        ring_read_ok(tile_node(k), ring_address(REGION_REGS, REG_THRESHOLD), value);
        if (value !== {40'd0, model.tiles[k].threshold})
          fail($sformatf("tile %0d THRESHOLD reads %06h after the counter clears, loaded %06h", k, value[23:0],
                         model.tiles[k].threshold));
        ring_read_ok(tile_node(k), ring_address(REGION_REGS, REG_V_RESET), value);
        if (value !== {40'd0, model.tiles[k].v_reset})
          fail($sformatf("tile %0d V_RESET reads %06h after the counter clears, loaded %06h", k, value[23:0],
                         model.tiles[k].v_reset));
      end
    endtask

    // Relations that hold since a clear of every counter while idle, on the
    // counts of the last check
    task check_relations();
      longint unsigned spikes;

      spikes = 0;
      for (int k = 0; k < N_TILES; k++) begin
        if (counter_value[tile_node(k)][CNT_EVENTS] != counter_value[TOP_NODE][CNT_TOP_EVENTS])
          fail($sformatf("tile %0d EVENTS reads %0d, top EVENTS %0d", k, counter_value[tile_node(k)][CNT_EVENTS],
                         counter_value[TOP_NODE][CNT_TOP_EVENTS]));
        spikes += counter_value[tile_node(k)][CNT_SPIKES];
      end
      if (spikes != longint'(counter_value[TOP_NODE][CNT_TOP_SPIKES]))
        fail($sformatf("tiles' SPIKES add up to %0d, top SPIKES %0d", spikes, counter_value[TOP_NODE][CNT_TOP_SPIKES]));
      note($sformatf("since the idle clear: %0d events in every node, %0d spikes in the tiles and the top",
                     counter_value[TOP_NODE][CNT_TOP_EVENTS], spikes));
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    function void queue_reset_neurons();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < RESET_NEURONS; n++)
          queue_random_neuron(k, n);
    endfunction

    task queue_reset_traffic(longint first_step, int events);
      longint step;

      // One step at a time, so that the model passes through every state
      // that a neuron can hold when a reset strikes
      step = first_step;
      for (int e = 0; e < events; e++) begin
        random_event(step, 64, 1, 6);
        if (e % 5 == 4)
          step++;
      end
    endtask

    // A ring access in flight when a reset strikes either acts completely or
    // not at all, and a FETCH never returns other data with status OK
    int sweep_outcome[string];

    task sweep_transfer(bit core, bit write, int first_offset, int last_offset);
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;
      logic [63:0]  old_value;
      logic [63:0]  new_value;
      logic [63:0]  value;
      logic [63:0]  data;
      logic [2:0]   status;
      real          delay;
      string        outcome;

      // Only the transfer and the reset run at the nominal period, and the
      // reads around them with the slow clock of the loads
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        old_value = model.tiles[1].syn[400];
        new_value = {random.next()};
        vif.clock_scale = QUIET_CLOCK_SCALE;
        if (!write) begin
          ring_read_ok(tile_node(1), ring_address(REGION_SYN, 401), value);
          if (value !== model.tiles[1].syn[401])
            fail("SYN[401] of tile 1 changed during the reset sweep");
        end

        // The last byte of the packet enters ring_in 480 ns after the post
        vif.clock_scale = 1.0;
        repeat (2) @(negedge vif.clk);
        @(negedge vif.ring_clk);
        #1;
        packet = '{request_header(write ? RING_CMD_WRITE : RING_CMD_READ, tile_node(1)), ring_address(REGION_SYN, 400),
                   write ? new_value : 64'd0};
        ring_post(packet, id);
        delay = 479.0 + real'(offset) * clk_period_ns;
        if (delay > 0.0)
          #(delay);
        if (core)
          core_reset_pulse(RESET_MIN_NS);
        else
          ring_reset_pulse(RESET_MIN_NS);
        wait_ring_ready();
        ring_collect(id, answer, lost);
        vif.clock_scale = QUIET_CLOCK_SCALE;

        // Outcome as FETCH tells it once the core is out of reset
        status = RING_ST_RESET;
        for (int attempt = 0; attempt < RING_TRIES && status == RING_ST_RESET; attempt++)
          ring_fetch(tile_node(1), status, data);
        outcome = $sformatf("%s %s header %s fetch %s", core ? "core" : "ring", write ? "write" : "read",
                            lost ? "lost" : status_name(answer.header[6:4]), status_name(status));
        if (!core && status != RING_ST_EMPTY)
          fail($sformatf("%s at offset %0d: FETCH after a ring reset answered %s", outcome, offset, status_name(status)));
        if (core && status != RING_ST_OK && status != RING_ST_LOST)
          fail($sformatf("%s at offset %0d: FETCH after a core reset answered %s", outcome, offset, status_name(status)));
        if (!write && status == RING_ST_OK && data !== model.tiles[1].syn[400] && !lost && answer.header[6:4] == RING_ST_OK)
          fail($sformatf("%s at offset %0d: FETCH OK with %016h, SYN[400] holds %016h", outcome, offset, data,
                         model.tiles[1].syn[400]));
        if (!write && status == RING_ST_OK && data !== model.tiles[1].syn[400] && data !== model.tiles[1].syn[401])
          fail($sformatf("%s at offset %0d: FETCH OK with %016h, neither word read", outcome, offset, data));
        if (!write && status == RING_ST_OK && data === model.tiles[1].syn[401] && !lost && answer.header[6:4] == RING_ST_OK)
          fail($sformatf("%s at offset %0d: FETCH OK returned the data of the earlier READ", outcome, offset));

        if (write) begin
          ring_read_ok(tile_node(1), ring_address(REGION_SYN, 400), value);
          if (value !== old_value && value !== new_value)
            fail($sformatf("%s at offset %0d: SYN[400] reads %016h, neither old %016h nor new %016h", outcome, offset,
                           value, old_value, new_value));
          if (status == RING_ST_OK && answer.header[6:4] == RING_ST_OK && !lost && value !== new_value)
            fail($sformatf("%s at offset %0d: WRITE reported done but SYN[400] holds the old data", outcome, offset));
          if (!lost && answer.header[6:4] == RING_ST_RESET && value !== old_value)
            fail($sformatf("%s at offset %0d: WRITE answered RESET but SYN[400] changed", outcome, offset));
          model.tiles[1].syn[400] = value;
          outcome = {outcome, value === new_value ? " new" : " old"};
        end
        if (sweep_outcome.exists(outcome))
          sweep_outcome[outcome] += 1;
        else
          sweep_outcome[outcome] = 1;
      end
      vif.clock_scale = 1.0;
    endtask

    // A clear of tile 1's EVENTS with a reset in each cycle of its transfer.
    // Each pass first gives EVENTS a count with an event without rows at the
    // current step, which moves no other counter.
    task sweep_clear(bit core, int first_offset, int last_offset);
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;
      logic [63:0]  value;
      logic [63:0]  data;
      logic [2:0]   status;
      real          delay;
      string        outcome;
      logic [31:0]  prior;
      bit           taken;

      // The event runs at the nominal period, because after a core reset it
      // first stamps every neuron, and the reads after the reset run with
      // the slow clock of the loads
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        vif.clock_scale = 1.0;
        send_empty(queued_any ? queued_step : 31000);
        wait_sent();
        value = '1;
        for (int attempt = 0; value[31:0] != model.tiles[1].events[31:0]; attempt++) begin
          if (attempt > RING_TRIES)
            fail("tile 1 never popped the event before the clear");
          ring_read_ok(tile_node(1), ring_address(REGION_COUNTERS, CNT_EVENTS), value);
        end
        prior = value[31:0];

        repeat (2) @(negedge vif.clk);
        @(negedge vif.ring_clk);
        #1;
        packet = '{request_header(RING_CMD_WRITE, tile_node(1)), ring_address(REGION_COUNTERS, CNT_EVENTS),
                   clear_data(tile_node(1), CNT_EVENTS)};
        ring_post(packet, id);
        delay = 479.0 + real'(offset) * clk_period_ns;
        if (delay > 0.0)
          #(delay);
        if (core)
          core_reset_pulse(RESET_MIN_NS);
        else
          ring_reset_pulse(RESET_MIN_NS);
        wait_ring_ready();
        ring_collect(id, answer, lost);
        vif.clock_scale = QUIET_CLOCK_SCALE;
        taken = !lost && answer.header[6:4] == RING_ST_OK;

        status = RING_ST_RESET;
        for (int attempt = 0; attempt < RING_TRIES && status == RING_ST_RESET; attempt++)
          ring_fetch(tile_node(1), status, data);
        outcome = $sformatf("%s clear header %s fetch %s", core ? "core" : "ring",
                            lost ? "lost" : status_name(answer.header[6:4]), status_name(status));
        if (!core && status != RING_ST_EMPTY)
          fail($sformatf("%s at offset %0d: FETCH after a ring reset answered %s", outcome, offset, status_name(status)));
        if (core && status != RING_ST_OK && status != RING_ST_LOST)
          fail($sformatf("%s at offset %0d: FETCH after a core reset answered %s", outcome, offset, status_name(status)));
        if (core && taken && status == RING_ST_OK && data !== 64'd0)
          fail($sformatf("%s at offset %0d: FETCH OK after the clear returned %016h", outcome, offset, data));

        // EVENTS is zero after a core reset, and a ring reset leaves the
        // clear done or not. The empty events move no other counter.
        ring_read_ok(tile_node(1), ring_address(REGION_COUNTERS, CNT_EVENTS), value);
        if (core && value !== 64'd0)
          fail($sformatf("%s at offset %0d: EVENTS reads %0d after the core reset", outcome, offset, value));
        if (!core && value !== 64'(prior) && value !== 64'd0)
          fail($sformatf("%s at offset %0d: EVENTS reads %0d after the ring reset, neither %0d nor zero", outcome,
                         offset, value, prior));
        if (!core)
          outcome = {outcome, value == 0 ? " cleared" : " kept"};
        model.tiles[1].set_counter(CNT_EVENTS, value[31:0]);
        if (sweep_outcome.exists(outcome))
          sweep_outcome[outcome] += 1;
        else
          sweep_outcome[outcome] = 1;
      end

      // The other counters as the model has them
      for (int c = 0; c < 6; c++)
        read_list.push_back('{tile_node(1), ring_address(REGION_COUNTERS, c), 64'd0});
      ring_read_batch();
      for (int c = 0; c < 6; c++)
        if (read_status[c] != RING_ST_OK || read_data[c][31:0] != model.tiles[1].counter(c))
          fail($sformatf("tile 1 %s reads %0d (%s) after the %s reset sweep of a clear, model %0d", counter_name(c),
                         read_data[c], status_name(read_status[c]), core ? "core" : "ring", model.tiles[1].counter(c)));
      vif.clock_scale = 1.0;
    endtask

    // ------------------------------------------------------------------------
    // Clears against both resets and against the end of each reset
    // ------------------------------------------------------------------------

    function void tally(string outcome);
      if (sweep_outcome.exists(outcome))
        sweep_outcome[outcome] += 1;
      else
        sweep_outcome[outcome] = 1;
    endfunction

    // An event without rows, and the node's EVENTS once it has counted it.
    // The event and the given cycles run at the nominal period, and the
    // reads with the slow clock.
    task count_empty_event(int node, int settle_cycles, output logic [31:0] count);
      logic [63:0] value;

      vif.clock_scale = 1.0;
      send_empty(queued_any ? queued_step : 31000);
      wait_sent();
      repeat (settle_cycles) @(negedge vif.clk);
      vif.clock_scale = QUIET_CLOCK_SCALE;
      value = '1;
      for (int attempt = 0; value[31:0] != 32'(reference_count(node, CNT_EVENTS)); attempt++) begin
        if (attempt > RING_TRIES)
          fail($sformatf("%s never counted the event before the clear", node_counter_name(node, CNT_EVENTS)));
        ring_read_ok(node, ring_address(REGION_COUNTERS, CNT_EVENTS), value);
      end
      count = value[31:0];
      vif.clock_scale = 1.0;
    endtask

    // Posts a clear of the node's EVENTS and returns offset clk periods after
    // its last byte is driven on ring_in
    task post_clear_at(int node, int offset, output ring_packet_t packet, output int id);
      real delay;

      repeat (2) @(negedge vif.clk);
      @(negedge vif.ring_clk);
      #1;
      packet = '{request_header(RING_CMD_WRITE, node), ring_address(REGION_COUNTERS, CNT_EVENTS),
                 clear_data(node, CNT_EVENTS)};
      ring_post(packet, id);
      delay = real'(RING_PACKET_BYTES) * RING_PERIOD_NS - 1.0 + real'(offset) * clk_period_ns;
      if (delay > 0.0)
        #(delay);
    endtask

    // FETCH once the core is out of reset
    task fetch_after_reset(int node, output logic [2:0] status, output logic [63:0] data);
      status = RING_ST_RESET;
      for (int attempt = 0; attempt < RING_TRIES && status == RING_ST_RESET; attempt++)
        ring_fetch(node, status, data);
    endtask

    // The first access after a reset must be taken at once and complete
    task read_first_access(int node, int index, string what, output logic [63:0] value);
      logic [2:0]  status;
      logic [63:0] unused;
      bit          lost;

      ring_access(node, RING_CMD_READ, ring_address(REGION_COUNTERS, index), '0, status, unused, lost);
      if (lost || status != RING_ST_OK)
        fail($sformatf("READ of %s %s answered %s", node_counter_name(node, index), what,
                       lost ? "nothing" : status_name(status)));
      ring_fetch(node, status, value);
      if (status != RING_ST_OK)
        fail($sformatf("FETCH after the READ of %s %s answered %s", node_counter_name(node, index), what,
                       status_name(status)));
    endtask

    // Both resets together, each at its minimum length, while a clear of
    // tile 1's EVENTS is in flight. Below fine_offset the offset moves by
    // four clk periods, less than one ring_clk period, so every ring cycle
    // of the packet is struck. From there on every clk cycle of the crossing
    // is struck.
    task sweep_clear_both(int first_offset, int fine_offset, int last_offset);
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;
      int           node;
      logic [63:0]  value;
      logic [63:0]  data;
      logic [2:0]   status;
      logic [31:0]  prior;
      string        outcome;
      string        header;
      bit           all;

      // Rows in every tile give SYN_EVENTS a count for the first pass
      node = tile_node(1);
      vif.clock_scale = 1.0;
      random_event(queued_any ? queued_step : 31000, 64, 1, 6);
      wait_sent();
      repeat (RECOUNT_CYCLES) @(negedge vif.clk);
      for (int c = 0; c < 6; c++)
        read_list.push_back('{node, ring_address(REGION_COUNTERS, c), 64'd0});
      ring_read_batch();
      for (int c = 0; c < 6; c++)
        if (read_status[c] != RING_ST_OK || read_data[c][31:0] != model.tiles[1].counter(c))
          fail($sformatf("tile 1 %s reads %0d before the sweep of both resets, model %0d", counter_name(c),
                         read_data[c], model.tiles[1].counter(c)));
      note($sformatf("tile 1 EVENTS %0d and SYN_EVENTS %0d before both resets", read_data[CNT_EVENTS],
                     read_data[CNT_SYN_EVENTS]));

      for (int offset = first_offset; offset <= last_offset; offset += (offset < fine_offset) ? 4 : 1) begin
        vif.clock_scale = 1.0;
        all = offset == first_offset || offset == last_offset;
        if (offset != first_offset)
          count_empty_event(node, RECOUNT_CYCLES, prior);
        post_clear_at(node, offset, packet, id);
        fork
          core_reset_pulse(RESET_MIN_NS);
          ring_reset_pulse(RESET_MIN_NS);
        join
        wait_ring_ready();
        ring_collect(id, answer, lost);
        vif.clock_scale = QUIET_CLOCK_SCALE;
        if (!lost) begin
          check_answer(packet, answer);
          if (answer.header[6:4] != RING_ST_OK)
            fail($sformatf("clear at offset %0d before both resets answered %s", offset,
                           status_name(answer.header[6:4])));
        end

        fetch_after_reset(node, status, data);
        header = "OK";
        if (lost)
          header = "lost";
        outcome = $sformatf("both clear header %s fetch %s", header, status_name(status));
        if (status != RING_ST_EMPTY || data !== 64'd0)
          fail($sformatf("%s at offset %0d: FETCH after both resets answered %s with %016h", outcome, offset,
                         status_name(status), data));

        // A new access first, then every counter of the node
        read_first_access(node, CNT_EVENTS, "after both resets", value);
        if (value !== 64'd0)
          fail($sformatf("%s at offset %0d: EVENTS reads %0d after both resets", outcome, offset, value));
        if (all) begin
          for (int c = 1; c < 6; c++)
            read_list.push_back('{node, ring_address(REGION_COUNTERS, c), 64'd0});
          ring_read_batch();
          for (int c = 1; c < 6; c++)
            if (read_status[c - 1] != RING_ST_OK || read_data[c - 1] !== 64'd0)
              fail($sformatf("%s at offset %0d: %s reads %0d (%s) after both resets", outcome, offset,
                             counter_name(c), read_data[c - 1], status_name(read_status[c - 1])));
        end
        tally(outcome);
      end
      vif.clock_scale = 1.0;
    endtask

    // A clear whose first byte is driven for the first ring_clk edge after
    // ring_rst_n rises, at every node and with that edge in each quarter of
    // the clk period. The cluster is quiet, so the counter reads zero.
    task clear_first_ring_cycle();
      ring_packet_t packet;
      ring_packet_t answer;
      bit           arrived;
      int           id;
      logic [63:0]  value;
      logic [31:0]  prior;
      real          lead_ns;
      real          phase;
      real          planned;
      int           bin;
      logic [7:0]   no_bytes[$];

      // From the edge found below, ring_reset_aligned waits one edge, holds
      // the reset for its cycles, and the byte is taken one edge later
      lead_ns = real'(RESET_RING_CYCLES + 2) * RING_PERIOD_NS;
      for (int node = 0; node <= N_TILES; node++) begin
        for (int quarter = 0; quarter < PHASE_BINS; quarter++) begin
          vif.clock_scale = 1.0;
          count_empty_event(node, 0, prior);
          if (prior == 0)
            fail($sformatf("testbench: %s has no count to clear", node_counter_name(node, CNT_EVENTS)));
          repeat (2) @(negedge vif.clk);
          bin = -1;
          while (bin != quarter) begin
            @(posedge vif.ring_clk);
            planned = $realtime + lead_ns - clk_rise_time[cycle % EDGE_HISTORY];
            planned -= clk_period_ns * $floor(planned / clk_period_ns);
            bin = int'($floor(planned * real'(PHASE_BINS) / clk_period_ns));
            if (bin != quarter)
              move_clk_phase(quarter, PHASE_BINS, lead_ns);
          end
          tally($sformatf("first-cycle clear clk phase bin %0d of %0d", bin, PHASE_BINS));
          ring_reset_aligned(RESET_RING_CYCLES, no_bytes);
          packet = '{request_header(RING_CMD_WRITE, node), ring_address(REGION_COUNTERS, CNT_EVENTS),
                     clear_data(node, CNT_EVENTS)};
          ring_post(packet, id);
          @(posedge vif.ring_clk);
          phase = $realtime - clk_rise_time[cycle % EDGE_HISTORY];
          if (phase - planned > 0.01 || planned - phase > 0.01)
            fail($sformatf("testbench: clk phase %0.2f ns at the first ring edge, %0.2f planned", phase, planned));

          ring_collect_within(id, RING_CLUSTER_CYCLES + RING_PACKET_BYTES + 2, answer, arrived);
          if (!arrived)
            fail($sformatf("clear of %s from the first ring cycle after ring_rst_n rose was not answered",
                           node_counter_name(node, CNT_EVENTS)));
          check_answer(packet, answer);
          if (answer.header[6:4] != RING_ST_OK)
            fail($sformatf("clear of %s from the first ring cycle after ring_rst_n rose answered %s",
                           node_counter_name(node, CNT_EVENTS), status_name(answer.header[6:4])));
          vif.clock_scale = QUIET_CLOCK_SCALE;
          clear_fetch(node, CNT_EVENTS);
          ring_read_ok(node, ring_address(REGION_COUNTERS, CNT_EVENTS), value);
          if (value !== 64'd0)
            fail($sformatf("%s reads %0d after its clear from the first ring cycle, %0d before it",
                           node_counter_name(node, CNT_EVENTS), value, prior));
          set_reference(node, CNT_EVENTS, 0, cycle);
          tally($sformatf("first-cycle clear node %0d header OK fetch OK cleared", node));
        end
      end
      vif.clock_scale = 1.0;
    endtask

    // After a core reset that dropped a clear of tile 1's EVENTS, events are
    // counted and EVENTS must hold exactly them, so the clear did not run
    // once the core was up again
    task recount_after_reset(string outcome);
      logic [63:0] value;

      vif.clock_scale = 1.0;
      wait_ev_ready();
      repeat (RECOUNT_EVENTS)
        send_empty(queued_any ? queued_step : 31000);
      wait_sent();
      repeat (RECOUNT_CYCLES) @(negedge vif.clk);
      vif.clock_scale = QUIET_CLOCK_SCALE;
      read_first_access(tile_node(1), CNT_EVENTS, "after the core reset", value);
      if (value !== 64'(model.tiles[1].events))
        fail($sformatf("%s: EVENTS reads %0d, %0d events counted since the core reset", outcome, value,
                       model.tiles[1].events));
    endtask

    // A core reset in each clk cycle from just before the request reaches
    // tile 1's node until after the ring side can have seen the acknowledge.
    // The acknowledge rises after the request and passes two ring_clk
    // stages, so a reset before the third ring edge after the request's
    // arrival must leave LOST.
    task sweep_clear_recount(int first_offset, int last_offset);
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;
      logic [63:0]  data;
      logic [2:0]   status;
      string        outcome;
      real          lost_before_ns;

      lost_before_ns = ring_output_ns(tile_node(1)) + 3.0 * RING_PERIOD_NS;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        vif.clock_scale = 1.0;
        post_clear_at(tile_node(1), offset, packet, id);
        core_reset_pulse(RESET_MIN_NS);
        wait_ring_ready();
        ring_collect(id, answer, lost);
        if (lost)
          fail($sformatf("clear at offset %0d lost on the ring by a core reset", offset));
        check_answer(packet, answer);
        if (answer.header[6:4] != RING_ST_OK)
          fail($sformatf("clear at offset %0d before the core reset answered %s", offset,
                         status_name(answer.header[6:4])));

        vif.clock_scale = QUIET_CLOCK_SCALE;
        fetch_after_reset(tile_node(1), status, data);
        outcome = $sformatf("core clear recount fetch %s", status_name(status));
        if (real'(offset) * clk_period_ns < lost_before_ns && status != RING_ST_LOST)
          fail($sformatf("%s at offset %0d: a core reset before the acknowledge can have crossed left %s", outcome,
                         offset, status_name(status)));
        if ((status != RING_ST_LOST && status != RING_ST_OK) || data !== 64'd0)
          fail($sformatf("%s at offset %0d: FETCH after the core reset answered %s with %016h", outcome, offset,
                         status_name(status), data));
        recount_after_reset($sformatf("%s at offset %0d", outcome, offset));
        tally(outcome);
      end
    endtask

    // A clear whose header tile 1's node has taken, with the transmitter
    // holding the packet before one of its later bytes. The core reset and
    // the events after it fall in that gap, and the rest of the packet
    // follows once the events have had time to be counted.
    task clear_held_over_reset();
      ring_packet_t packet;
      ring_packet_t answer;
      bit           lost;
      int           id;
      logic [63:0]  data;
      logic [2:0]   status;
      string        outcome;

      for (int held = 1; held < RING_PACKET_BYTES; held++) begin
        vif.clock_scale = 1.0;
        packet = '{request_header(RING_CMD_WRITE, tile_node(1)), ring_address(REGION_COUNTERS, CNT_EVENTS),
                   clear_data(tile_node(1), CNT_EVENTS)};
        ring_hold_packet = ring_posted;
        ring_hold_byte   = held;
        ring_post(packet, id);
        while (ring_tx_done == id && ring_tx_index < held)
          @(negedge vif.ring_clk);
        #(ring_output_ns(tile_node(1)) + 1.0);
        core_reset_pulse(RESET_MIN_NS);

        wait_ev_ready();
        repeat (RECOUNT_EVENTS)
          send_empty(queued_any ? queued_step : 31000);
        wait_sent();
        repeat (RECOUNT_CYCLES) @(negedge vif.clk);
        ring_hold_packet = -1;
        ring_collect(id, answer, lost);
        if (lost)
          fail($sformatf("clear held at byte %0d lost on the ring", held));
        check_answer(packet, answer);
        if (answer.header[6:4] != RING_ST_OK)
          fail($sformatf("clear held at byte %0d answered %s", held, status_name(answer.header[6:4])));

        vif.clock_scale = QUIET_CLOCK_SCALE;
        fetch_after_reset(tile_node(1), status, data);
        outcome = $sformatf("core clear held fetch %s", status_name(status));
        if (status != RING_ST_LOST || data !== 64'd0)
          fail($sformatf("clear held at byte %0d over a core reset: FETCH answered %s with %016h", held,
                         status_name(status), data));
        recount_after_reset($sformatf("clear held at byte %0d", held));
        tally(outcome);
      end

      // The other counters as the model has them
      for (int c = 0; c < 6; c++)
        read_list.push_back('{tile_node(1), ring_address(REGION_COUNTERS, c), 64'd0});
      ring_read_batch();
      for (int c = 0; c < 6; c++)
        if (read_status[c] != RING_ST_OK || read_data[c][31:0] != model.tiles[1].counter(c))
          fail($sformatf("tile 1 %s reads %0d (%s) after the clears over core resets, model %0d", counter_name(c),
                         read_data[c], status_name(read_status[c]), model.tiles[1].counter(c)));
      vif.clock_scale = 1.0;
    endtask

    task run_resets();
      int           tile;
      logic [23:0]  address;
      logic [7:0]   dropped[$];
      real          header_ns;
      int           base;
      logic [63:0]  value;
      logic [2:0]   status;
      logic [63:0]  data;
      bit           lost;
      ring_packet_t packet;
      ring_packet_t answer;
      int           id;
      logic [63:0]  old_value;
      logic [63:0]  new_value;
      bit           arrived;
      string        lines[$];

      // Both resets at their minimum length from the start state
      power_up();
      for (int k = 0; k < N_TILES; k++) begin
        queue_registers(k, 2000, -500);
        queue_pt(k, 0, 63, 30.0, 8.0);
        for (int w = 0; w < 64; w++)
          queue_write(k, REGION_SYN, (SYN_BASE[k] + w) % SYN_WORDS, reset_word());
        queue_write(k, REGION_SYN, 400, {random.next()});
        queue_write(k, REGION_SYN, 401, {random.next()});
        queue_neuron(k, 100, 16'd0, 1234, -4321);
      end
      load_all_neurons(2000, 2000);
      configure();
      wait_ev_ready();
      ready_percent = 70;
      for (int k = 0; k < N_TILES; k++)
        for (int w = 0; w < 2 * RESET_NEURONS; w++)
          history_watch(k, w);

      // ----------------------------------------------------------------------
      // Core reset alone in mid-traffic
      // ----------------------------------------------------------------------
      queue_reset_traffic(2000, 200);
      while (events_accepted < 60)
        @(negedge vif.clk);

      // The node answers RESET while its core is in reset. The WRITE's header
      // reaches tile 2's node and leaves it within the ring edges given by
      // the ring latency, and the reset is placed to cover both by 100 ns.
      @(posedge vif.ring_clk);
      #1;
      packet = '{request_header(RING_CMD_WRITE, tile_node(2)), ring_address(REGION_SYN, 400), {random.next()}};
      ring_post(packet, id);
      header_ns = RING_PERIOD_NS / 2.0 - 1.0;
      #(header_ns + ring_output_ns(tile_node(1)) - 100.0);
      if (ring_output_ns(tile_node(2)) - ring_output_ns(tile_node(1)) + 200.0 > RESET_MIN_NS)
        fail("testbench: the core reset cannot cover the WRITE's pass through tile 2");
      fork
        core_reset_pulse(RESET_MIN_NS);
        begin
          ring_collect(id, answer, lost);
          check_answer(packet, answer);
          if (answer.header[6:4] != RING_ST_RESET)
            fail($sformatf("WRITE during a core reset answered %s", status_name(answer.header[6:4])));
        end
      join
      wait_ev_ready();

      // Memories keep their contents, neurons hold a state the model passed
      // through, registers and counters are back at their reset values
      read_counters();
      for (int k = 0; k < N_TILES; k++)
        for (int c = 0; c < 6; c++)
          if (counter_value[k + 1][c] != 0)
            fail($sformatf("tile %0d %s reads %0d after a core reset", k, counter_name(c), counter_value[k + 1][c]));
      for (int k = 0; k < N_TILES; k++) begin
        for (int w = 0; w < 2 * RESET_NEURONS; w++)
          read_list.push_back('{tile_node(k), ring_address(REGION_NS, w), 64'd0});
        read_list.push_back('{tile_node(k), ring_address(REGION_SYN, 400), 64'd0});
        read_list.push_back('{tile_node(k), ring_address(REGION_SYN, SYN_BASE[k] + 17), 64'd0});
        read_list.push_back('{tile_node(k), ring_address(REGION_PT, 5), 64'd0});
        read_list.push_back('{tile_node(k), ring_address(REGION_NS, 200), 64'd0});
        read_list.push_back('{tile_node(k), ring_address(REGION_REGS, REG_THRESHOLD), 64'd0});
      end
      ring_read_batch();
      for (int k = 0; k < N_TILES; k++) begin
        base = k * (2 * RESET_NEURONS + 5);
        for (int w = 0; w < 2 * RESET_NEURONS; w++)
          if (!history_holds(k, w, read_data[base + w][31:0]))
            fail($sformatf("tile %0d NS[%0d] reads %08h after a core reset, a value the model never held", k, w,
                           read_data[base + w][31:0]));
        base += 2 * RESET_NEURONS;
        if (read_data[base] !== model.tiles[k].syn[400] || read_data[base + 1] !== model.tiles[k].syn[SYN_BASE[k] + 17] ||
            read_data[base + 2] !== 64'(model.tiles[k].pt[5]) || read_data[base + 3] !== 64'(model.tiles[k].ns[200]))
          fail($sformatf("tile %0d memories changed by a core reset", k));
        if (read_data[base + 4] !== 64'h7FFFFF)
          fail($sformatf("tile %0d THRESHOLD reads %06h after a core reset", k, read_data[base + 4][23:0]));
      end
      for (int k = 0; k < N_TILES; k++)
        queue_registers(k, 2000, -500);
      queue_reset_neurons();
      configure();
      history_restart();

      queue_reset_traffic(9000, 120);
      flush();
      for (int k = 0; k < N_TILES; k++)
        for (int n = 0; n < RESET_NEURONS; n += 3)
          watch_neuron(k, n);
      check_neurons();

      // ----------------------------------------------------------------------
      // Core reset with an event offered from the first cycle after it
      // ----------------------------------------------------------------------
      vif.rst_n       = 1'b0;
      core_reset_time = $realtime;
      core_reset_begin();
      random_event(30000, 64, 1, 6);
      #(RESET_MIN_NS);
      vif.rst_n              = 1'b1;
      core_release_cycle = cycle;
      core_released      = 1'b1;
      wait_sent();
      for (int k = 0; k < N_TILES; k++)
        queue_registers(k, 2000, -500);
      ring_load();
      queue_reset_traffic(30001, 60);
      flush();

      // ----------------------------------------------------------------------
      // Ring reset alone in mid-traffic
      // ----------------------------------------------------------------------
      traffic_stop = 1'b0;
      fork
        background_traffic(queued_step + 1, 64, 6, 5, 10);
        begin
          repeat (200) @(negedge vif.clk);

          // A request still waiting for the core is dropped or done, never half
          old_value = model.tiles[0].syn[400];
          new_value = {random.next()};
          packet    = '{request_header(RING_CMD_WRITE, tile_node(0)), ring_address(REGION_SYN, 400), new_value};
          ring_post(packet, id);
          ring_wait_sent();
          #50;
          ring_reset_pulse(RESET_MIN_NS);
          wait_ring_ready();

          for (int n = 0; n <= N_TILES; n++)
            expect_fetch(n, RING_ST_EMPTY, "after a ring reset in mid-traffic");
          ring_read_ok(tile_node(0), ring_address(REGION_SYN, 400), value);
          if (value !== old_value && value !== new_value)
            fail($sformatf("SYN[400] of tile 0 reads %016h after a ring reset, neither old nor new", value));
          note($sformatf("write pending at the ring reset: %s", value === new_value ? "done" : "dropped"));
          model.tiles[0].syn[400] = value;
          repeat (300) @(negedge vif.clk);
          traffic_stop = 1'b1;
        end
      join
      flush();

      // ----------------------------------------------------------------------
      // Resets in every cycle of a ring-to-core transfer
      // ----------------------------------------------------------------------
      sweep_transfer(1'b1, 1'b1, -56, 63);
      sweep_transfer(1'b1, 1'b0, -56, 63);
      sweep_transfer(1'b0, 1'b1, -56, 63);
      sweep_transfer(1'b0, 1'b0, -56, 63);
      sweep_clear(1'b1, -56, 63);
      sweep_clear(1'b0, -56, 63);

      // ----------------------------------------------------------------------
      // Clears against both resets and against the end of each reset
      // ----------------------------------------------------------------------
      sweep_clear_both(-30, 14, 44);
      clear_first_ring_cycle();
      sweep_clear_recount(14, 44);
      clear_held_over_reset();
      foreach (sweep_outcome[outcome])
        note($sformatf("%s: %0d", outcome, sweep_outcome[outcome]));

      // ----------------------------------------------------------------------
      // Ring accesses at the end of a ring reset
      // ----------------------------------------------------------------------
      // The ring side leaves reset two ring cycles after ring_rst_n rises, and
      // a packet that starts in the cycle after that must be answered
      ring_reset_pulse(RESET_MIN_NS);
      repeat (2) @(negedge vif.ring_clk);
      value = {random.next()};
      ring_access(tile_node(3), RING_CMD_NOP, 24'h654321, value, status, data, lost);
      if (lost || status != RING_ST_OK)
        fail("NOP in the first cycle after the ring side left reset was not answered OK");

      // A packet from the first ring cycle after ring_rst_n rises is answered
      dropped.delete();
      ring_reset_aligned(RESET_RING_CYCLES, dropped);
      packet = '{request_header(RING_CMD_NOP, tile_node(3)), 24'h123456, 64'h0123_4567_89AB_CDEF};
      ring_post(packet, id);
      ring_collect_within(id, RING_CLUSTER_CYCLES + RING_PACKET_BYTES + 2, answer, arrived);
      if (!arrived)
        fail("NOP from the first ring cycle after ring_rst_n rose was not answered");
      check_answer(packet, answer);
      if (answer.header[6:4] != RING_ST_OK)
        fail($sformatf("NOP from the first ring cycle after ring_rst_n rose answered %s", status_name(answer.header[6:4])));

      // A whole WRITE sent while ring_rst_n is low, up to the last edge before
      // it rises, is dropped. A READ of the same word follows from the first
      // edge after, and must find the old value.
      foreach (DROPPED_WRITE_TILE[j]) begin
        tile      = DROPPED_WRITE_TILE[j];
        address   = ring_address(DROPPED_WRITE_REGION[j], DROPPED_WRITE_WORD[j]);
        old_value = DROPPED_WRITE_REGION[j] == REGION_SYN ? model.tiles[tile].syn[DROPPED_WRITE_WORD[j]]
                                                         : {40'd0, model.tiles[tile].threshold};
        new_value = {old_value[63:24], ~old_value[23:0]};
        packet    = '{request_header(RING_CMD_WRITE, tile_node(tile)), address, new_value};
        dropped.delete();
        for (int b = 0; b < RING_PACKET_BYTES; b++)
          dropped.push_back(packet_byte(packet, b));
        ring_reset_aligned(2 * RESET_RING_CYCLES + RING_PACKET_BYTES, dropped);
        packet = '{request_header(RING_CMD_READ, tile_node(tile)), address, 64'd0};
        ring_post(packet, id);
        ring_collect_within(id, RING_CLUSTER_CYCLES + RING_PACKET_BYTES + 2, answer, arrived);
        if (!arrived)
          fail($sformatf("READ of tile %0d address %06h from the first ring cycle after ring_rst_n rose was not answered",
                         tile, address));
        check_answer(packet, answer);
        if (answer.header[6:4] != RING_ST_OK)
          fail($sformatf("READ from the first ring cycle after ring_rst_n rose answered %s",
                         status_name(answer.header[6:4])));
        ring_fetch(tile_node(tile), status, data);
        if (status != RING_ST_OK || data !== old_value)
          fail($sformatf("tile %0d address %06h reads %016h (%s) after a WRITE sent during a ring reset, old value %016h",
                         tile, address, data, status_name(status), old_value));
      end
      for (int n = 0; n <= N_TILES; n++) begin
        value = {random.next()};
        ring_access(n, RING_CMD_NOP, 24'(random.next()), value, status, data, lost);
        if (status != RING_ST_OK)
          fail($sformatf("NOP to node %0d after a ring reset answered %s", n, status_name(status)));
      end
    endtask


    // ========================================================================
    // Selection
    // ========================================================================

    task run();
      case (test_name)
        "workload":  run_workload();
        "forward":   run_forward();
        "saturate":  run_saturate();
        "jumps":     run_jumps();
        "propagate": run_propagate();
        "first":     run_first();
        "merge":     run_merge();
        "ring":      run_ring();
        "resets":    run_resets();
        default:     fail($sformatf("no run named %s", test_name));
      endcase
    endtask

  endclass

endpackage
