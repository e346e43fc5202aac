// ============================================================================
// snn_step_ctrl.sv : step sequencing, catch-up, refresh and markers
// ============================================================================

module snn_step_ctrl
  import snn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [15:0] head_step,

  output logic        stream_ok,
  output logic [15:0] stream_step,
  input  logic [1:0]  acc_inflight,

  output logic        upd_start,
  output logic [15:0] upd_step,
  output logic [1:0]  upd_kind,
  input  logic        upd_done,

  output logic        marker_valid,
  output logic [15:0] marker_step,
  input  logic        marker_ready
);

  localparam logic [1:0] KIND_NORMAL  = 2'd0;
  localparam logic [1:0] KIND_REFRESH = 2'd1;
  localparam logic [1:0] KIND_SWEEP   = 2'd2;

  // Steps beyond current + 7 find every slot drained
  localparam logic [2:0] CATCH_UP_MAX = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    SWEEP,
    MARK,
    LAUNCH,
    RUN,
    DRAIN,
    NEXT,
    CATCH_UP_LAUNCH,
    CATCH_UP,
    REFRESH
  } state_t;

  state_t      state;
  logic [15:0] current;
  logic [15:0] target;
  logic [15:0] refresh_base;
  logic [2:0]  catch_up_left;
  logic        run_busy;

  // --------------------------------------------------------------------------
  // Step distances
  // --------------------------------------------------------------------------
  logic [15:0] last_before;
  logic [15:0] gap;
  logic [15:0] since_refresh;
  logic        refresh_due;
  logic        older_inflight;

  assign last_before   = target - 16'd1;
  assign gap           = last_before - current;
  assign since_refresh = last_before - refresh_base;
  assign refresh_due   = since_refresh >= 16'(REFRESH_STEPS);

  // The accumulates of the step before upd_step carry the tag ~upd_step[0]
  assign older_inflight = acc_inflight[~upd_step[0]];

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // Open in every cycle in which some register below can change: a pulse to
  // end, a done to take, or a state whose condition is met. A run spends
  // most of its cycles in RUN, waiting for the next step.
  logic step_enable;
  logic step_clk;

  always_comb begin
    case (state)
      IDLE:            step_enable = head_valid;
      SWEEP:           step_enable = upd_done;
      MARK:            step_enable = marker_ready;
      LAUNCH:          step_enable = !older_inflight;
      RUN:             step_enable = head_valid && head_step != current;
      DRAIN:           step_enable = !run_busy;
      CATCH_UP_LAUNCH: step_enable = !older_inflight;
      CATCH_UP:        step_enable = upd_done;
      REFRESH:         step_enable = upd_done;
      default:         step_enable = 1'b1;
    endcase
    step_enable = step_enable || upd_start || upd_done;
  end

  snn_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      current       <= '0;
      target        <= '0;
      refresh_base  <= '0;
      catch_up_left <= '0;
      run_busy      <= 1'b0;
      stream_ok     <= 1'b0;
      stream_step   <= '0;
      upd_start     <= 1'b0;
      upd_step      <= '0;
      upd_kind      <= KIND_NORMAL;
      marker_valid  <= 1'b0;
      marker_step   <= '0;
    end else begin
      upd_start <= 1'b0;
      if (upd_done) begin
        run_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            target    <= head_step;
            upd_step  <= head_step;
            upd_kind  <= KIND_SWEEP;
            upd_start <= 1'b1;
            state     <= SWEEP;
          end
        end

        SWEEP: begin
          if (upd_done) begin
            refresh_base <= target;
            marker_valid <= 1'b1;
            marker_step  <= last_before;
            state        <= MARK;
          end
        end

        MARK: begin
          if (marker_ready) begin
            marker_valid <= 1'b0;
            current      <= target;
            stream_ok    <= 1'b1;
            stream_step  <= target;
            upd_step     <= target;
            upd_kind     <= KIND_NORMAL;
            state        <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (!older_inflight) begin
            upd_start <= 1'b1;
            run_busy  <= 1'b1;
            state     <= RUN;
          end
        end

        RUN: begin
          if (head_valid && head_step != current) begin
            stream_ok <= 1'b0;
            target    <= head_step;
            state     <= DRAIN;
          end
        end

        DRAIN: begin
          if (!run_busy) begin
            upd_step <= current + 16'd1;
            upd_kind <= KIND_NORMAL;
            if (gap > 16'(CATCH_UP_MAX)) begin
              catch_up_left <= CATCH_UP_MAX;
            end else begin
              catch_up_left <= gap[2:0];
            end
            state <= NEXT;
          end
        end

        NEXT: begin
          if (catch_up_left != 0) begin
            state <= CATCH_UP_LAUNCH;
          end else if (refresh_due) begin
            upd_step  <= last_before;
            upd_kind  <= KIND_REFRESH;
            upd_start <= 1'b1;
            state     <= REFRESH;
          end else begin
            marker_valid <= 1'b1;
            marker_step  <= last_before;
            state        <= MARK;
          end
        end

        CATCH_UP_LAUNCH: begin
          if (!older_inflight) begin
            upd_start <= 1'b1;
            state     <= CATCH_UP;
          end
        end

        CATCH_UP: begin
          if (upd_done) begin
            catch_up_left <= catch_up_left - 3'd1;
            upd_step      <= upd_step + 16'd1;
            state         <= NEXT;
          end
        end

        REFRESH: begin
          if (upd_done) begin
            refresh_base <= last_before;
            marker_valid <= 1'b1;
            marker_step  <= last_before;
            state        <= MARK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
