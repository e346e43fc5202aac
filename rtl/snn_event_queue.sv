// ============================================================================
// snn_event_queue.sv : tile event queue with credit return
// ============================================================================

module snn_event_queue
  import snn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tev_valid,
  input  logic [TEV_BITS-1:0]  tev_data,
  output logic                 tev_credit,

  output logic                 head_valid,
  output logic [STEP_BITS-1:0] head_step,
  output logic [4:0]           head_len,
  output logic [8:0]           head_addr,
  input  logic                 pop
);

  localparam int CREDIT_DELAY = 4;

  // The head register takes one entry, so the store holds the rest
  localparam int STORE_DEPTH  = EV_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);
  localparam int OWED_BITS    = $clog2(EV_QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                in_valid;
  logic [TEV_BITS-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tev_valid;
    end
  end

  // Clocked only with an event on the link
  logic in_clk;

  snn_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (tev_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= tev_data;
  end

  // --------------------------------------------------------------------------
  // Head register and store
  // --------------------------------------------------------------------------
  logic [TEV_BITS-1:0] head_data;
  logic                take;
  logic                head_free;
  logic                store_empty;
  logic                bypass;
  logic                store_push;
  logic                store_pull;

  logic [STORE_DEPTH-1:0][TEV_BITS-1:0] store;
  logic [COUNT_BITS-1:0]                store_count;
  logic [POINTER_BITS-1:0]              write_ptr;
  logic [POINTER_BITS-1:0]              read_ptr;
  logic [POINTER_BITS-1:0]              write_ptr_next;
  logic [POINTER_BITS-1:0]              read_ptr_next;
  logic [TEV_BITS-1:0]                  store_head;

  // pop arrives late from the row fetch. It steers only the head register
  // and the pointers, and the store entries are written from registers.
  assign take        = pop & head_valid;
  assign head_free   = ~head_valid | take;
  assign store_empty = store_count == '0;
  assign bypass      = head_free & store_empty;
  assign store_push  = in_valid & ~bypass;
  assign store_pull  = head_free & ~store_empty;

  assign write_ptr_next = (write_ptr == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next  = (read_ptr == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // Credits keep EV_QUEUE_DEPTH events at most in the queue, so the entry
  // at write_ptr is always free and is written whether or not it is kept.
  // Each entry has a clock gate of its own in place of a hold multiplexer
  // on every bit.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [TEV_BITS-1:0] word;

    snn_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_ptr == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign store[i] = word;
  end

  // Read select over the entries only, because the pointers can encode
  // more values than the store has
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_ptr == POINTER_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
    end else begin
      if (store_push) begin
        write_ptr <= write_ptr_next;
      end
      if (store_pull) begin
        read_ptr <= read_ptr_next;
      end
      store_count <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pull);
    end
  end

  // Head event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~store_empty | in_valid;
    end
  end

  // The head's clock runs only while an event waits to become the head, from
  // registers alone, because pop is late. head_free still picks the edge.
  logic head_clk;

  snn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~store_empty | in_valid),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      head_data <= store_empty ? in_data : store_head;
    end
  end

  assign head_step = head_data[TEV_BITS-1 -: STEP_BITS];
  assign head_len  = head_data[13:9];
  assign head_addr = head_data[8:0];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic [2:0]           wait_count;
  logic                 grant_start;
  logic [OWED_BITS-1:0] credits_owed;
  logic [OWED_BITS-1:0] owed_total;
  logic                 send;

  // The first credits follow the reset after CREDIT_DELAY cycles
  assign grant_start = wait_count == 3'(CREDIT_DELAY - 1);
  assign owed_total  = credits_owed
                     + OWED_BITS'(take)
                     + (grant_start ? OWED_BITS'(EV_QUEUE_DEPTH) : '0);
  assign send        = owed_total != '0;

  // One credit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count   <= 3'd0;
      credits_owed <= '0;
      tev_credit   <= 1'b0;
    end else begin
      if (wait_count != 3'(CREDIT_DELAY)) begin
        wait_count <= wait_count + 3'd1;
      end
      credits_owed <= owed_total - OWED_BITS'(send);
      tev_credit   <= send;
    end
  end

endmodule
