// ============================================================================
// snn_ring_node.sv : register ring node and its clock crossing
// ============================================================================

module snn_ring_node
  import snn_pkg::*;
#(
  // 1 in the node that takes the cluster's ring input, 0 in a node fed by
  // another node whose ring side leaves reset with its own
  parameter bit INPUT_DELAY = 1'b0
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,

  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,

  output logic                      cmd_valid,
  output logic                      cmd_write,
  output logic [RING_ADDR_BITS-1:0] cmd_addr,
  output logic [RING_DATA_BITS-1:0] cmd_wdata,
  input  logic                      cmd_done,
  input  logic                      cmd_error,
  input  logic [RING_DATA_BITS-1:0] cmd_rdata
);

  localparam int LAST_BYTE  = RING_PACKET_BYTES - 1;
  localparam int FIRST_DATA = 4;
  localparam int DATA_BYTES = RING_DATA_BITS / 8;
  localparam int INDEX_BITS = $clog2(DATA_BYTES);
  localparam int HOP_BITS   = 5;

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic core_up;

  snn_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  snn_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // The core reset clears this pair at once, so the ring side sees a core
  // reset of any length and holds it for two ring_clk edges after release.
  snn_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  // --------------------------------------------------------------------------
  // Ring input delay
  // --------------------------------------------------------------------------
  // ring_rst_n here is the synchronized ring reset, which releases on the
  // second ring_clk edge after the pin rises. In the node that takes the
  // cluster's ring input, a byte sampled at an edge passes two stages without
  // reset, and counts when it leaves them only if the synchronizer sampled
  // the pin high at that same edge and the pin stayed high. A byte from the
  // first ring_clk edge after the pin rises therefore reaches the node as its
  // first byte out of reset, and a byte sent while the pin is low never
  // counts. A node fed by another node needs no delay: its feeder's ring
  // side leaves reset no later than its own and sends nothing before.
  logic       in_valid;
  logic [7:0] in_data;

  if (INPUT_DELAY) begin : g_input_delay
    logic       delay_valid_1;
    logic       delay_valid_2;
    logic [7:0] delay_data_1;
    logic [7:0] delay_data_2;

    always_ff @(posedge ring_clk) begin
      delay_valid_1 <= ring_in_valid;
      delay_data_1  <= ring_in_data;
      delay_valid_2 <= delay_valid_1;
      delay_data_2  <= delay_data_1;
    end

    assign in_valid = delay_valid_2 & ring_rst_n;
    assign in_data  = delay_data_2;
  end else begin : g_input_direct
    assign in_valid = ring_in_valid;
    assign in_data  = ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  logic [3:0]                byte_index;
  logic                      header;
  logic                      last_byte;
  logic                      in_request;
  logic [1:0]                in_command;
  logic [HOP_BITS-1:0]       in_hop;
  logic                      execute;
  logic                      access_command;

  logic                      pending;
  logic                      capture_packet;
  logic                      fetch_packet;
  logic                      fetch_data_on;
  logic                      last_read;
  logic [2:0]                outcome;
  logic                      access_busy;
  logic [2:0]                fetch_status;
  logic [2:0]                header_status;
  logic                      accept;
  logic                      lost;
  logic                      answered;

  logic                      hold_write;
  logic [RING_ADDR_BITS-1:0] hold_addr;
  logic [RING_DATA_BITS-1:0] hold_wdata;
  logic [RING_DATA_BITS-1:0] result_data;
  logic [INDEX_BITS-1:0]     data_index;
  logic [7:0]                result_byte;
  logic [7:0]                out_byte;

  logic                      core_error;
  logic [RING_DATA_BITS-1:0] core_rdata;

  assign header         = byte_index == 4'd0;
  assign last_byte      = byte_index == 4'(LAST_BYTE);
  assign in_request     = ~in_data[7];
  assign in_command     = in_data[6:5];
  assign in_hop         = in_data[HOP_BITS-1:0];
  assign execute        = in_valid & header & in_request & (in_hop == '0);
  assign access_command = (in_command == RING_CMD_WRITE) | (in_command == RING_CMD_READ);

  // Status chosen as the header passes
  assign access_busy  = pending | acknowledge_ring;
  assign fetch_status = core_up ? outcome : RING_ST_RESET;

  always_comb begin
    case (in_command)
      RING_CMD_NOP: begin
        header_status = RING_ST_OK;
      end
      RING_CMD_WRITE, RING_CMD_READ: begin
        if (!core_up) begin
          header_status = RING_ST_RESET;
        end else if (access_busy) begin
          header_status = RING_ST_BUSY;
        end else begin
          header_status = RING_ST_OK;
        end
      end
      RING_CMD_FETCH: begin
        header_status = fetch_status;
      end
    endcase
  end

  assign accept   = execute & access_command & core_up & ~access_busy;
  assign lost     = pending & ~core_up;
  assign answered = pending & request & acknowledge_ring & core_up;

  // Outgoing byte, data sent from the most significant byte down
  logic [DATA_BYTES-1:0][7:0] result_bytes;

  assign data_index   = INDEX_BITS'(4'(LAST_BYTE) - byte_index);
  assign result_bytes = result_data;
  assign result_byte  = result_bytes[data_index];

  always_comb begin
    out_byte = in_data;
    if (header && in_request) begin
      if (in_hop != '0) begin
        out_byte = {1'b0, in_command, in_hop - HOP_BITS'(1)};
      end else begin
        out_byte = {1'b1, header_status, 4'h0};
      end
    end else if (fetch_packet && byte_index >= 4'(FIRST_DATA)) begin
      out_byte = fetch_data_on ? result_byte : 8'h00;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
      byte_index     <= 4'd0;
    end else begin
      ring_out_valid <= in_valid;
      if (in_valid) begin
        ring_out_data <= out_byte;
        byte_index    <= last_byte ? 4'd0 : byte_index + 4'd1;
      end
    end
  end

  // Packet handling
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      capture_packet <= 1'b0;
      fetch_packet   <= 1'b0;
      fetch_data_on  <= 1'b0;
    end else if (in_valid) begin
      if (header) begin
        capture_packet <= accept;
        fetch_packet   <= execute & (in_command == RING_CMD_FETCH);
        fetch_data_on  <= last_read & (fetch_status == RING_ST_OK);
      end else if (last_byte) begin
        capture_packet <= 1'b0;
        fetch_packet   <= 1'b0;
      end
    end
  end

  // The holding registers have no reset, so a ring reset cannot change an
  // address or word that the core is still copying. Address and data shift
  // behind clock gates of their own.
  logic address_byte;
  logic data_byte;
  logic address_clk;
  logic data_clk;

  assign address_byte = in_valid & capture_packet & (byte_index < 4'(FIRST_DATA));
  assign data_byte    = in_valid & capture_packet & (byte_index >= 4'(FIRST_DATA));

  snn_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (address_byte),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  snn_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_byte),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      hold_write <= in_command == RING_CMD_WRITE;
    end
  end

  always_ff @(posedge address_clk) begin
    hold_addr <= {hold_addr[RING_ADDR_BITS-9:0], in_data};
  end

  always_ff @(posedge data_clk) begin
    hold_wdata <= {hold_wdata[RING_DATA_BITS-9:0], in_data};
  end

  // Access state and outcome
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending   <= 1'b0;
      request   <= 1'b0;
      last_read <= 1'b0;
      outcome   <= RING_ST_EMPTY;
    end else begin
      if (accept) begin
        pending   <= 1'b1;
        last_read <= in_command == RING_CMD_READ;
        outcome   <= RING_ST_BUSY;
      end
      if (in_valid && last_byte && capture_packet && pending) begin
        request <= 1'b1;
      end
      if (answered) begin
        pending <= 1'b0;
        request <= 1'b0;
        outcome <= core_error ? RING_ST_ADDRESS : RING_ST_OK;
      end
      if (lost) begin
        pending <= 1'b0;
        request <= 1'b0;
        outcome <= RING_ST_LOST;
      end
    end
  end

  // Core result, held stable by the acknowledge while sampled here
  logic answer_clk;

  snn_clock_gate u_answer_gate (
    .clk         (ring_clk),
    .enable      (answered),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    result_data <= core_rdata;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic take;
  logic finish;
  logic drop;
  logic command_clk;
  logic result_clk;

  assign take   = request_core & ~cmd_valid & ~acknowledge;
  assign finish = cmd_valid & cmd_done;
  assign drop   = cmd_valid & ~cmd_done & ~request_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        cmd_valid <= 1'b1;
      end
      if (finish || drop) begin
        cmd_valid <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Command copy
  snn_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  // Read-and-clear (release 2.1): a READ of region 5 is copied to the core
  // as a WRITE of region 4 at the same word address. The core then clears
  // the counter and loads its snapshot as for a counter write, and the ring
  // side, which holds the request as a READ, returns the snapshot. A WRITE
  // of region 5 is copied unchanged and answers ADDRESS.
  localparam logic [3:0] REGION_READ_CLEAR = 4'h5;

  logic read_clear;

  assign read_clear = !hold_write && (hold_addr[23:20] == REGION_READ_CLEAR);

  always_ff @(posedge command_clk) begin
    cmd_write <= hold_write | read_clear;
    cmd_addr  <= {hold_addr[23:21], hold_addr[20] & !read_clear, hold_addr[19:0]};
    cmd_wdata <= hold_wdata;
  end

  // Access result. No reset here, so a core reset cannot clear data that the
  // ring side is about to sample.
  snn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_error <= cmd_error;
    core_rdata <= cmd_rdata;
  end

endmodule
