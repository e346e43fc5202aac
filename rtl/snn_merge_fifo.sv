// ============================================================================
// snn_merge_fifo.sv : clock-gated spike FIFO with head register
// ============================================================================

module snn_merge_fifo
  import snn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [TSP_BITS-1:0] push_data,

  output logic                head_valid,
  output logic [TSP_BITS-1:0] head_data,
  input  logic                head_pop,

  output logic                empty,
  output logic                entry_freed
);

  localparam int POINTER_BITS = $clog2(SP_FIFO_DEPTH);

  logic [SP_FIFO_DEPTH-1:0][TSP_BITS-1:0] entries;
  logic [POINTER_BITS:0]                  write_pointer;
  logic [POINTER_BITS:0]                  read_pointer;
  logic                                   stored;
  logic                                   refill;
  logic                                   storage_clk;

  assign stored      = write_pointer != read_pointer;
  assign refill      = stored & (~head_valid | head_pop);
  assign empty       = ~stored & ~head_valid;
  assign entry_freed = refill;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  snn_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (storage_clk)
  );

  for (genvar i = 0; i < SP_FIFO_DEPTH; i++) begin : g_entry
    always_ff @(posedge storage_clk) begin
      if (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)) begin
        entries[i] <= push_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and head
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (refill) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The head's clock runs while a word is stored, from the pointers alone,
  // because head_pop comes late from the merge. refill still picks the edge.
  logic head_clk;

  snn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (stored),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      head_data <= entries[read_pointer[POINTER_BITS-1:0]];
    end
  end

endmodule
