// ============================================================================
// snn_tb_read_clear_pkg.sv : read-and-clear cases added to the runs
// ============================================================================

package snn_tb_read_clear_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_pkg::*;
  import snn_model_pkg::*;
  import snn_tb_pkg::*;
  import snn_tb_runs_pkg::*;
  import snn_tb_protocol_pkg::*;

  // Rounds of read-and-clears of every counter under the workload's traffic
  localparam int WORKLOAD_ROUNDS = 2;

  // Words of each tile rewritten after the workload's figure, one in every
  // 64, with a delay-1 synapse of the largest weight on neuron 0 and one
  // past the neurons. About four are streamed a step, so neuron 0 clamps
  // I, and NS_SAT and DROPPED count under the traffic too.
  localparam int CLAMP_WORDS = 8;

  // Events without rows at one step, and the read-and-clears of each node's
  // EVENTS while they pass
  localparam int BURST_EVENTS = 2000;
  localparam int BURST_READS  = 4;

  // Cycles into the third round of clamping rows at which the clamp counts
  // are first read and cleared, before the entries clamp. The second time
  // is that of the second round's later clears.
  localparam int SATURATE_EARLY_READ = 600;

  // Cycles after a read-and-clear's answer by which its crossing has
  // certainly completed
  localparam int DONE_CYCLES = 120;

  // Where a reset strikes a read-and-clear of EVENTS
  typedef enum int {
    IN_PACKET,        // header taken, data bytes still arriving
    IN_CROSSING,      // request up, acknowledge not yet back
    BEFORE_FETCH,     // done, no FETCH sent
    FETCH_AT_NODE,    // FETCH answered by the node, still on the ring
    FETCH_AT_OUTPUT   // FETCH's last byte about to leave ring_out
  } strike_t;

  // Time from the rise of rst_n to the ring edge at which the node answers
  // a read-and-clear's header, in steps of one ring period. The ring side
  // sees the release at most 97 ns after rst_n rises.
  localparam real RELEASE_LEAD[4] = '{10.0, 50.0, 90.0, 130.0};
  localparam real RELEASE_SEEN_NS = 97.0;

  class snn_read_clear_runs extends snn_protocol_runs;

    // Counts taken by read-and-clears under traffic, by node and counter
    longint unsigned taken[N_TILES + 1][6];
    int              takes[N_TILES + 1][6];

    // Items of the last predicted batch and the outcomes that the model
    // gave them
    ring_request_t   predicted_items[$];
    logic [2:0]      predicted_status[$];
    logic [63:0]     predicted_data[$];

    // Snapshots of the read-and-clears made while the cluster is idle, added
    // up by node and counter
    longint unsigned idle_sum[N_TILES + 1][6];

    function new(virtual snn_tb_if bus);
      super.new(bus);
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function int counters_of(int node);
      return node == TOP_NODE ? int'(CNT_TOP_HOLDS) + 1 : int'(CNT_SPIKES) + 1;
    endfunction

    function void queue_read_clear(int node, int index);
      read_list.push_back('{node, ring_address(REGION_READ_CLEAR, index), clear_data(node, index)});
    endfunction

    function string command_name(bit write);
      if (write)
        return "WRITE";
      return "READ";
    endfunction

    // Time from a post one nanosecond after a falling ring_clk edge to the
    // rising edge at which the node answers the packet's header
    function real header_ns(int node);
      return RING_PERIOD_NS - 1.0 + ring_output_ns(node);
    endfunction

    // A read-and-clear of the node's counter posted one nanosecond after a
    // falling ring_clk edge, at the nominal period
    task post_read_clear(int node, int index, output ring_packet_t packet, output int id);
      vif.clock_scale = 1.0;
      repeat (2) @(negedge vif.clk);
      @(negedge vif.ring_clk);
      #1;
      packet = '{request_header(RING_CMD_READ, node), ring_address(REGION_READ_CLEAR, index), clear_data(node, index)};
      ring_post(packet, id);
    endtask

    // READ of 5.k until the node takes it, then its FETCH, which must
    // answer OK
    task read_clear_once(int node, int index, output logic [63:0] data);
      logic [2:0]  status;
      logic [63:0] unused;
      bit          lost;

      status = RING_ST_BUSY;
      for (int attempt = 0; status != RING_ST_OK; attempt++) begin
        if (attempt == RING_TRIES)
          fail($sformatf("read-and-clear of %s never taken", node_counter_name(node, index)));
        ring_access(node, RING_CMD_READ, ring_address(REGION_READ_CLEAR, index), clear_data(node, index), status,
                    unused, lost);
        if (lost || (status != RING_ST_OK && status != RING_ST_BUSY))
          fail($sformatf("read-and-clear of %s answered %s", node_counter_name(node, index),
                         lost ? "nothing" : status_name(status)));
      end
      ring_fetch(node, status, data);
      if (status != RING_ST_OK)
        fail($sformatf("FETCH after the read-and-clear of %s answered %s", node_counter_name(node, index),
                       status_name(status)));
    endtask

    task post_fetch(int node, output int id);
      ring_packet_t packet;

      @(negedge vif.ring_clk);
      #1;
      packet = '{request_header(RING_CMD_FETCH, node), 24'd0, 64'd0};
      ring_post(packet, id);
    endtask

    // Every counter of every node reads zero after a core reset
    task check_counters_zero(string what);
      read_counters();
      for (int n = 0; n <= N_TILES; n++)
        for (int c = 0; c < counters_of(n); c++)
          if (counter_value[n][c] != 0)
            fail($sformatf("%s: %s reads %0d", what, node_counter_name(n, c), counter_value[n][c]));
    endtask

    // Empty events after a core reset, counted exactly in the node's EVENTS,
    // so a dropped request never acted once the core was up again
    task recount(int node, string what);
      logic [63:0] value;

      vif.clock_scale = 1.0;
      wait_ev_ready();
      repeat (RECOUNT_EVENTS)
        send_empty(queued_any ? queued_step : 31000);
      wait_sent();
      repeat (RECOUNT_CYCLES) @(negedge vif.clk);
      read_first_access(node, CNT_EVENTS, "after the core reset", value);
      if (value !== 64'(reference_count(node, CNT_EVENTS)))
        fail($sformatf("%s: %s reads %0d, %0d events counted since the core reset", what,
                       node_counter_name(node, CNT_EVENTS), value, reference_count(node, CNT_EVENTS)));
    endtask

    // Counters of a tile other than EVENTS against the model, and the top's
    // SPIKES against the ports
    task check_other_counters(int node, string what);
      int items;

      items = node == TOP_NODE ? 1 : counters_of(node) - 1;
      for (int c = 1; c <= items; c++)
        read_list.push_back('{node, ring_address(REGION_COUNTERS, c), 64'd0});
      ring_read_batch();
      for (int c = 1; c <= items; c++)
        if (read_status[c - 1] != RING_ST_OK || read_data[c - 1][31:0] != 32'(reference_count(node, c)))
          fail($sformatf("%s: %s reads %0d (%s), reference %0d", what, node_counter_name(node, c), read_data[c - 1],
                         status_name(read_status[c - 1]), reference_count(node, c)));
    endtask

    // ------------------------------------------------------------------------
    // Read-and-clears under traffic
    // ------------------------------------------------------------------------

    // A snapshot may hold no more than the reference counted since the last
    // clear, and the reference keeps the rest. At the next quiet point the
    // counters are compared with it, which compares the sum of the snapshots
    // and the final count with the model's total.
    task read_clear_running();
      ring_request_t   asked[$];
      longint          since;
      int              node;
      int              index;
      longint unsigned reference;
      logic [31:0]     snapshot;

      asked = read_list;
      since = cycle;
      ring_read_batch(1'b0, 1'b1);
      foreach (asked[i]) begin
        node     = int'(asked[i].node);
        index    = int'(asked[i].address[3:0]);
        snapshot = read_data[i][31:0];
        if (read_status[i] != RING_ST_OK || read_data[i][63:32] != '0)
          fail($sformatf("read-and-clear of %s answered %s with %016h", node_counter_name(node, index),
                         status_name(read_status[i]), read_data[i]));
        reference = reference_count(node, index);
        if (longint'(snapshot) > reference)
          fail($sformatf("read-and-clear of %s returned %0d, more than the %0d counted since its last clear",
                         node_counter_name(node, index), snapshot, reference));
        set_reference(node, index, reference - longint'(snapshot), since);
        taken[node][index] += longint'(snapshot);
        takes[node][index]++;
      end
    endtask

    function void clear_takes();
      foreach (taken[n, c]) begin
        taken[n][c] = 0;
        takes[n][c] = 0;
      end
    endfunction

    // Called once a quiet point has matched every counter with the
    // reference, which then holds the final counts. HOLDS has only a bound.
    function void note_takes(string what);
      string line;

      for (int n = 0; n <= N_TILES; n++) begin
        line = "";
        for (int c = 0; c < counters_of(n); c++) begin
          if (takes[n][c] == 0)
            continue;
          if (line != "")
            line = {line, ", "};
          line = {line, $sformatf("%s %0d in %0d reads", node_counter_name(n, c), taken[n][c], takes[n][c])};
          if (n != TOP_NODE || c != CNT_TOP_HOLDS)
            line = {line, $sformatf(" and %0d left", reference_count(n, c))};
        end
        if (line != "")
          note($sformatf("%s: %s", what, line));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Accesses predicted by the model
    // ------------------------------------------------------------------------

    // Status and data that FETCH must return after the access, with the
    // access applied to the model. A counter cleared at the top also moves
    // the reference taken from the ports.
    function void predict(ring_request_t request, bit write, longint since, output logic [2:0] status,
                          output logic [63:0] data);
      int node;
      int index;
      bit mapped;

      node  = int'(request.node);
      index = int'(request.address[3:0]);
      data  = '0;
      if (node == TOP_NODE && write)
        mapped = model.ring_write(request.address);
      else if (node == TOP_NODE)
        mapped = model.ring_read(request.address, data);
      else if (write)
        mapped = model.tiles[node - 1].ring_write(request.address, request.data);
      else
        mapped = model.tiles[node - 1].ring_read(request.address, data);

      if (mapped && node == TOP_NODE && (write || request.address[23:20] == REGION_READ_CLEAR))
        set_reference(TOP_NODE, index, 0, since);
      if (write || !mapped)
        data = '0;
      status = mapped ? RING_ST_OK : RING_ST_ADDRESS;
    endfunction

    // Runs read_list as READs, with their data bytes, or as WRITEs, and
    // compares every FETCH with the model, which is exact while the
    // cluster is quiet. The top's HOLDS is left out of the model and is only
    // bounded by the cycles since its last clear.
    task predicted_batch(bit write, string what);
      ring_request_t asked[$];
      longint        since;
      longint        holds_limit;
      logic [2:0]    status;
      logic [63:0]   data;
      bit            holds;

      asked = read_list;
      since = cycle;
      holds_limit = reference_count(TOP_NODE, CNT_TOP_HOLDS);
      predicted_items = read_list;
      predicted_status.delete();
      predicted_data.delete();
      foreach (asked[i]) begin
        predict(asked[i], write, since, status, data);
        predicted_status.push_back(status);
        predicted_data.push_back(data);
      end

      ring_read_batch(write, 1'b1);
      foreach (asked[i]) begin
        holds = asked[i].node == TOP_NODE && !write && predicted_status[i] == RING_ST_OK &&
                asked[i].address[3:0] == CNT_TOP_HOLDS;
        if (holds && read_status[i] == RING_ST_OK && read_data[i] <= 64'(holds_limit))
          predicted_data[i] = read_data[i];
        if (read_status[i] != predicted_status[i] || read_data[i] !== predicted_data[i])
          fail($sformatf("%s: %s of node %0d address %06h, FETCH answered %s with %016h, expected %s with %016h", what,
                         command_name(write), asked[i].node, asked[i].address, status_name(read_status[i]),
                         read_data[i], status_name(predicted_status[i]), predicted_data[i]));
      end
    endtask

    // Every counter and both registers of every tile, as the model has them
    task check_all_quiet(string what);
      for (int n = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < counters_of(n); c++)
          read_list.push_back('{n, ring_address(REGION_COUNTERS, c), 64'd0});
        if (n != TOP_NODE) begin
          read_list.push_back('{n, ring_address(REGION_REGS, REG_THRESHOLD), 64'd0});
          read_list.push_back('{n, ring_address(REGION_REGS, REG_V_RESET), 64'd0});
        end
      end
      predicted_batch(1'b0, what);
    endtask

    // ========================================================================
    // Run: workload, sustained traffic
    // ========================================================================

    task workload_read_clear();
      int          start;
      longint      since;
      logic [63:0] held;
      logic [63:0] snapshot;
      logic [63:0] left;

      // HOLDS, which the model leaves out, has counted in the workload. At
      // the quiet point its snapshot must equal a READ of it.
      vif.clock_scale = QUIET_CLOCK_SCALE;
      ring_read_ok(TOP_NODE, ring_address(REGION_COUNTERS, CNT_TOP_HOLDS), held);
      since = cycle;
      read_clear_once(TOP_NODE, CNT_TOP_HOLDS, snapshot);
      ring_read_ok(TOP_NODE, ring_address(REGION_COUNTERS, CNT_TOP_HOLDS), left);
      if (held == 0 || snapshot !== held || left !== 64'd0)
        fail($sformatf("top HOLDS read %0d, then its read-and-clear returned %0d and a READ %0d", held, snapshot,
                       left));
      set_reference(TOP_NODE, CNT_TOP_HOLDS, 0, since);

      for (int k = 0; k < N_TILES; k++)
        for (int w = 0; w < CLAMP_WORDS; w++)
          queue_write(k, REGION_SYN, (SYN_BASE[k] + 64 * w + 5) % SYN_WORDS,
                      N_NEURONS < 128 ? pair(0, 1, WEIGHT_MAX, 127, 1, 100) : pair(0, 1, WEIGHT_MAX, 0, 0, 100));
      configure();

      clear_takes();
      traffic_stop = 1'b0;
      fork
        background_traffic(queued_step + 1, WORKLOAD_WORDS, 31, 16, 0);
        begin
          repeat (200) @(negedge vif.clk);
          for (int round = 0; round < WORKLOAD_ROUNDS; round++) begin
            for (int n = 0; n <= N_TILES; n++)
              for (int c = 0; c < counters_of(n); c++)
                queue_read_clear(n, c);
            read_clear_running();
          end
          traffic_stop = 1'b1;
        end
      join

      // Events without rows pop about one a cycle, so most clearing cycles
      // of EVENTS meet a count
      start = events_accepted;
      repeat (BURST_EVENTS)
        send_empty(queued_step);
      while (events_accepted < start + 100)
        @(negedge vif.clk);
      repeat (BURST_READS)
        for (int n = 0; n <= N_TILES; n++)
          queue_read_clear(n, CNT_EVENTS);
      read_clear_running();
      if (event_queue.size() == 0)
        fail("testbench: the events without rows ran out before their read-and-clears");
      note($sformatf("read-and-clears of EVENTS done with %0d of %0d events without rows still queued",
                     event_queue.size(), BURST_EVENTS));

      flush();
      note_takes("read-and-clears under the workload's traffic");
    endtask

    // ========================================================================
    // Run: saturate, clamp counts under clamping rows
    // ========================================================================

    task saturate_read_clear();
      logic [13:0] rows[N_TILES];
      longint      step;
      longint      start;
      int          index;

      // Each tile's one clamping row ends where its store pointer stands
      for (int k = 0; k < N_TILES; k++)
        rows[k] = row(31, syn_next[k] - 31);
      clear_takes();
      step = queued_step + 1;
      repeat (17)
        send_event(step, rows[0], rows[1], rows[2], rows[3]);
      for (int s = 1; s <= 4; s++) begin
        step++;
        repeat (2)
          send_event(step, rows[0], rows[1], rows[2], rows[3]);
      end

      start = cycle;
      repeat (SATURATE_EARLY_READ) @(negedge vif.clk);
      for (int pass = 0; pass < 2; pass++) begin
        if (pass > 0)
          while (cycle - start < SATURATE_LATE_CLEAR)
            @(negedge vif.clk);
        for (int k = 0; k < N_TILES; k++)
          queue_read_clear(tile_node(k), k < 2 ? CNT_RB_SAT : CNT_NS_SAT);
        read_clear_running();
      end
      flush();
      note_takes("read-and-clears under clamping rows");
      for (int k = 0; k < N_TILES; k++) begin
        index = k < 2 ? CNT_RB_SAT : CNT_NS_SAT;
        if (takes[tile_node(k)][index] == 0 || taken[tile_node(k)][index] + reference_count(tile_node(k), index) == 0)
          fail($sformatf("testbench: tile %0d did not clamp in the third round", k));
      end
    endtask

    // ========================================================================
    // Run: ring, quiet and idle cases
    // ========================================================================

    // A request right behind a pending read-and-clear is answered BUSY and
    // changes nothing. Then FETCH answers OK with the snapshot, twice.
    task busy_behind(int node, int index, logic [1:0] command, logic [23:0] address);
      ring_packet_t packet;
      ring_packet_t behind;
      ring_packet_t answer;
      int           id;
      int           behind_id;
      bit           lost;
      logic [2:0]   status;
      logic [63:0]  expected;
      logic [63:0]  data;
      logic [2:0]   unused;
      int           gaps;

      gaps             = ring_gap_percent;
      ring_gap_percent = 0;
      packet = '{request_header(RING_CMD_READ, node), ring_address(REGION_READ_CLEAR, index), clear_data(node, index)};
      behind = '{request_header(command, node), address, command == RING_CMD_FETCH ? 64'd0 : clear_data(node, index)};
      ring_post(packet, id);
      ring_post(behind, behind_id);
      ring_collect(id, answer, lost);
      if (lost || answer.header[6:4] != RING_ST_OK)
        fail($sformatf("read-and-clear of %s answered %s", node_counter_name(node, index),
                       lost ? "nothing" : status_name(answer.header[6:4])));
      predict('{node, packet.address, packet.data}, 1'b0, cycle, unused, expected);
      ring_collect(behind_id, answer, lost);
      check_answer(behind, answer);
      if (lost || answer.header[6:4] != RING_ST_BUSY)
        fail($sformatf("request %02h to %06h right behind the read-and-clear of %s answered %s", behind.header,
                       address, node_counter_name(node, index), lost ? "nothing" : status_name(answer.header[6:4])));

      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        ring_fetch(node, status, data);
        if (status != RING_ST_OK || data !== expected)
          fail($sformatf("FETCH %0d after the read-and-clear of %s answered %s with %016h, expected OK with %016h",
                         repeat_count + 1, node_counter_name(node, index), status_name(status), data, expected));
      end
      idle_sum[node][index] += longint'(data[31:0]);
      ring_gap_percent = gaps;
    endtask

    task ring_read_clear();
      ring_request_t addresses[$];
      int            last;

      // Idle: no event for the idle time after the closing event
      foreach (idle_sum[n, c])
        idle_sum[n][c] = 0;
      vif.clock_scale = 1.0;
      repeat (IDLE_CYCLES) @(negedge vif.clk);
      vif.clock_scale = QUIET_CLOCK_SCALE;

      // BUSY behind a pending read-and-clear, at the last node and the first
      busy_behind(tile_node(N_TILES - 1), CNT_EVENTS, RING_CMD_FETCH, 24'd0);
      busy_behind(tile_node(N_TILES - 1), CNT_NS_SAT, RING_CMD_READ, ring_address(REGION_READ_CLEAR, CNT_SYN_EVENTS));
      busy_behind(tile_node(N_TILES - 1), CNT_RB_SAT, RING_CMD_WRITE, ring_address(REGION_COUNTERS, CNT_DROPPED));
      busy_behind(TOP_NODE, CNT_TOP_EVENTS, RING_CMD_FETCH, 24'd0);
      busy_behind(TOP_NODE, CNT_TOP_HOLDS, RING_CMD_READ, ring_address(REGION_READ_CLEAR, CNT_TOP_SPIKES));
      busy_behind(TOP_NODE, CNT_TOP_HOLDS, RING_CMD_WRITE, ring_address(REGION_COUNTERS, CNT_TOP_SPIKES));

      // Every counter read and cleared while idle. Counter 1 (SYN_EVENTS,
      // top SPIKES) goes last in each node, so that FETCH repeats a nonzero
      // snapshot. The requests answered BUSY above named it in the last
      // tile and the top, so it must still hold its whole count there.
      for (int n = 0; n <= N_TILES; n++) begin
        for (int c = 0; c < counters_of(n); c++)
          if (c != 1)
            queue_read_clear(n, c);
        queue_read_clear(n, 1);
      end
      predicted_batch(1'b0, "read-and-clear while idle");
      foreach (predicted_items[i])
        idle_sum[predicted_items[i].node][predicted_items[i].address[3:0]] += longint'(read_data[i][31:0]);
      check_idle_relations();
      last = -1;
      for (int n = 0; n <= N_TILES; n++) begin
        last += counters_of(n);
        if (predicted_data[last] == 0)
          fail($sformatf("testbench: %s was zero at its read-and-clear", node_counter_name(n, 1)));
        for (int repeat_count = 0; repeat_count < 2; repeat_count++)
          expect_snapshot(n, predicted_data[last]);
      end
      check_all_quiet("after the read-and-clears while idle");

      // Relations between counters after the idle read-and-clears
      for (int e = 0; e < 40; e++)
        random_event(queued_step + (e % 4 == 0), 64, 1, 8);
      flush();
      check_relations();

      // ADDRESS for every WRITE of region 5, a READ past the node's last
      // counter and any bit set between region and word. The last tile and
      // the top take every word and bit, the other tiles a few of each.
      for (int n = 0; n <= N_TILES; n++) begin
        bit every;

        every = n == TOP_NODE || n == tile_node(N_TILES - 1);
        last  = counters_of(n) - 1;
        for (int k = 0; k < 16; k++)
          if (every || k == 0 || k == last || k == last + 1 || k == 15)
            addresses.push_back('{n, ring_address(REGION_READ_CLEAR, k), {random.next()}});
        for (int b = 4; b < 20; b++)
          if (every || b == 4 || b == 19)
            addresses.push_back('{n, ring_address(REGION_READ_CLEAR, 0) | (24'd1 << b), {random.next()}});
      end
      read_list = addresses;
      predicted_batch(1'b1, "WRITE to region 5");
      expect_all_address();
      for (int n = 0; n <= N_TILES; n++) begin
        bit every;

        every = n == TOP_NODE || n == tile_node(N_TILES - 1);
        last  = counters_of(n) - 1;
        for (int k = last + 1; k < 16; k++)
          if (every || k == last + 1 || k == 15)
            queue_read_clear_at(n, ring_address(REGION_READ_CLEAR, k));
      end
      foreach (addresses[i])
        if (addresses[i].address[19:4] != '0)
          queue_read_clear_at(int'(addresses[i].node), addresses[i].address);
      predicted_batch(1'b0, "READ of an unmapped address in region 5");
      expect_all_address();
      check_all_quiet("after the accesses that answer ADDRESS");
    endtask

    function void expect_all_address();
      foreach (predicted_status[i])
        if (predicted_status[i] != RING_ST_ADDRESS)
          fail("testbench: an address meant to answer ADDRESS is mapped in the model");
    endfunction

    // The top's EVENTS snapshot equals each tile's, and its SPIKES snapshot
    // the sum of the tiles'
    function void check_idle_relations();
      longint unsigned spikes;

      spikes = 0;
      for (int k = 0; k < N_TILES; k++) begin
        if (idle_sum[tile_node(k)][CNT_EVENTS] != idle_sum[TOP_NODE][CNT_TOP_EVENTS])
          fail($sformatf("tile %0d EVENTS snapshot %0d while idle, top EVENTS %0d", k, idle_sum[tile_node(k)][CNT_EVENTS],
                         idle_sum[TOP_NODE][CNT_TOP_EVENTS]));
        spikes += idle_sum[tile_node(k)][CNT_SPIKES];
      end
      if (spikes != idle_sum[TOP_NODE][CNT_TOP_SPIKES])
        fail($sformatf("tiles' SPIKES snapshots add up to %0d while idle, top SPIKES %0d", spikes,
                       idle_sum[TOP_NODE][CNT_TOP_SPIKES]));
      note($sformatf("snapshots while idle: %0d events in every node, %0d spikes in the tiles and the top",
                     idle_sum[TOP_NODE][CNT_TOP_EVENTS], spikes));
    endfunction

    function void queue_read_clear_at(int node, logic [23:0] address);
      read_list.push_back('{node, address, clear_data(node, int'(address[3:0]))});
    endfunction

    task expect_snapshot(int node, logic [63:0] expected);
      logic [2:0]  status;
      logic [63:0] data;

      ring_fetch(node, status, data);
      if (status != RING_ST_OK || data !== expected)
        fail($sformatf("FETCH repeated after the read-and-clears of node %0d answered %s with %016h, expected OK with %016h",
                       node, status_name(status), data, expected));
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    function real strike_ns(int node, strike_t point);
      if (point == IN_PACKET)
        return header_ns(node) + 3.0 * RING_PERIOD_NS + 2.0;
      return header_ns(node) + real'(RING_PACKET_BYTES - 1) * RING_PERIOD_NS + 60.0;
    endfunction

    // A core reset while a read-and-clear of EVENTS is pending: FETCH
    // answers RESET while rst_n is low, LOST after it, and every counter is
    // zero. Once the outcome is OK, FETCH answers OK with the snapshot after
    // the reset instead. The reset is held until a FETCH has passed the node.
    task core_reset_strike(int node, strike_t point);
      logic [31:0]  prior;
      ring_packet_t packet;
      ring_packet_t answer;
      int           id;
      int           fetch_id;
      bit           lost;
      real          start;
      logic [2:0]   status;
      logic [63:0]  data;
      string        what;

      what = $sformatf("core reset %s, read-and-clear of %s", point.name(), node_counter_name(node, CNT_EVENTS));
      count_empty_event(node, RECOUNT_CYCLES, prior);
      if (prior == 0)
        fail($sformatf("testbench: %s has no count before the %s", node_counter_name(node, CNT_EVENTS), what));
      post_read_clear(node, CNT_EVENTS, packet, id);
      if (point == BEFORE_FETCH) begin
        ring_collect(id, answer, lost);
        if (lost || answer.header[6:4] != RING_ST_OK)
          fail($sformatf("%s: the read-and-clear answered %s", what, lost ? "nothing" : status_name(answer.header[6:4])));
        repeat (DONE_CYCLES) @(negedge vif.clk);
      end else begin
        #(strike_ns(node, point));
      end

      vif.rst_n       = 1'b0;
      core_reset_time = $realtime;
      start           = $realtime;
      core_reset_begin();
      post_fetch(node, fetch_id);
      if (point != BEFORE_FETCH) begin
        ring_collect(id, answer, lost);
        if (lost || answer.header[6:4] != RING_ST_OK)
          fail($sformatf("%s: the read-and-clear answered %s", what, lost ? "nothing" : status_name(answer.header[6:4])));
      end
      ring_collect(fetch_id, answer, lost);
      if (lost || answer.header[6:4] != RING_ST_RESET)
        fail($sformatf("%s: FETCH while rst_n is low answered %s", what, lost ? "nothing" : status_name(answer.header[6:4])));
      if ($realtime - start < RESET_MIN_NS)
        #(RESET_MIN_NS - ($realtime - start));
      vif.rst_n          = 1'b1;
      core_release_cycle = cycle;
      core_released      = 1'b1;

      fetch_after_reset(node, status, data);
      if (point == BEFORE_FETCH && (status != RING_ST_OK || data !== 64'(prior)))
        fail($sformatf("%s: FETCH after the reset answered %s with %0d, expected OK with %0d", what,
                       status_name(status), data, prior));
      if (point != BEFORE_FETCH && (status != RING_ST_LOST || data !== 64'd0))
        fail($sformatf("%s: FETCH after the reset answered %s with %016h", what, status_name(status), data));
      check_counters_zero(what);
      recount(node, what);
      tally($sformatf("read-and-clear, core reset %s, node %0d: RESET then %s", point.name(), node,
                      status_name(status)));
    endtask

    // A ring reset in the window from the request to the sender's receipt of
    // the FETCH that answers OK. A pending request may be done or dropped;
    // from the clearing cycle on the snapshot is lost and the counter is
    // zero. FETCH answers EMPTY afterwards.
    task ring_reset_window(int node, strike_t point);
      logic [31:0]  prior;
      ring_packet_t packet;
      ring_packet_t answer;
      int           id;
      int           fetch_id;
      bit           lost;
      logic [63:0]  value;
      string        what;

      what = $sformatf("ring reset %s, read-and-clear of %s", point.name(), node_counter_name(node, CNT_EVENTS));
      count_empty_event(node, RECOUNT_CYCLES, prior);
      if (prior == 0)
        fail($sformatf("testbench: %s has no count before the %s", node_counter_name(node, CNT_EVENTS), what));
      post_read_clear(node, CNT_EVENTS, packet, id);
      fetch_id = -1;
      if (point == IN_PACKET || point == IN_CROSSING) begin
        #(strike_ns(node, point));
        ring_reset_pulse(RESET_MIN_NS);
      end else begin
        ring_collect(id, answer, lost);
        if (lost || answer.header[6:4] != RING_ST_OK)
          fail($sformatf("%s: the read-and-clear answered %s", what, lost ? "nothing" : status_name(answer.header[6:4])));
        id = -1;
        repeat (DONE_CYCLES) @(negedge vif.clk);
        if (point != BEFORE_FETCH) begin
          post_fetch(node, fetch_id);
          // Just after the node answers the header, or 30 ns before the
          // sender samples the last byte at ring_out
          if (point == FETCH_AT_NODE)
            #(header_ns(node) + 2.0);
          else
            #(RING_PERIOD_NS - 1.0 + real'(RING_PACKET_BYTES - 1 + RING_CLUSTER_CYCLES) * RING_PERIOD_NS - 30.0);
        end
        ring_reset_pulse(RESET_MIN_NS);
      end
      wait_ring_ready();

      if (id >= 0) begin
        ring_collect(id, answer, lost);
        if (!lost && answer.header[6:4] != RING_ST_OK)
          fail($sformatf("%s: the read-and-clear answered %s", what, status_name(answer.header[6:4])));
      end
      if (fetch_id >= 0) begin
        ring_collect(fetch_id, answer, lost);
        if (!lost)
          fail($sformatf("%s: the FETCH reached the sender", what));
      end
      vif.clock_scale = QUIET_CLOCK_SCALE;
      expect_fetch(node, RING_ST_EMPTY, what);
      ring_read_ok(node, ring_address(REGION_COUNTERS, CNT_EVENTS), value);
      if ((point == IN_PACKET || point == IN_CROSSING) && value !== 64'(prior) && value !== 64'd0)
        fail($sformatf("%s: EVENTS reads %0d, neither %0d nor zero", what, value, prior));
      if (point != IN_PACKET && point != IN_CROSSING && value !== 64'd0)
        fail($sformatf("%s: EVENTS reads %0d after the clearing cycle, %0d before", what, value, prior));
      set_reference(node, CNT_EVENTS, value[31:0], cycle);
      check_other_counters(node, what);
      if (value == 0)
        tally($sformatf("read-and-clear, ring reset %s, node %0d: FETCH EMPTY, cleared", point.name(), node));
      else
        tally($sformatf("read-and-clear, ring reset %s, node %0d: FETCH EMPTY, kept", point.name(), node));
      vif.clock_scale = 1.0;
    endtask

    // A read-and-clear whose header reaches the node a given time after
    // rst_n rises. A header that the node takes is the first access after
    // the reset. It must complete, and EVENTS must then count exactly.
    task first_after_core_reset(int node, real lead, output logic [2:0] status);
      ring_packet_t packet;
      ring_packet_t answer;
      int           id;
      bit           lost;
      logic [2:0]   fetch_status;
      logic [63:0]  data;
      string        what;

      what = $sformatf("read-and-clear of %s %0.0f ns after rst_n rises", node_counter_name(node, CNT_EVENTS), lead);
      vif.clock_scale = 1.0;
      vif.rst_n       = 1'b0;
      core_reset_time = $realtime;
      core_reset_begin();
      repeat (RESET_RING_CYCLES + 1) @(negedge vif.ring_clk);
      #1;
      packet = '{request_header(RING_CMD_READ, node), ring_address(REGION_READ_CLEAR, CNT_EVENTS),
                 clear_data(node, CNT_EVENTS)};
      ring_post(packet, id);
      #(header_ns(node) - lead);
      vif.rst_n          = 1'b1;
      core_release_cycle = cycle;
      core_released      = 1'b1;

      ring_collect(id, answer, lost);
      if (lost)
        fail($sformatf("%s: no answer", what));
      check_answer(packet, answer);
      status = answer.header[6:4];
      if (status == RING_ST_RESET && lead >= RELEASE_SEEN_NS)
        fail($sformatf("%s: answered RESET", what));
      if (status != RING_ST_RESET && status != RING_ST_OK)
        fail($sformatf("%s: answered %s", what, status_name(status)));
      if (status == RING_ST_OK) begin
        ring_fetch(node, fetch_status, data);
        if (fetch_status != RING_ST_OK || data !== 64'd0)
          fail($sformatf("%s: FETCH answered %s with %016h", what, status_name(fetch_status), data));
      end
      recount(node, what);
      tally($sformatf("read-and-clear %0.0f ns after rst_n rises, node %0d: %s", lead, node, status_name(status)));
    endtask

    // A read-and-clear whose first byte is driven for the first ring_clk edge
    // after ring_rst_n rises, at every node, with that edge in the first and
    // the third quarter of the clk period
    task first_after_ring_reset();
      ring_packet_t packet;
      ring_packet_t answer;
      bit           arrived;
      int           id;
      logic [63:0]  value;
      logic [31:0]  prior;
      real          lead_ns;
      real          planned;
      int           bin;
      logic [7:0]   no_bytes[$];
      logic [2:0]   status;

      lead_ns = real'(RESET_RING_CYCLES + 2) * RING_PERIOD_NS;
      for (int node = 0; node <= N_TILES; node++) begin
        for (int quarter = 0; quarter < PHASE_BINS; quarter += 2) begin
          count_empty_event(node, 0, prior);
          if (prior == 0)
            fail($sformatf("testbench: %s has no count to read and clear", node_counter_name(node, CNT_EVENTS)));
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
          tally($sformatf("read-and-clear from the first ring cycle clk phase bin %0d of %0d", bin, PHASE_BINS));
          ring_reset_aligned(RESET_RING_CYCLES, no_bytes);
          packet = '{request_header(RING_CMD_READ, node), ring_address(REGION_READ_CLEAR, CNT_EVENTS),
                     clear_data(node, CNT_EVENTS)};
          ring_post(packet, id);
          ring_collect_within(id, RING_CLUSTER_CYCLES + RING_PACKET_BYTES + 2, answer, arrived);
          if (!arrived)
            fail($sformatf("read-and-clear of %s from the first ring cycle after ring_rst_n rose was not answered",
                           node_counter_name(node, CNT_EVENTS)));
          check_answer(packet, answer);
          if (answer.header[6:4] != RING_ST_OK)
            fail($sformatf("read-and-clear of %s from the first ring cycle after ring_rst_n rose answered %s",
                           node_counter_name(node, CNT_EVENTS), status_name(answer.header[6:4])));

          vif.clock_scale = QUIET_CLOCK_SCALE;
          ring_fetch(node, status, value);
          if (status != RING_ST_OK || value !== 64'(prior))
            fail($sformatf("FETCH after the read-and-clear of %s from the first ring cycle answered %s with %0d, expected %0d",
                           node_counter_name(node, CNT_EVENTS), status_name(status), value, prior));
          ring_read_ok(node, ring_address(REGION_COUNTERS, CNT_EVENTS), value);
          if (value !== 64'd0)
            fail($sformatf("%s reads %0d after its read-and-clear from the first ring cycle",
                           node_counter_name(node, CNT_EVENTS), value));
          set_reference(node, CNT_EVENTS, 0, cycle);
          tally($sformatf("read-and-clear from the first ring cycle, node %0d: OK", node));
        end
      end
      vif.clock_scale = 1.0;
    endtask

    task resets_read_clear();
      int         core_nodes[2];
      int         ring_nodes[2];
      int         first_taken;
      logic [2:0] status;

      core_nodes = '{tile_node(1), TOP_NODE};
      ring_nodes = '{tile_node(N_TILES - 1), TOP_NODE};
      sweep_outcome.delete();

      foreach (core_nodes[i]) begin
        core_reset_strike(core_nodes[i], IN_PACKET);
        core_reset_strike(core_nodes[i], IN_CROSSING);
        core_reset_strike(core_nodes[i], BEFORE_FETCH);
      end

      foreach (ring_nodes[i])
        for (int point = IN_PACKET; point <= FETCH_AT_OUTPUT; point++)
          ring_reset_window(ring_nodes[i], strike_t'(point));

      // The leads differ by whole ring periods, so the headers fall on the
      // first, second and later ring edges after the release, and the first
      // header taken is the first access after the reset
      foreach (core_nodes[i]) begin
        first_taken = -1;
        foreach (RELEASE_LEAD[j]) begin
          first_after_core_reset(core_nodes[i], RELEASE_LEAD[j], status);
          if (status == RING_ST_OK && first_taken < 0)
            first_taken = j;
          if (status != RING_ST_OK && first_taken >= 0)
            fail($sformatf("read-and-clear %0.0f ns after rst_n rises answered RESET after one at %0.0f ns was taken",
                           RELEASE_LEAD[j], RELEASE_LEAD[first_taken]));
        end
        note($sformatf("node %0d takes its first read-and-clear after a core reset at the header %0.0f ns after rst_n rises",
                       core_nodes[i], RELEASE_LEAD[first_taken]));
      end
      first_after_ring_reset();

      foreach (sweep_outcome[outcome])
        note($sformatf("%s: %0d", outcome, sweep_outcome[outcome]));
    endtask

    // ========================================================================
    // Selection
    // ========================================================================

    task run();
      case (test_name)
        "workload": begin
          run_workload();
          workload_read_clear();
        end
        "saturate": begin
          run_saturate();
          saturate_read_clear();
        end
        "ring": begin
          run_ring();
          ring_read_clear();
        end
        "resets": begin
          run_resets();
          resets_read_clear();
        end
        default:
          super.run();
      endcase
    endtask

  endclass

endpackage
