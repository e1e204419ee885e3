// Record store, one read/write port
//
// The macro's clock runs only in the cycles in which it is enabled (see
// sram_1r1w_128x64 for the reason): with ce low it acts on no edge.
module sram_1rw_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  clock_gate u_gate (.clk(clk), .en(ce), .test_en(1'b0), .gclk(gclk));

  fakeram_256x64 u_macro (
    .clk    (gclk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
