// ============================================================================
// snn_tile_access.sv : tile registers, counters and ring memory access
// ============================================================================

module snn_tile_access
  import snn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // Low where a unit testbench leaves it open
  input  logic                      scan_en = 1'b0,

  input  logic                      cmd_valid,
  input  logic                      cmd_write,
  input  logic [RING_ADDR_BITS-1:0] cmd_addr,
  input  logic [RING_DATA_BITS-1:0] cmd_wdata,
  output logic                      cmd_done,
  output logic                      cmd_error,
  output logic [RING_DATA_BITS-1:0] cmd_rdata,

  output logic                      syn_req,
  output logic                      syn_we,
  output logic [8:0]                syn_addr,
  output logic [SYN_BITS-1:0]       syn_wdata,
  input  logic                      syn_gnt,
  input  logic [SYN_BITS-1:0]       syn_rdata_q,

  output logic                      pt_req,
  output logic                      pt_we,
  output logic [7:0]                pt_addr,
  output logic [PT_BITS-1:0]        pt_wdata,
  input  logic                      pt_gnt,
  input  logic [PT_BITS-1:0]        pt_rdata_q,

  output logic                      ns_req,
  output logic                      ns_we,
  output logic [7:0]                ns_addr,
  output logic [NS_BITS-1:0]        ns_wdata,
  input  logic                      ns_gnt,
  input  logic [NS_BITS-1:0]        ns_rdata_q,

  output logic [STATE_BITS-1:0]     threshold,
  output logic [STATE_BITS-1:0]     v_reset,

  input  logic                      event_inc,
  input  logic [1:0]                syn_inc,
  input  logic [1:0]                drop_inc,
  input  logic [1:0]                rb_sat_inc,
  input  logic                      ns_sat_inc,
  input  logic                      spike_inc
);

  localparam int COUNT_BITS = 32;

  localparam logic [STATE_BITS-1:0] THRESHOLD_RESET = 24'h7F_FFFF;
  localparam logic [STATE_BITS-1:0] V_RESET_RESET   = 24'h00_0000;

  typedef enum logic [2:0] {
    IDLE,
    MEMORY,
    SETTLE,
    LOCAL,
    DONE
  } phase_t;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [3:0] region;
  logic       syn_hit;
  logic       pt_hit;
  logic       ns_hit;
  logic       reg_hit;
  logic       count_hit;

  assign region    = cmd_addr[23:20];
  assign syn_hit   = (region == REGION_SYN) & (cmd_addr[19:9] == '0);
  assign pt_hit    = (region == REGION_PT) & (cmd_addr[19:8] == '0);
  assign ns_hit    = (region == REGION_NS) & (cmd_addr[19:8] == '0);
  assign reg_hit   = (region == REGION_REGS) & (cmd_addr[19:1] == '0);
  assign count_hit = (region == REGION_COUNTERS) & (cmd_addr[19:4] == '0)
                   & (cmd_addr[3:0] <= CNT_SPIKES);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  phase_t phase;
  logic   select_syn;
  logic   select_pt;
  logic   select_ns;
  logic   select_local;
  logic   fault;
  logic   granted;

  logic [COUNT_BITS-1:0] snapshot;
  logic [COUNT_BITS-1:0] local_value;

  assign granted = (select_syn & syn_gnt) | (select_pt & pt_gnt) | (select_ns & ns_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      select_syn   <= 1'b0;
      select_pt    <= 1'b0;
      select_ns    <= 1'b0;
      select_local <= 1'b0;
      fault        <= 1'b0;
      cmd_done     <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (cmd_valid) begin
            select_syn   <= syn_hit;
            select_pt    <= pt_hit;
            select_ns    <= ns_hit;
            select_local <= reg_hit | count_hit;
            fault        <= ~(syn_hit | pt_hit | ns_hit | reg_hit | count_hit);
            phase        <= (syn_hit | pt_hit | ns_hit) ? MEMORY : LOCAL;
          end
        end
        MEMORY: begin
          if (!cmd_valid) begin
            phase <= IDLE;
          end else if (granted) begin
            phase <= SETTLE;
          end
        end
        // Read data reaches the macro pin registers two cycles after the grant
        SETTLE: begin
          phase    <= cmd_valid ? DONE : IDLE;
          cmd_done <= cmd_valid;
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

  assign cmd_error = fault;

  // Memory requests, withdrawn with cmd_valid
  assign syn_req   = (phase == MEMORY) & select_syn & cmd_valid;
  assign syn_we    = cmd_write;
  assign syn_addr  = cmd_addr[8:0];
  assign syn_wdata = cmd_wdata[SYN_BITS-1:0];

  assign pt_req    = (phase == MEMORY) & select_pt & cmd_valid;
  assign pt_we     = cmd_write;
  assign pt_addr   = cmd_addr[7:0];
  assign pt_wdata  = cmd_wdata[PT_BITS-1:0];

  assign ns_req    = (phase == MEMORY) & select_ns & cmd_valid;
  assign ns_we     = cmd_write;
  assign ns_addr   = cmd_addr[7:0];
  assign ns_wdata  = cmd_wdata[NS_BITS-1:0];

  // Read data, taken by the ring node with cmd_done
  always_comb begin
    cmd_rdata = '0;
    if (select_syn) begin
      cmd_rdata = syn_rdata_q;
    end else if (select_pt) begin
      cmd_rdata[PT_BITS-1:0] = pt_rdata_q;
    end else if (select_ns) begin
      cmd_rdata[NS_BITS-1:0] = ns_rdata_q;
    end else if (select_local) begin
      cmd_rdata[COUNT_BITS-1:0] = snapshot;
    end
  end

  // --------------------------------------------------------------------------
  // Tile registers
  // --------------------------------------------------------------------------
  // Each register has its own clock gate, open only in the cycle of a ring
  // write to it
  logic local_step;
  logic reg_write;
  logic threshold_write;
  logic v_reset_write;
  logic threshold_clk;
  logic v_reset_clk;

  assign local_step      = (phase == LOCAL) & cmd_valid & select_local;
  assign reg_write       = local_step & cmd_write & (region == REGION_REGS);
  assign threshold_write = reg_write & (cmd_addr[0] == REG_THRESHOLD[0]);
  assign v_reset_write   = reg_write & (cmd_addr[0] != REG_THRESHOLD[0]);

  snn_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  snn_clock_gate u_v_reset_gate (
    .clk         (clk),
    .enable      (v_reset_write),
    .test_enable (scan_en),
    .gclk        (v_reset_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= cmd_wdata[STATE_BITS-1:0];
    end
  end

  always_ff @(posedge v_reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_reset <= V_RESET_RESET;
    end else begin
      v_reset <= cmd_wdata[STATE_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic                  event_step;
  logic [1:0]            syn_step;
  logic [1:0]            drop_step;
  logic [1:0]            rb_sat_step;
  logic                  ns_sat_step;
  logic                  spike_step;

  logic [COUNT_BITS-1:0] events_count;
  logic [COUNT_BITS-1:0] syn_events_count;
  logic [COUNT_BITS-1:0] dropped_count;
  logic [COUNT_BITS-1:0] rb_sat_count;
  logic [COUNT_BITS-1:0] ns_sat_count;
  logic [COUNT_BITS-1:0] spikes_count;

  // Increments are registered first, as they come from deep in the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_step  <= 1'b0;
      syn_step    <= 2'd0;
      drop_step   <= 2'd0;
      rb_sat_step <= 2'd0;
      ns_sat_step <= 1'b0;
      spike_step  <= 1'b0;
    end else begin
      event_step  <= event_inc;
      syn_step    <= {1'b0, syn_inc[0]} + {1'b0, syn_inc[1]};
      drop_step   <= {1'b0, drop_inc[0]} + {1'b0, drop_inc[1]};
      rb_sat_step <= {1'b0, rb_sat_inc[0]} + {1'b0, rb_sat_inc[1]};
      ns_sat_step <= ns_sat_inc;
      spike_step  <= spike_inc;
    end
  end

  // A write to a counter clears it in the cycle in which a register write
  // would act. That cycle's step is loaded, so no counted event is lost.
  logic clear_step;
  logic clear_events;
  logic clear_syn_events;
  logic clear_dropped;
  logic clear_rb_sat;
  logic clear_ns_sat;
  logic clear_spikes;

  assign clear_step       = local_step & cmd_write & (region == REGION_COUNTERS);
  assign clear_events     = clear_step & (cmd_addr[3:0] == CNT_EVENTS);
  assign clear_syn_events = clear_step & (cmd_addr[3:0] == CNT_SYN_EVENTS);
  assign clear_dropped    = clear_step & (cmd_addr[3:0] == CNT_DROPPED);
  assign clear_rb_sat     = clear_step & (cmd_addr[3:0] == CNT_RB_SAT);
  assign clear_ns_sat     = clear_step & (cmd_addr[3:0] == CNT_NS_SAT);
  assign clear_spikes     = clear_step & (cmd_addr[3:0] == CNT_SPIKES);

  // Each counter is clocked only in a cycle that steps or clears it
  logic events_clk;
  logic syn_events_clk;
  logic dropped_clk;
  logic rb_sat_clk;
  logic ns_sat_clk;
  logic spikes_clk;

  snn_clock_gate u_events_gate (
    .clk         (clk),
    .enable      (clear_events | event_step),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  snn_clock_gate u_syn_events_gate (
    .clk         (clk),
    .enable      (clear_syn_events | (syn_step != '0)),
    .test_enable (scan_en),
    .gclk        (syn_events_clk)
  );

  snn_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (clear_dropped | (drop_step != '0)),
    .test_enable (scan_en),
    .gclk        (dropped_clk)
  );

  snn_clock_gate u_rb_sat_gate (
    .clk         (clk),
    .enable      (clear_rb_sat | (rb_sat_step != '0)),
    .test_enable (scan_en),
    .gclk        (rb_sat_clk)
  );

  snn_clock_gate u_ns_sat_gate (
    .clk         (clk),
    .enable      (clear_ns_sat | ns_sat_step),
    .test_enable (scan_en),
    .gclk        (ns_sat_clk)
  );

  snn_clock_gate u_spikes_gate (
    .clk         (clk),
    .enable      (clear_spikes | spike_step),
    .test_enable (scan_en),
    .gclk        (spikes_clk)
  );

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      events_count <= '0;
    end else begin
      events_count <= clear_events ? COUNT_BITS'(event_step) : events_count + COUNT_BITS'(event_step);
    end
  end

  always_ff @(posedge syn_events_clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_events_count <= '0;
    end else begin
      syn_events_count <= clear_syn_events ? COUNT_BITS'(syn_step) : syn_events_count + COUNT_BITS'(syn_step);
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= clear_dropped ? COUNT_BITS'(drop_step) : dropped_count + COUNT_BITS'(drop_step);
    end
  end

  always_ff @(posedge rb_sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_sat_count <= '0;
    end else begin
      rb_sat_count <= clear_rb_sat ? COUNT_BITS'(rb_sat_step) : rb_sat_count + COUNT_BITS'(rb_sat_step);
    end
  end

  always_ff @(posedge ns_sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      ns_sat_count <= '0;
    end else begin
      ns_sat_count <= clear_ns_sat ? COUNT_BITS'(ns_sat_step) : ns_sat_count + COUNT_BITS'(ns_sat_step);
    end
  end

  always_ff @(posedge spikes_clk or negedge rst_n) begin
    if (!rst_n) begin
      spikes_count <= '0;
    end else begin
      spikes_count <= clear_spikes ? COUNT_BITS'(spike_step) : spikes_count + COUNT_BITS'(spike_step);
    end
  end

  // Clearing cycle keeps its step
  clear_keeps_events: assert property (@(posedge clk) disable iff (!rst_n)
    clear_events |=> events_count == COUNT_BITS'($past(event_step)))
    else $error("EVENTS clear lost its step");
  clear_keeps_syn_events: assert property (@(posedge clk) disable iff (!rst_n)
    clear_syn_events |=> syn_events_count == COUNT_BITS'($past(syn_step)))
    else $error("SYN_EVENTS clear lost its step");
  clear_keeps_dropped: assert property (@(posedge clk) disable iff (!rst_n)
    clear_dropped |=> dropped_count == COUNT_BITS'($past(drop_step)))
    else $error("DROPPED clear lost its step");
  clear_keeps_rb_sat: assert property (@(posedge clk) disable iff (!rst_n)
    clear_rb_sat |=> rb_sat_count == COUNT_BITS'($past(rb_sat_step)))
    else $error("RB_SAT clear lost its step");
  clear_keeps_ns_sat: assert property (@(posedge clk) disable iff (!rst_n)
    clear_ns_sat |=> ns_sat_count == COUNT_BITS'($past(ns_sat_step)))
    else $error("NS_SAT clear lost its step");
  clear_keeps_spikes: assert property (@(posedge clk) disable iff (!rst_n)
    clear_spikes |=> spikes_count == COUNT_BITS'($past(spike_step)))
    else $error("SPIKES clear lost its step");

  // Snapshot of a register or counter
  always_comb begin
    local_value = '0;
    if (cmd_addr[23:20] == REGION_REGS) begin
      local_value[STATE_BITS-1:0] = (cmd_addr[0] == REG_THRESHOLD[0]) ? threshold : v_reset;
    end else begin
      case (cmd_addr[3:0])
        CNT_EVENTS:     local_value = events_count;
        CNT_SYN_EVENTS: local_value = syn_events_count;
        CNT_DROPPED:    local_value = dropped_count;
        CNT_RB_SAT:     local_value = rb_sat_count;
        CNT_NS_SAT:     local_value = ns_sat_count;
        default:        local_value = spikes_count;
      endcase
    end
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
