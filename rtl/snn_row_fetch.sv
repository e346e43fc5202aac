// ============================================================================
// snn_row_fetch.sv : synapse row reads and word hand-off
// ============================================================================

module snn_row_fetch
  import snn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [STEP_BITS-1:0] head_step,
  input  logic [4:0]           head_len,
  input  logic [8:0]           head_addr,
  output logic                 pop,

  input  logic                 stream_ok,
  input  logic [STEP_BITS-1:0] stream_step,

  output logic                 syn_en,
  output logic [8:0]           syn_addr,
  input  logic [SYN_BITS-1:0]  syn_rdata_q,

  output logic                 word_valid,
  output logic [SYN_BITS-1:0]  word_data,
  output logic [2:0]           word_step,
  input  logic                 word_ready,

  output logic [1:0]           inflight
);

  // A read is issued only while fewer than three words are outstanding.
  // Three skid entries then hold every word of the three read stages
  // (syn_en, macro, syn_rdata_q) when the decode stops taking them.
  localparam int SKID_DEPTH = 3;

  // --------------------------------------------------------------------------
  // Read credit
  // --------------------------------------------------------------------------
  logic       take_word;
  logic [1:0] outstanding;
  logic       room;
  logic       read_now;

  assign take_word = word_valid & word_ready;
  assign room      = (outstanding != 2'(SKID_DEPTH)) | take_word;

  // Words read and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else if (read_now & ~take_word) begin
      outstanding <= outstanding + 2'd1;
    end else if (~read_now & take_word) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row walk
  // --------------------------------------------------------------------------
  logic [4:0] words_left;
  logic [8:0] row_addr;
  logic [2:0] row_step;
  logic       row_active;
  logic       head_match;
  logic [4:0] source_len;
  logic [8:0] source_addr;
  logic [2:0] source_step;
  logic [4:0] source_len_after;
  logic [8:0] source_addr_after;
  logic [2:0] read_step;

  // The next event is taken in the cycle after the last read of the
  // current one, so its first read follows without a gap
  assign row_active = words_left != 5'd0;
  assign head_match = head_valid & stream_ok & (head_step == stream_step);
  assign pop        = ~row_active & head_match;

  // Current row or the head event
  assign source_len  = row_active ? words_left : head_len;
  assign source_addr = row_active ? row_addr : head_addr;
  assign source_step = row_active ? row_step : head_step[2:0];

  // read_now arrives late from the decode, so it only picks between
  // values computed without it
  assign source_len_after  = source_len - 5'd1;
  assign source_addr_after = source_addr + 9'd1;

  // An empty row is popped without a read
  assign read_now = room & (row_active | (pop & (head_len != 5'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 5'd0;
      syn_en     <= 1'b0;
    end else begin
      if (row_active | pop) begin
        words_left <= read_now ? source_len_after : source_len;
      end
      syn_en <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (row_active | pop) begin
      row_addr <= read_now ? source_addr_after : source_addr;
      row_step <= source_step;
    end
    if (read_now) begin
      syn_addr  <= source_addr;
      read_step <= source_step;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic       access_valid;
  logic [2:0] access_step;
  logic       data_valid;
  logic [2:0] data_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      access_valid <= syn_en;
      data_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_step <= read_step;
    data_step   <= access_step;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic [SKID_DEPTH-1:0]               skid_valid;
  logic [SKID_DEPTH-1:0][SYN_BITS-1:0] skid_data;
  logic [SKID_DEPTH-1:0][2:0]          skid_step;
  logic                                skid_shift;
  logic                                skid_store;
  logic [SKID_DEPTH-1:0]               kept_valid;
  logic [SKID_DEPTH-1:0]               store_here;

  // A word not taken in its syn_rdata_q cycle is stored at once, because
  // the next read, by this unit or by the ring, overwrites syn_rdata_q
  assign skid_shift = take_word & skid_valid[0];
  assign skid_store = data_valid & ~(take_word & ~skid_valid[0]);

  // First free entry after the shift
  always_comb begin
    for (int i = 0; i < SKID_DEPTH - 1; i++) begin
      kept_valid[i] = skid_shift ? skid_valid[i+1] : skid_valid[i];
    end
    kept_valid[SKID_DEPTH-1] = skid_valid[SKID_DEPTH-1] & ~skid_shift;

    store_here[0] = skid_store & ~kept_valid[0];
    for (int i = 1; i < SKID_DEPTH; i++) begin
      store_here[i] = skid_store & ~kept_valid[i] & kept_valid[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= kept_valid | store_here;
    end
  end

  // An entry's clock runs only while a word arrives or the entry above it
  // holds one, from registers alone. Its load selects stay, since a word
  // may pass straight to the decode.
  logic [SKID_DEPTH-1:0] entry_enable;
  logic [SKID_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    if (i < SKID_DEPTH - 1) begin : g_shifted
      assign entry_enable[i] = data_valid | skid_valid[i+1];
    end else begin : g_last
      assign entry_enable[i] = data_valid;
    end

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [SYN_BITS-1:0] data;
    logic [2:0]          step;

    always_ff @(posedge entry_clk[i]) begin
      if (store_here[i]) begin
        data <= syn_rdata_q;
        step <= data_step;
      end else if (skid_shift && i < SKID_DEPTH - 1) begin
        data <= skid_data[(i+1) % SKID_DEPTH];
        step <= skid_step[(i+1) % SKID_DEPTH];
      end
    end

    assign skid_data[i] = data;
    assign skid_step[i] = step;
  end

  // --------------------------------------------------------------------------
  // Word hand-off
  // --------------------------------------------------------------------------
  // Oldest word first
  assign word_valid = skid_valid[0] | data_valid;
  assign word_data  = skid_valid[0] ? skid_data[0] : syn_rdata_q;
  assign word_step  = skid_valid[0] ? skid_step[0] : data_step;

  // --------------------------------------------------------------------------
  // Step tags held here
  // --------------------------------------------------------------------------
  logic [1:0] skid_tags;

  always_comb begin
    skid_tags = 2'b00;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_tags[0] = skid_tags[0] | (skid_valid[i] & ~skid_step[i][0]);
      skid_tags[1] = skid_tags[1] | (skid_valid[i] & skid_step[i][0]);
    end
  end

  // A popped event counts before its first read
  assign inflight[0] = (row_active & ~row_step[0])
                     | (syn_en & ~read_step[0])
                     | (access_valid & ~access_step[0])
                     | (data_valid & ~data_step[0])
                     | skid_tags[0];
  assign inflight[1] = (row_active & row_step[0])
                     | (syn_en & read_step[0])
                     | (access_valid & access_step[0])
                     | (data_valid & data_step[0])
                     | skid_tags[1];

endmodule
