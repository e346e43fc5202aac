// ============================================================================
// snn_tb_if.sv : cluster ports as seen by the testbench
// ============================================================================

interface snn_tb_if;

  import snn_pkg::*;

  logic                clk;
  logic                rst_n;
  logic                ev_valid;
  logic [EV_BITS-1:0]  ev_data;
  logic                ev_ready;
  logic                sp_valid;
  logic [SP_BITS-1:0]  sp_data;
  logic                sp_ready;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                ring_in_valid;
  logic [7:0]          ring_in_data;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;
  logic                scan_en;
  logic                test_mode;
  logic [13:0]         scan_in;
  logic [13:0]         scan_out;

  // Core clock period over its nominal value, set by the testbench
  real                 clock_scale;

endinterface
