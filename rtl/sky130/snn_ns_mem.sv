// ============================================================================
// snn_ns_mem.sv : neuron state, 256x32 two port, sky130
// ============================================================================

module snn_ns_mem (
  input  logic        clk,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  // Port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~(we)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(re)),
    .addr1  (raddr),
    .dout1  (rdata)
  );

endmodule
