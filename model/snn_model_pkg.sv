// ============================================================================
// snn_model_pkg.sv : untimed bit-exact model of tiles and cluster
// ============================================================================

package snn_model_pkg;

  import snn_pkg::*;

  typedef struct packed {
    logic [15:0] step;
    logic [1:0]  tile;
    logic [6:0]  neuron;
  } model_spike_t;

  // Read-and-clear view of the counters, from release 2.1
  localparam logic [3:0] REGION_READ_CLEAR = 4'h5;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  localparam longint STATE_MAX  =  (longint'(1) << (STATE_BITS - 1)) - 1;
  localparam longint STATE_MIN  = -(longint'(1) << (STATE_BITS - 1));
  localparam longint SUM_MAX    =  (longint'(1) << (ACC_BITS - 1)) - 1;
  localparam longint SUM_MIN    = -(longint'(1) << (ACC_BITS - 1));
  localparam longint ROUND_HALF =   longint'(1) << (PROP_BITS - 1);

  function automatic logic signed [23:0] model_sat24(input longint value, inout bit clamped);
    logic signed [23:0] result;

    if (value > STATE_MAX) begin
      result  = {1'b0, {23{1'b1}}};
      clamped = 1'b1;
    end else if (value < STATE_MIN) begin
      result  = {1'b1, {23{1'b0}}};
      clamped = 1'b1;
    end else begin
      result = value[23:0];
    end
    return result;
  endfunction

  function automatic logic signed [31:0] model_sat32(input longint value, inout bit clamped);
    logic signed [31:0] result;

    if (value > SUM_MAX) begin
      result  = {1'b0, {31{1'b1}}};
      clamped = 1'b1;
    end else if (value < SUM_MIN) begin
      result  = {1'b1, {31{1'b0}}};
      clamped = 1'b1;
    end else begin
      result = value[31:0];
    end
    return result;
  endfunction

  // Both sums are taken from the old V and I before either is replaced
  function automatic void model_pass(input logic [47:0] entry,
                                     inout logic signed [23:0] v,
                                     inout logic signed [23:0] i,
                                     inout bit clamped);
    longint p11;
    longint p21;
    longint p22;
    longint v_sum;
    longint i_sum;

    p11 = longint'(entry[15:0]);
    p21 = longint'(entry[31:16]);
    p22 = longint'(entry[47:32]);

    v_sum = p11 * longint'(v) + p21 * longint'(i) + ROUND_HALF;
    i_sum = p22 * longint'(i) + ROUND_HALF;

    v = model_sat24(v_sum >>> PROP_BITS, clamped);
    i = model_sat24(i_sum >>> PROP_BITS, clamped);
  endfunction

  // ==========================================================================
  // Tile
  // ==========================================================================

  class snn_tile_model;

    int tile_index;

    // Memories, written by the testbench alongside its ring writes
    logic [63:0] syn [SYN_WORDS];
    logic [47:0] pt  [PT_WORDS];
    logic [31:0] ns  [NS_WORDS];

    // Registers
    logic signed [23:0] threshold;
    logic signed [23:0] v_reset;

    // Counters, compared modulo 2^32
    longint unsigned events;
    longint unsigned syn_events;
    longint unsigned dropped;
    longint unsigned rb_sat;
    longint unsigned ns_sat;
    longint unsigned spikes;

    model_spike_t produced[$];

    // Ring buffer and touched flags
    logic [31:0] rb      [2][RB_WORDS];
    bit          touched [SLOTS][N_NEURONS];

    // Step control
    bit          started;
    logic [15:0] current_step;
    logic [15:0] refresh_base;
    longint      current_full;

    // Unwrapped step of each entry of produced, and how many were taken
    longint      produced_full[$];
    int          taken;

    function new(int index);
      tile_index = index;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Spikes not yet compared are dropped too, because a core reset clears
    // the spike FIFOs and the next event sets a new step base.
    function void reset_core();
      foreach (touched[slot, n])
        touched[slot][n] = 1'b0;

      started      = 1'b0;
      current_step = '0;
      refresh_base = '0;
      current_full = 0;

      threshold = {1'b0, {23{1'b1}}};
      v_reset   = '0;

      events     = 0;
      syn_events = 0;
      dropped    = 0;
      rb_sat     = 0;
      ns_sat     = 0;
      spikes     = 0;

      produced.delete();
      produced_full.delete();
      taken = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Neuron state access
    // ------------------------------------------------------------------------

    function logic signed [23:0] neuron_v(int n);
      return ns[2 * n][23:0];
    endfunction

    function logic signed [23:0] neuron_i(int n);
      return ns[2 * n + 1][23:0];
    endfunction

    function logic [15:0] neuron_stamp(int n);
      return {ns[2 * n][31:24], ns[2 * n + 1][31:24]};
    endfunction

    function void write_state(int n, logic [15:0] stamp, logic signed [23:0] v, logic signed [23:0] i);
      ns[2 * n]     = {stamp[15:8], v};
      ns[2 * n + 1] = {stamp[7:0], i};
    endfunction

    function void check_loaded(int n);
      if ($isunknown(ns[2 * n]) || $isunknown(ns[2 * n + 1]))
        $error("tile %0d: neuron %0d is updated but its NS words were never loaded", tile_index, n);
    endfunction

    // ------------------------------------------------------------------------
    // Propagation over elapsed steps
    // ------------------------------------------------------------------------

    function void propagate(logic [15:0] elapsed,
                            inout logic signed [23:0] v,
                            inout logic signed [23:0] i,
                            inout bit clamped);
      logic [15:0] elapsed_minus_one;
      int          long_passes;

      if (elapsed == 0)
        return;

      elapsed_minus_one = elapsed - 16'd1;
      long_passes       = int'(elapsed_minus_one[15:8]);
      if (($isunknown(pt[0]) && long_passes > 0) || $isunknown(pt[elapsed[7:0]]))
        $error("tile %0d: PT entry for E = %0d was never loaded", tile_index, elapsed);

      for (int pass = 0; pass < long_passes; pass++)
        model_pass(pt[0], v, i, clamped);
      model_pass(pt[elapsed[7:0]], v, i, clamped);
    endfunction

    // ------------------------------------------------------------------------
    // Neuron update and refresh
    // ------------------------------------------------------------------------

    function void update_neuron(int n, logic [15:0] step, longint step_full, logic signed [31:0] x);
      logic signed [23:0] v;
      logic signed [23:0] i;
      bit                 clamped;
      model_spike_t       spike;

      check_loaded(n);
      v       = neuron_v(n);
      i       = neuron_i(n);
      clamped = 1'b0;

      propagate(step - neuron_stamp(n), v, i, clamped);
      i = model_sat24(longint'(i) + longint'(x), clamped);

      if (v >= threshold) begin
        v            = v_reset;
        spike.step   = step;
        spike.tile   = tile_index[1:0];
        spike.neuron = n[6:0];
        produced.push_back(spike);
        produced_full.push_back(step_full);
        spikes++;
      end

      write_state(n, step, v, i);
      if (clamped)
        ns_sat++;
    endfunction

    function void update_step(logic [15:0] step, longint step_full);
      logic [2:0] slot;
      logic [6:0] target;

      slot = step[2:0];
      for (int n = 0; n < N_NEURONS; n++) begin
        if (touched[slot][n]) begin
          touched[slot][n] = 1'b0;
          target = n[6:0];
          update_neuron(n, step, step_full, rb[target[0]][{target[6:1], slot}]);
        end
      end
    endfunction

    // A refresh clamp counts in NS_SAT like that of an update
    function void refresh(logic [15:0] step);
      logic signed [23:0] v;
      logic signed [23:0] i;
      bit                 clamped;

      for (int n = 0; n < N_NEURONS; n++) begin
        check_loaded(n);
        v       = neuron_v(n);
        i       = neuron_i(n);
        clamped = 1'b0;
        propagate(step - neuron_stamp(n), v, i, clamped);
        write_state(n, step, v, i);
        if (clamped)
          ns_sat++;
      end
      refresh_base = step;
    endfunction

    // ------------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------------

    function void start(logic [15:0] step);
      started      = 1'b1;
      current_step = step;
      current_full = longint'(step);
      refresh_base = step;

      for (int n = 0; n < N_NEURONS; n++)
        write_state(n, step, neuron_v(n), neuron_i(n));
    endfunction

    // Steps past cur + 7 are skipped, because every slot is drained by then
    function void advance(logic [15:0] step);
      logic [15:0] distance;
      logic [15:0] previous;
      int          catch_up;

      distance = step - current_step;
      catch_up = (distance - 16'd1 < 16'd7) ? int'(distance) - 1 : 7;
      for (int k = 1; k <= catch_up; k++)
        update_step(current_step + 16'(k), current_full + longint'(k));

      previous = step - 16'd1;
      if (16'(previous - refresh_base) >= 16'(REFRESH_STEPS))
        refresh(previous);

      current_step = step;
      current_full = current_full + longint'(distance);
      update_step(current_step, current_full);
    endfunction

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    function void accumulate(logic [15:0] step, logic [31:0] synapse);
      logic signed [21:0] weight;
      logic [2:0]         delay;
      logic [6:0]         target;
      logic [2:0]         slot;
      logic [8:0]         address;
      longint             operand;
      bit                 clamped;

      weight = synapse[31:10];
      delay  = synapse[9:7];
      target = synapse[6:0];

      if (delay == 3'd0)
        return;

      if (int'(target) >= N_NEURONS) begin
        dropped++;
        return;
      end

      slot    = step[2:0] + delay;
      address = {target[6:1], slot};
      operand = touched[slot][target] ? longint'($signed(rb[target[0]][address])) : 0;
      clamped = 1'b0;

      rb[target[0]][address] = model_sat32(operand + longint'(weight), clamped);
      touched[slot][target]  = 1'b1;
      syn_events++;
      if (clamped)
        rb_sat++;
    endfunction

    // ------------------------------------------------------------------------
    // Event
    // ------------------------------------------------------------------------

    function void event_in(logic [15:0] step, logic [4:0] len, logic [8:0] addr);
      logic [8:0]  word_address;
      logic [63:0] word;

      events++;

      if (!started)
        start(step);
      else if (step != current_step)
        advance(step);

      for (int w = 0; w < int'(len); w++) begin
        word_address = addr + 9'(w);
        word         = syn[word_address];
        if ($isunknown(word))
          $error("tile %0d: SYN word %0d is streamed but was never loaded", tile_index, word_address);
        accumulate(step, word[31:0]);
        accumulate(step, word[63:32]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counters by address
    // ------------------------------------------------------------------------

    // Count of counter 4.index at this point of the event stream
    function longint unsigned counter(int index);
      case (index)
        CNT_EVENTS:     return events;
        CNT_SYN_EVENTS: return syn_events;
        CNT_DROPPED:    return dropped;
        CNT_RB_SAT:     return rb_sat;
        CNT_NS_SAT:     return ns_sat;
        default:        return spikes;
      endcase
    endfunction

    // A clear restarts the count from the given value, which is zero for a
    // clear while the tile is idle
    function void set_counter(int index, longint unsigned value);
      case (index)
        CNT_EVENTS:     events     = value;
        CNT_SYN_EVENTS: syn_events = value;
        CNT_DROPPED:    dropped    = value;
        CNT_RB_SAT:     rb_sat     = value;
        CNT_NS_SAT:     ns_sat     = value;
        default:        spikes     = value;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    // Address bits above the word address and below the region must be zero,
    // otherwise the access answers ADDRESS. A return of 0 means ADDRESS.
    function bit ring_write(logic [23:0] address, logic [63:0] data);
      case (address[23:20])
        REGION_SYN: begin
          if (address[19:9] != '0)
            return 1'b0;
          syn[address[8:0]] = data;
        end
        REGION_PT: begin
          if (address[19:8] != '0)
            return 1'b0;
          pt[address[7:0]] = data[47:0];
        end
        REGION_NS: begin
          if (address[19:8] != '0)
            return 1'b0;
          ns[address[7:0]] = data[31:0];
        end
        REGION_REGS: begin
          if (address[19:4] != '0)
            return 1'b0;
          if (address[3:0] == REG_THRESHOLD)
            threshold = data[23:0];
          else if (address[3:0] == REG_V_RESET)
            v_reset = data[23:0];
          else
            return 1'b0;
        end
        // A write clears the counter and ignores its data
        REGION_COUNTERS: begin
          if (address[19:4] != '0 || address[3:0] > CNT_SPIKES)
            return 1'b0;
          set_counter(int'(address[3:0]), 0);
        end
        // READ_CLEAR takes reads only
        REGION_READ_CLEAR:
          return 1'b0;
        default:
          return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function bit ring_read(logic [23:0] address, output logic [63:0] data);
      longint unsigned count;

      data = '0;
      case (address[23:20])
        REGION_SYN: begin
          if (address[19:9] != '0)
            return 1'b0;
          data = syn[address[8:0]];
        end
        REGION_PT: begin
          if (address[19:8] != '0)
            return 1'b0;
          data[47:0] = pt[address[7:0]];
        end
        REGION_NS: begin
          if (address[19:8] != '0)
            return 1'b0;
          data[31:0] = ns[address[7:0]];
        end
        REGION_REGS: begin
          if (address[19:4] != '0)
            return 1'b0;
          if (address[3:0] == REG_THRESHOLD)
            data[23:0] = threshold;
          else if (address[3:0] == REG_V_RESET)
            data[23:0] = v_reset;
          else
            return 1'b0;
        end
        REGION_COUNTERS: begin
          if (address[19:4] != '0)
            return 1'b0;
          case (address[3:0])
            CNT_EVENTS:     count = events;
            CNT_SYN_EVENTS: count = syn_events;
            CNT_DROPPED:    count = dropped;
            CNT_RB_SAT:     count = rb_sat;
            CNT_NS_SAT:     count = ns_sat;
            CNT_SPIKES:     count = spikes;
            default:        return 1'b0;
          endcase
          data[31:0] = count[31:0];
        end
        // The count up to this point of the event stream, and zero after it
        REGION_READ_CLEAR: begin
          if (address[19:4] != '0 || address[3:0] > CNT_SPIKES)
            return 1'b0;
          count      = counter(int'(address[3:0]));
          data[31:0] = count[31:0];
          set_counter(int'(address[3:0]), 0);
        end
        default:
          return 1'b0;
      endcase
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Cluster
  // ==========================================================================

  class snn_cluster_model;

    snn_tile_model tiles[4];

    // Top counters, HOLDS depends on timing and is left out. SPIKES counts
    // the tiles' spikes, which equal those sent once the cluster is idle.
    longint unsigned events;
    longint unsigned spikes;

    function new();
      foreach (tiles[k])
        tiles[k] = new(k);
      events = 0;
      spikes = 0;
    endfunction

    function void reset_core();
      foreach (tiles[k])
        tiles[k].reset_core();
      events = 0;
      spikes = 0;
    endfunction

    // Each tile's new spikes are added, so a clear of a tile's SPIKES leaves
    // the top's count as it is
    function void event_in(logic [71:0] ev_data);
      logic [13:0]     row;
      longint unsigned prior;

      events++;
      foreach (tiles[k]) begin
        row    = ev_data[ROW_BITS * k +: ROW_BITS];
        prior = tiles[k].spikes;
        tiles[k].event_in(ev_data[71:56], row[13:9], row[8:0]);
        spikes += tiles[k].spikes - prior;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Top counters by address
    // ------------------------------------------------------------------------

    function longint unsigned counter(int index);
      return index == int'(CNT_TOP_EVENTS) ? events : spikes;
    endfunction

    function void set_counter(int index, longint unsigned value);
      if (index == int'(CNT_TOP_EVENTS))
        events = value;
      else if (index == int'(CNT_TOP_SPIKES))
        spikes = value;
    endfunction

    // The top maps only its three counters, in COUNTERS and READ_CLEAR
    function bit top_counter(logic [23:0] address);
      return (address[23:20] == REGION_COUNTERS || address[23:20] == REGION_READ_CLEAR) &&
             address[19:4] == '0 && address[3:0] <= CNT_TOP_HOLDS;
    endfunction

    // A write clears a counter, and READ_CLEAR takes no write
    function bit ring_write(logic [23:0] address);
      if (address[23:20] != REGION_COUNTERS || !top_counter(address))
        return 1'b0;
      set_counter(int'(address[3:0]), 0);
      return 1'b1;
    endfunction

    // HOLDS reads as zero here, since the model leaves it out
    function bit ring_read(logic [23:0] address, output logic [63:0] data);
      longint unsigned count;

      data = '0;
      if (!top_counter(address))
        return 1'b0;
      if (address[3:0] != CNT_TOP_HOLDS) begin
        count      = counter(int'(address[3:0]));
        data[31:0] = count[31:0];
      end
      if (address[23:20] == REGION_READ_CLEAR)
        set_counter(int'(address[3:0]), 0);
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Expected spikes
    // ------------------------------------------------------------------------

    // A step is placed within 2^15 steps of the last event's step, as the
    // router extends spike steps, so the lists stay right across a wrap.
    function longint extend(logic [15:0] step);
      logic signed [15:0] offset;

      offset = step - tiles[0].current_step;
      return tiles[0].current_full + longint'(offset);
    endfunction

    // Merges the tiles' spikes from 'first' on in step order, tile 0 first
    // within a step, and returns where each tile's list stopped.
    function void collect(logic [15:0] through, int first[4], ref model_spike_t list[$], output int next[4]);
      longint limit;
      int     pick;

      list.delete();
      next = first;
      if (!tiles[0].started)
        return;

      limit = extend(through);
      forever begin
        pick = -1;
        foreach (tiles[k]) begin
          if (next[k] < tiles[k].produced.size() && tiles[k].produced_full[next[k]] <= limit) begin
            if (pick < 0 || tiles[k].produced_full[next[k]] < tiles[pick].produced_full[next[pick]])
              pick = k;
          end
        end
        if (pick < 0)
          break;
        list.push_back(tiles[pick].produced[next[pick]]);
        next[pick]++;
      end
    endfunction

    // Every spike of steps up to 'through' since the last core reset
    function void expected_through(logic [15:0] through, ref model_spike_t list[$]);
      int first[4];
      int next[4];

      first = '{default: 0};
      collect(through, first, list, next);
    endfunction

    // As expected_through, but only spikes not returned by an earlier call
    function void take_through(logic [15:0] through, ref model_spike_t list[$]);
      int first[4];
      int next[4];

      foreach (tiles[k])
        first[k] = tiles[k].taken;
      collect(through, first, list, next);
      foreach (tiles[k])
        tiles[k].taken = next[k];
    endfunction

  endclass

endpackage
