// Counter or offset bank, one read port and one masked write port
//
// The macro draws its clock pins' energy on every edge, whether the port is
// used or not: in release 1.2 these pins took about nine tenths of each
// partition's power on the workload (the sign-off's power/instances.tsv, run
// t19/r19), while the banks read in 8 to 20% of the cycles and wrote in 14 to
// 18%, and the record stores were enabled in 16 to 18%. Each port's clock
// therefore runs only in the cycles in which that port reads or writes. The
// macro acts on an edge only while its enable is high, so a gated edge
// changes nothing that it would have done.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic rclk, wclk;

  clock_gate u_read_gate  (.clk(clk), .en(ren), .test_en(1'b0), .gclk(rclk));
  clock_gate u_write_gate (.clk(clk), .en(wen), .test_en(1'b0), .gclk(wclk));

  fakeregfile_128x64 u_macro (
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
