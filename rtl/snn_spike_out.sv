// ============================================================================
// snn_spike_out.sv : spike and marker FIFO onto the credit link
// ============================================================================

module snn_spike_out
  import snn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   spike_valid,
  input  logic [15:0]            spike_step,
  input  logic [NEURON_BITS-1:0] spike_neuron,
  output logic                   spike_ready,

  input  logic                   marker_valid,
  input  logic [15:0]            marker_step,
  output logic                   marker_ready,

  output logic                   tsp_valid,
  output logic [TSP_BITS-1:0]    tsp_data,
  input  logic                   tsp_credit,

  output logic                   spike_inc
);

  localparam int DEPTH       = 4;
  localparam int PTR_BITS    = 2;
  localparam int CREDIT_BITS = $clog2(SP_FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][TSP_BITS-1:0] entries;
  logic [PTR_BITS-1:0]            write_ptr;
  logic [PTR_BITS-1:0]            read_ptr;
  logic [PTR_BITS:0]              count;
  logic                           full;
  logic                           push;
  logic                           pop;
  logic [TSP_BITS-1:0]            push_word;

  assign full         = count == (PTR_BITS + 1)'(DEPTH);
  assign spike_ready  = !full;

  // A spike offered with a marker goes first
  assign marker_ready = !full && !spike_valid;

  assign push = (spike_valid && spike_ready) || (marker_valid && marker_ready);

  always_comb begin
    if (spike_valid) begin
      push_word = {1'b0, spike_step, spike_neuron};
    end else begin
      push_word = {1'b1, marker_step, {NEURON_BITS{1'b0}}};
    end
  end

  // A clock gate for each entry in place of a hold multiplexer on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [TSP_BITS-1:0] word;

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entries[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Credits and output register
  // --------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;

  assign pop = count != 0 && credits != 0;

  // tsp_credit feeds the counter directly, so a returned credit is usable in
  // the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits   <= '0;
      tsp_valid <= 1'b0;
    end else begin
      credits   <= credits + CREDIT_BITS'(tsp_credit) - CREDIT_BITS'(pop);
      tsp_valid <= pop;
    end
  end

  // Output word, clocked only when a spike or marker leaves
  logic out_clk;

  snn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      tsp_data <= '0;
    end else begin
      tsp_data <= entries[read_ptr];
    end
  end

  assign spike_inc = tsp_valid && !tsp_data[TSP_BITS-1];

endmodule
