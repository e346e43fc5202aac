// ============================================================================
// snn_pkg.sv : cluster-wide sizes and word formats
// ============================================================================

package snn_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------
  localparam int N_NEURONS     = 96;
  localparam int N_TILES       = 4;
  localparam int NEURON_BITS   = 7;
  localparam int STEP_BITS     = 16;
  localparam int SLOTS         = 8;

  // ------------------------------------------------------------------------
  // Link words
  // ------------------------------------------------------------------------
  localparam int EV_BITS       = 72;   // {step, row3, row2, row1, row0}
  localparam int ROW_BITS      = 14;   // {len[4:0], addr[8:0]}
  localparam int TEV_BITS      = 30;   // {step, len, addr}
  localparam int TSP_BITS      = 24;   // {marker, step[15:0], neuron[6:0]}
  localparam int SP_BITS       = 24;   // {step[14:0], tile[1:0], neuron[6:0]}

  localparam int EV_QUEUE_DEPTH = 13;
  localparam int SP_FIFO_DEPTH  = 16;

  // Steps in flight stay inside this distance of the lowest watermark
  localparam int STEP_WINDOW   = 1 << 14;
  // Neurons are propagated without threshold at this distance
  localparam int REFRESH_STEPS = 1 << 14;

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------
  localparam int SYN_WORDS = 512;
  localparam int SYN_BITS  = 64;
  localparam int RB_WORDS  = 512;
  localparam int RB_BITS   = 32;
  localparam int NS_WORDS  = 256;
  localparam int NS_BITS   = 32;
  localparam int PT_WORDS  = 256;
  localparam int PT_BITS   = 48;

  // ------------------------------------------------------------------------
  // Neuron arithmetic
  // ------------------------------------------------------------------------
  localparam int WEIGHT_BITS = 22;
  localparam int STATE_BITS  = 24;   // V and I
  localparam int ACC_BITS    = 32;   // ring-buffer sums
  localparam int PROP_BITS   = 16;   // unsigned fractions of 2^16

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------
  localparam int RING_PACKET_BYTES = 12;   // header, 3 address, 8 data
  localparam int RING_ADDR_BITS    = 24;
  localparam int RING_DATA_BITS    = 64;

  // Request commands, header bits [6:5] with bit 7 low
  localparam logic [1:0] RING_CMD_NOP   = 2'd0;
  localparam logic [1:0] RING_CMD_WRITE = 2'd1;
  localparam logic [1:0] RING_CMD_READ  = 2'd2;
  localparam logic [1:0] RING_CMD_FETCH = 2'd3;

  // Response status, header bits [6:4] with bit 7 high
  localparam logic [2:0] RING_ST_OK      = 3'd0;
  localparam logic [2:0] RING_ST_BUSY    = 3'd1;
  localparam logic [2:0] RING_ST_RESET   = 3'd2;
  localparam logic [2:0] RING_ST_ADDRESS = 3'd3;
  localparam logic [2:0] RING_ST_EMPTY   = 3'd4;
  localparam logic [2:0] RING_ST_LOST    = 3'd5;

  // Address regions, ring address bits [23:20]
  localparam logic [3:0] REGION_SYN      = 4'h0;
  localparam logic [3:0] REGION_PT       = 4'h1;
  localparam logic [3:0] REGION_NS       = 4'h2;
  localparam logic [3:0] REGION_REGS     = 4'h3;
  localparam logic [3:0] REGION_COUNTERS = 4'h4;

  // Tile registers
  localparam logic [3:0] REG_THRESHOLD = 4'h0;
  localparam logic [3:0] REG_V_RESET   = 4'h1;

  // Tile counters
  localparam logic [3:0] CNT_EVENTS     = 4'h0;
  localparam logic [3:0] CNT_SYN_EVENTS = 4'h1;
  localparam logic [3:0] CNT_DROPPED    = 4'h2;
  localparam logic [3:0] CNT_RB_SAT     = 4'h3;
  localparam logic [3:0] CNT_NS_SAT     = 4'h4;
  localparam logic [3:0] CNT_SPIKES     = 4'h5;

  // Cluster counters
  localparam logic [3:0] CNT_TOP_EVENTS  = 4'h0;
  localparam logic [3:0] CNT_TOP_SPIKES  = 4'h1;
  localparam logic [3:0] CNT_TOP_HOLDS   = 4'h2;

endpackage
