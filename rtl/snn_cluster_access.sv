// ============================================================================
// snn_cluster_access.sv : cluster counters behind the top ring node
// ============================================================================

module snn_cluster_access
  import snn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // Low where a unit testbench leaves it open
  input  logic                      scan_en = 1'b0,

  input  logic                      cmd_valid,
  input  logic                      cmd_write,
  input  logic [RING_ADDR_BITS-1:0] cmd_addr,
  // Write data goes nowhere, as a write here only clears a counter
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0] cmd_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      cmd_done,
  output logic                      cmd_error,
  output logic [RING_DATA_BITS-1:0] cmd_rdata,

  input  logic                      event_inc,
  input  logic                      spike_inc,
  input  logic                      hold_inc
);

  localparam int COUNT_BITS = 32;

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    DONE
  } phase_t;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  phase_t                phase;
  logic                  count_hit;
  logic                  fault;
  logic                  local_step;
  logic [COUNT_BITS-1:0] snapshot;
  logic [COUNT_BITS-1:0] local_value;

  // Only the counters are mapped here, and a write clears one
  assign count_hit = (cmd_addr[23:20] == REGION_COUNTERS) & (cmd_addr[19:4] == '0)
                   & (cmd_addr[3:0] <= CNT_TOP_HOLDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= IDLE;
      fault    <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (cmd_valid) begin
            fault <= ~count_hit;
            phase <= LOCAL;
          end
        end
        LOCAL: begin
          phase    <= cmd_valid ? DONE : IDLE;
          cmd_done <= cmd_valid;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign local_step = (phase == LOCAL) & cmd_valid & ~fault;
  assign cmd_error  = fault;
  assign cmd_rdata  = {{(RING_DATA_BITS - COUNT_BITS){1'b0}}, snapshot};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic                  event_step;
  logic                  spike_step;
  logic                  hold_step;
  logic [COUNT_BITS-1:0] events_count;
  logic [COUNT_BITS-1:0] spikes_count;
  logic [COUNT_BITS-1:0] holds_count;

  // A write to a counter clears it in the access's local cycle. That
  // cycle's step is loaded, so no counted event is lost.
  logic clear_step;
  logic clear_events;
  logic clear_spikes;
  logic clear_holds;

  assign clear_step   = local_step & cmd_write & (cmd_addr[23:20] == REGION_COUNTERS);
  assign clear_events = clear_step & (cmd_addr[3:0] == CNT_TOP_EVENTS);
  assign clear_spikes = clear_step & (cmd_addr[3:0] == CNT_TOP_SPIKES);
  assign clear_holds  = clear_step & (cmd_addr[3:0] == CNT_TOP_HOLDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_step <= 1'b0;
      spike_step <= 1'b0;
      hold_step  <= 1'b0;
    end else begin
      event_step <= event_inc;
      spike_step <= spike_inc;
      hold_step  <= hold_inc;
    end
  end

  // Each counter is clocked only in a cycle that steps or clears it
  logic events_clk;
  logic spikes_clk;
  logic holds_clk;

  snn_clock_gate u_events_gate (
    .clk         (clk),
    .enable      (event_step | clear_events),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  snn_clock_gate u_spikes_gate (
    .clk         (clk),
    .enable      (spike_step | clear_spikes),
    .test_enable (scan_en),
    .gclk        (spikes_clk)
  );

  snn_clock_gate u_holds_gate (
    .clk         (clk),
    .enable      (hold_step | clear_holds),
    .test_enable (scan_en),
    .gclk        (holds_clk)
  );

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      events_count <= '0;
    end else begin
      events_count <= clear_events ? COUNT_BITS'(event_step) : events_count + COUNT_BITS'(event_step);
    end
  end

  always_ff @(posedge spikes_clk or negedge rst_n) begin
    if (!rst_n) begin
      spikes_count <= '0;
    end else begin
      spikes_count <= clear_spikes ? COUNT_BITS'(spike_step) : spikes_count + COUNT_BITS'(spike_step);
    end
  end

  always_ff @(posedge holds_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_count <= '0;
    end else begin
      holds_count <= clear_holds ? COUNT_BITS'(hold_step) : holds_count + COUNT_BITS'(hold_step);
    end
  end

  // Clearing cycle keeps its step
  clear_keeps_events: assert property (@(posedge clk) disable iff (!rst_n)
    clear_events |=> events_count == COUNT_BITS'($past(event_step)))
    else $error("top EVENTS clear lost its step");
  clear_keeps_spikes: assert property (@(posedge clk) disable iff (!rst_n)
    clear_spikes |=> spikes_count == COUNT_BITS'($past(spike_step)))
    else $error("top SPIKES clear lost its step");
  clear_keeps_holds: assert property (@(posedge clk) disable iff (!rst_n)
    clear_holds |=> holds_count == COUNT_BITS'($past(hold_step)))
    else $error("top HOLDS clear lost its step");

  always_comb begin
    case (cmd_addr[3:0])
      CNT_TOP_EVENTS: local_value = events_count;
      CNT_TOP_SPIKES: local_value = spikes_count;
      default:        local_value = holds_count;
    endcase
  end

  logic snapshot_clk;

  snn_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (local_step),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= local_value;
  end

endmodule
