// ============================================================================
// snn_syn_mem.sv : synapse store, 512x64 single port, sky130
// ============================================================================

module snn_syn_mem (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] wide_wdata;
  logic [63:0] wide_rdata;

  assign wide_wdata = 64'(wdata);
  assign rdata = wide_rdata[63:0];

  // Port 0 writes, port 1 reads, two macros side by side
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~(en & we)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wide_wdata[31:0]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(en & ~we)),
    .addr1  (addr),
    .dout1  (wide_rdata[31:0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~(en & we)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wide_wdata[63:32]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(en & ~we)),
    .addr1  (addr),
    .dout1  (wide_rdata[63:32])
  );

endmodule
