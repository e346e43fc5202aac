// ============================================================================
// snn_counter_clear_tb.sv : counter clear at the wrap, unit testbench
// ============================================================================

module snn_counter_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import snn_pkg::*;

  localparam int TILE_COUNTERS = 6;
  localparam int TOP_COUNTERS  = 3;

  // Counter values forced before the clearing cycle
  localparam logic [31:0] STARTS[3] = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0001_2345};

  logic clk;
  logic rst_n;

  // ==========================================================================
  // Tile access unit
  // ==========================================================================
  logic                      tile_cmd_valid;
  logic                      tile_cmd_write;
  logic [RING_ADDR_BITS-1:0] tile_cmd_addr;
  logic [RING_DATA_BITS-1:0] tile_cmd_wdata;
  logic                      tile_cmd_done;
  logic                      tile_cmd_error;
  logic [RING_DATA_BITS-1:0] tile_cmd_rdata;
  logic [STATE_BITS-1:0]     threshold;
  logic [STATE_BITS-1:0]     v_reset;
  logic                      event_inc;
  logic [1:0]                syn_inc;
  logic [1:0]                drop_inc;
  logic [1:0]                rb_sat_inc;
  logic                      ns_sat_inc;
  logic                      spike_inc;

  /* verilator lint_off PINCONNECTEMPTY */
  snn_tile_access tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (tile_cmd_valid),
    .cmd_write   (tile_cmd_write),
    .cmd_addr    (tile_cmd_addr),
    .cmd_wdata   (tile_cmd_wdata),
    .cmd_done    (tile_cmd_done),
    .cmd_error   (tile_cmd_error),
    .cmd_rdata   (tile_cmd_rdata),
    .syn_req     (),
    .syn_we      (),
    .syn_addr    (),
    .syn_wdata   (),
    .syn_gnt     (1'b0),
    .syn_rdata_q ('0),
    .pt_req      (),
    .pt_we       (),
    .pt_addr     (),
    .pt_wdata    (),
    .pt_gnt      (1'b0),
    .pt_rdata_q  ('0),
    .ns_req      (),
    .ns_we       (),
    .ns_addr     (),
    .ns_wdata    (),
    .ns_gnt      (1'b0),
    .ns_rdata_q  ('0),
    .threshold   (threshold),
    .v_reset     (v_reset),
    .event_inc   (event_inc),
    .syn_inc     (syn_inc),
    .drop_inc    (drop_inc),
    .rb_sat_inc  (rb_sat_inc),
    .ns_sat_inc  (ns_sat_inc),
    .spike_inc   (spike_inc)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Cluster access unit
  // ==========================================================================
  logic                      top_cmd_valid;
  logic                      top_cmd_write;
  logic [RING_ADDR_BITS-1:0] top_cmd_addr;
  logic [RING_DATA_BITS-1:0] top_cmd_wdata;
  logic                      top_cmd_done;
  logic                      top_cmd_error;
  logic [RING_DATA_BITS-1:0] top_cmd_rdata;
  logic                      top_event_inc;
  logic                      top_spike_inc;
  logic                      top_hold_inc;

  snn_cluster_access top (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (top_cmd_valid),
    .cmd_write (top_cmd_write),
    .cmd_addr  (top_cmd_addr),
    .cmd_wdata (top_cmd_wdata),
    .cmd_done  (top_cmd_done),
    .cmd_error (top_cmd_error),
    .cmd_rdata (top_cmd_rdata),
    .event_inc (top_event_inc),
    .spike_inc (top_spike_inc),
    .hold_inc  (top_hold_inc)
  );

  initial begin
    clk = 1'b0;
    forever #4.25 clk = ~clk;
  end

  // ==========================================================================
  // Counter access by node and address
  // ==========================================================================
  int          failures;
  int          cases;
  logic [31:0] forced_value;

  function automatic logic [31:0] count_of(bit at_top, int index);
    if (at_top) begin
      case (index)
        0:       return top.events_count;
        1:       return top.spikes_count;
        default: return top.holds_count;
      endcase
    end
    case (index)
      0:       return tile.events_count;
      1:       return tile.syn_events_count;
      2:       return tile.dropped_count;
      3:       return tile.rb_sat_count;
      4:       return tile.ns_sat_count;
      default: return tile.spikes_count;
    endcase
  endfunction

  // Release keeps the forced value until the counter's next clock edge
  task automatic force_count(bit at_top, int index, logic [31:0] value);
    forced_value = value;
    if (at_top) begin
      case (index)
        0: begin force top.events_count = forced_value; release top.events_count; end
        1: begin force top.spikes_count = forced_value; release top.spikes_count; end
        default: begin force top.holds_count = forced_value; release top.holds_count; end
      endcase
    end else begin
      case (index)
        0: begin force tile.events_count = forced_value; release tile.events_count; end
        1: begin force tile.syn_events_count = forced_value; release tile.syn_events_count; end
        2: begin force tile.dropped_count = forced_value; release tile.dropped_count; end
        3: begin force tile.rb_sat_count = forced_value; release tile.rb_sat_count; end
        4: begin force tile.ns_sat_count = forced_value; release tile.ns_sat_count; end
        default: begin force tile.spikes_count = forced_value; release tile.spikes_count; end
      endcase
    end
  endtask

  // SYN_EVENTS, DROPPED and RB_SAT count both lanes, so step by up to 2
  function automatic int largest_step(bit at_top, int index);
    if (!at_top && (index == 1 || index == 2 || index == 3))
      return 2;
    return 1;
  endfunction

  task automatic set_increment(bit at_top, int index, int step);
    logic [1:0] lanes;

    lanes          = step == 2 ? 2'b11 : step == 1 ? 2'b01 : 2'b00;
    event_inc      = !at_top && index == 0 && step > 0;
    syn_inc        = (!at_top && index == 1) ? lanes : 2'b00;
    drop_inc       = (!at_top && index == 2) ? lanes : 2'b00;
    rb_sat_inc     = (!at_top && index == 3) ? lanes : 2'b00;
    ns_sat_inc     = !at_top && index == 4 && step > 0;
    spike_inc      = !at_top && index == 5 && step > 0;
    top_event_inc  = at_top && index == 0 && step > 0;
    top_spike_inc  = at_top && index == 1 && step > 0;
    top_hold_inc   = at_top && index == 2 && step > 0;
  endtask

  task automatic command(bit at_top, bit valid, bit write, int index);
    logic [23:0] address;

    address = {REGION_COUNTERS, 16'd0, 4'(index)};
    if (at_top) begin
      top_cmd_valid = valid;
      top_cmd_write = write;
      top_cmd_addr  = address;
      top_cmd_wdata = {$urandom, $urandom};
    end else begin
      tile_cmd_valid = valid;
      tile_cmd_write = write;
      tile_cmd_addr  = address;
      tile_cmd_wdata = {$urandom, $urandom};
    end
  endtask

  function automatic logic snapshot_done(bit at_top);
    return at_top ? top_cmd_done : tile_cmd_done;
  endfunction

  function automatic logic [63:0] snapshot_data(bit at_top);
    return at_top ? top_cmd_rdata : tile_cmd_rdata;
  endfunction

  function automatic string counter_label(bit at_top, int index);
    return $sformatf("%s counter %0d", at_top ? "top" : "tile", index);
  endfunction

  // ==========================================================================
  // One clearing cycle
  // ==========================================================================
  // The increment is registered at edge A, where the write also enters its
  // local phase. The counter is forced between A and B, and B is the edge
  // at which the clear and the increment act.
  task automatic clearing_cycle(bit at_top, int index, logic [31:0] start, int step, bit clear);
    logic [31:0] expected;
    logic [31:0] others[TILE_COUNTERS];
    logic [31:0] value;
    int          limit;

    expected = clear ? 32'(step) : start + 32'(step);
    limit    = at_top ? TOP_COUNTERS : TILE_COUNTERS;

    @(negedge clk);
    set_increment(at_top, index, step);
    if (clear)
      command(at_top, 1'b1, 1'b1, index);

    @(posedge clk);
    @(negedge clk);
    set_increment(at_top, index, 0);
    force_count(at_top, index, start);
    for (int c = 0; c < limit; c++)
      others[c] = count_of(at_top, c);

    @(posedge clk);
    @(negedge clk);
    cases++;
    value = count_of(at_top, index);
    if (value !== expected) begin
      $display("  %s from %08h, step %0d, %s: %08h, expected %08h", counter_label(at_top, index), start, step,
               clear ? "cleared" : "not cleared", value, expected);
      failures++;
    end
    // A read-and-clear reaches the unit as this WRITE, and its snapshot is
    // the count before the clearing cycle
    if (clear && (snapshot_done(at_top) !== 1'b1 || snapshot_data(at_top) !== 64'(start))) begin
      $display("  %s from %08h, step %0d: clearing WRITE done %b with %016h, expected the start", counter_label(at_top, index),
               start, step, snapshot_done(at_top), snapshot_data(at_top));
      failures++;
    end
    for (int c = 0; c < limit; c++) begin
      if (c != index && count_of(at_top, c) !== others[c]) begin
        $display("  %s changed by the %s of %s", counter_label(at_top, c), clear ? "clear" : "step",
                 counter_label(at_top, index));
        failures++;
      end
    end
    command(at_top, 1'b0, 1'b0, index);
    repeat (2) @(posedge clk);

    // The cleared count as a READ returns it
    if (clear)
      read_back(at_top, index, expected);
  endtask

  task automatic read_back(bit at_top, int index, logic [31:0] expected);
    logic [63:0] data;
    bit          done;

    @(negedge clk);
    command(at_top, 1'b1, 1'b0, index);
    done = 1'b0;
    for (int c = 0; c < 8 && !done; c++) begin
      @(posedge clk);
      #1;
      done = at_top ? top_cmd_done : tile_cmd_done;
      data = at_top ? top_cmd_rdata : tile_cmd_rdata;
    end
    if (!done || data !== 64'(expected) || (at_top ? top_cmd_error : tile_cmd_error)) begin
      $display("  READ of %s after its clear: done %b, data %016h, expected %08h", counter_label(at_top, index), done,
               data, expected);
      failures++;
    end
    @(negedge clk);
    command(at_top, 1'b0, 1'b0, index);
    repeat (2) @(posedge clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    failures = 0;
    cases    = 0;
    rst_n    = 1'b0;
    command(1'b0, 1'b0, 1'b0, 0);
    command(1'b1, 1'b0, 1'b0, 0);
    set_increment(1'b0, 0, 0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int node = 0; node < 2; node++) begin
      for (int index = 0; index < (node == 1 ? TOP_COUNTERS : TILE_COUNTERS); index++) begin
        for (int step = 0; step <= largest_step(node == 1, index); step++) begin
          foreach (STARTS[s]) begin
            clearing_cycle(node == 1, index, STARTS[s], step, 1'b0);
            clearing_cycle(node == 1, index, STARTS[s], step, 1'b1);
          end
        end
      end
    end

    // Registers untouched by every clear
    if (threshold !== 24'h7F_FFFF || v_reset !== 24'h00_0000) begin
      $display("  THRESHOLD %06h and V_RESET %06h changed by the clears", threshold, v_reset);
      failures++;
    end

    $display("  %0d clearing cycles, %0d failures", cases, failures);
    if (failures > 0) begin
      $display("COUNTER-CLEAR FAIL");
      $fatal(1, "counter clear checks failed");
    end
    $display("COUNTER-CLEAR PASS");
    $finish;
  end

endmodule
