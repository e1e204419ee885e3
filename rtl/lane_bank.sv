// Read-modify-write pipeline of one counter bank. An update reads its word,
// adds in the next cycle and writes in the cycle after that. The macro
// returns the old word when a word is read and written in one cycle, so the
// two words written last are forwarded into the add. Scan reads and the
// clearing writes of the scan and of the reset sweep use the same ports.
module lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        update,
  input  logic [6:0]  update_addr,
  input  logic [5:0]  update_inc,
  input  logic        read,
  input  logic [6:0]  read_addr,
  input  logic        clear,
  input  logic [6:0]  clear_addr,
  output logic        idle,

  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata
);

  logic       read_update;
  logic [5:0] read_inc;
  logic       add_valid;
  logic [6:0] add_addr;
  logic [5:0] add_inc;
  logic       last_valid;
  logic [6:0] last_addr;
  logic [63:0] last_data;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= 1'b0;
      read_update <= 1'b0;
      add_valid <= 1'b0;
      wen <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      ren <= update || read;
      read_update <= update;
      add_valid <= read_update;
      wen <= add_valid || clear;
      last_valid <= wen;
    end
  end

  // Read
  always_ff @(posedge clk) begin
    if (update || read) begin
      raddr <= update ? update_addr : read_addr;
    end
    if (update) begin
      read_inc <= update_inc;
    end
    if (read_update) begin
      add_addr <= raddr;
      add_inc <= read_inc;
    end
  end

  // Add, from the newest copy of the word
  logic [63:0] word;
  logic [63:0] sum;

  always_comb begin
    if (wen && waddr == add_addr) begin
      word = wdata;
    end else if (last_valid && last_addr == add_addr) begin
      word = last_data;
    end else begin
      word = rdata;
    end
  end

  assign sum[15:0] = word[15:0] + {15'd0, add_inc[0]};
  assign sum[31:16] = word[31:16] + (add_inc[1] ? (add_inc[2] ? 16'hffff : 16'h0001) : 16'h0000);
  assign sum[47:32] = word[47:32] + {15'd0, add_inc[3]};
  assign sum[63:48] = word[63:48] + (add_inc[4] ? (add_inc[5] ? 16'hffff : 16'h0001) : 16'h0000);

  // Write
  logic write_clk;
  logic last_clk;

  clock_gate u_write_gate (.clk(clk), .en(add_valid || clear), .test_en(scan_en), .gclk(write_clk));
  clock_gate u_last_gate (.clk(clk), .en(wen), .test_en(scan_en), .gclk(last_clk));

  always_ff @(posedge write_clk) begin
    waddr <= add_valid ? add_addr : clear_addr;
    wdata <= add_valid ? sum : 64'd0;
  end

  always_ff @(posedge last_clk) begin
    last_addr <= waddr;
    last_data <= wdata;
  end

  assign idle = !read_update && !add_valid && !wen;

`ifndef SYNTHESIS
  // Checks judge only the cycles after this lane's own reset, since before it the state is unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  no_clash : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(add_valid && clear));
`endif

endmodule
