`timescale 1ns/1ps
// Latency bounds, measured at the record store pins of lane 3

// Record store enables of lane 3. A netlist keeps the macros under the
// flattened wrapper names, so NETLIST switches to the macro pins.
`ifdef NETLIST
`ifndef LANE3_STORE0_CE
`define LANE3_STORE0_CE dut.u_lane3.\g_walker[0].u_store.u_macro .ce_in
`define LANE3_STORE0_WE dut.u_lane3.\g_walker[0].u_store.u_macro .we_in
`define LANE3_STORE1_CE dut.u_lane3.\g_walker[1].u_store.u_macro .ce_in
`define LANE3_STORE1_WE dut.u_lane3.\g_walker[1].u_store.u_macro .we_in
`endif
`else
`ifndef LANE3_STORE0_CE
`define LANE3_STORE0_CE dut.u_lane3.g_walker[0].u_store.ce
`define LANE3_STORE0_WE dut.u_lane3.g_walker[0].u_store.we
`define LANE3_STORE1_CE dut.u_lane3.g_walker[1].u_store.ce
`define LANE3_STORE1_WE dut.u_lane3.g_walker[1].u_store.we
`endif
`endif

module aare_bin_latency_tb;
  import aare_ref_pkg::*;

  localparam int FIRST_RECORD_BOUND = 13;
  localparam int LIST_WRITE_BOUND   = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = '0;
  logic        seg_path_end = 1'b0;
  logic        hdr_valid;
  logic [63:0] hdr_data;
  logic [3:0]  lw_valid;
  logic [15:0] lw_slot [4];
  logic [63:0] lw_record [4];
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;

  aare_bin dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (seg_data),
    .seg_path_end(seg_path_end),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (1'b1),
    .hdr_data    (hdr_data),
    .lw0_valid   (lw_valid[0]),
    .lw0_ready   (1'b1),
    .lw0_slot    (lw_slot[0]),
    .lw0_record  (lw_record[0]),
    .lw1_valid   (lw_valid[1]),
    .lw1_ready   (1'b1),
    .lw1_slot    (lw_slot[1]),
    .lw1_record  (lw_record[1]),
    .lw2_valid   (lw_valid[2]),
    .lw2_ready   (1'b1),
    .lw2_slot    (lw_slot[2]),
    .lw2_record  (lw_record[2]),
    .lw3_valid   (lw_valid[3]),
    .lw3_ready   (1'b1),
    .lw3_slot    (lw_slot[3]),
    .lw3_record  (lw_record[3]),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  // Clock
  real period_ns = 0.943;

  initial begin
    realtime high_time;
    realtime low_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Events at the rising edges, as the registers see them
  logic   store_write;
  logic   store_read;
  longint cycle = 0;
  longint accept_edge = -1;
  longint write_edge = -1;
  longint read_edge = -1;
  longint beat_edge = -1;
  int     pass_ends = 0;
  int     errors = 0;

  assign store_write = (`LANE3_STORE0_CE & `LANE3_STORE0_WE) | (`LANE3_STORE1_CE & `LANE3_STORE1_WE);
  assign store_read = (`LANE3_STORE0_CE & !`LANE3_STORE0_WE) | (`LANE3_STORE1_CE & !`LANE3_STORE1_WE);

  always @(posedge clk) begin
    cycle++;
    if (seg_valid && seg_ready === 1'b1) begin
      accept_edge = cycle;
      write_edge = -1;
    end
    if (store_write === 1'b1 && write_edge < 0 && accept_edge >= 0)
      write_edge = cycle;
    if (store_read === 1'b1 && read_edge < 0)
      read_edge = cycle;
    if (lw_valid[3] === 1'b1 && beat_edge < 0 && read_edge >= 0)
      beat_edge = cycle;
    if (hdr_valid === 1'b1 && hdr_data[63:62] == 2'd2)
      pass_ends++;
    if (cycle > 20000) begin
      $display("BENCH FAIL: latency bench still running after %0d cycles", cycle);
      $error("latency bench timed out");
      $finish;
    end
  end

  // Stimulus on the falling edge

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(int address, int data);
    int waited = 0;
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 5'(address);
    reg_wdata <= data;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    @(negedge clk);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (waited >= 20) begin
      $display("ERROR: no acknowledge for address %0d", address);
      errors++;
    end
  endtask

  // Cycle of the first store write after acceptance, counted as in the
  // first latency table: cycle 0 follows the accepting edge, and an enable
  // seen at edge e was at the pins in cycle e - 1 - accept.
  task automatic first_record(segment_t s, string what, output int latency);
    int waited = 0;
    accept_edge = -1;
    write_edge = -1;
    seg_valid <= 1'b1;
    seg_data <= segment_bits(s);
    seg_path_end <= s.path_end;
    do begin
      @(negedge clk);
      waited++;
    end while (accept_edge < 0 && waited < 400);
    seg_valid <= 1'b0;
    waited = 0;
    while (write_edge < 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (write_edge < 0) begin
      $display("ERROR: %s: no record was written in lane 3", what);
      errors++;
      latency = 999;
    end else begin
      latency = int'(write_edge - accept_edge - 1);
      $display("%s: store write enable in cycle %0d after acceptance", what, latency);
    end
    cycles(120);
  endtask

  task automatic end_pass();
    int earlier = pass_ends;
    int waited = 0;
    reg_write(4, 1);
    while (pass_ends == earlier && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (pass_ends == earlier) begin
      $display("ERROR: the pass did not end");
      errors++;
    end
    cycles(20);
  endtask

  initial begin
    segment_t row_three;
    segment_t row_seven;
    segment_t from_left;
    pass_config_t cfg;
    update_t updates[$];
    int fresh_pass;
    int open_pass;
    int entering;
    int list_write;
    int first_row = -1;
    int crossed_rows = 0;
    int row;

    cfg = config_from_registers(0, 0, 'h3f3f, 0);
    row_three.x0 = 100;
    row_three.y0 = 3 * 256 + 10;
    row_three.x1 = 200;
    row_three.y1 = 3 * 256 + 200;
    row_three.path_end = 0;
    row_seven = row_three;
    row_seven.y0 += 4 * 256;
    row_seven.y1 += 4 * 256;

    // Enters from the left and crosses rows 3, 7, ... 55 left of the window
    from_left.x0 = -3720;
    from_left.y0 = 0;
    from_left.x1 = 280;
    from_left.y1 = 16383;
    from_left.path_end = 0;
    bin_segment(from_left, cfg, updates);
    foreach (updates[n]) begin
      row = (updates[n].tile >= 0) ? updates[n].tile / 64 : updates[n].cross_tile / 64;
      if (row % 4 == 3 && updates[n].tile >= 0 && first_row < 0)
        first_row = row;
      if (row % 4 == 3 && updates[n].tile < 0 && first_row < 0)
        crossed_rows++;
    end
    $display("segment from the left crosses %0d lane-3 rows left of the window before its first tile in row %0d",
             crossed_rows, first_row);

    // Reset, with every ready high from here on
    cycles(10);
    rst_n <= 1'b1;
    while (seg_ready !== 1'b1 && cycle < 1000)
      @(negedge clk);
    cycles(20);

    // First segment of a pass, then one into the open pass
    first_record(row_three, "first segment of a pass, first tile in lane 3", fresh_pass);
    first_record(row_seven, "segment into an open pass, first tile in lane 3", open_pass);

    // Scatter of those two records
    read_edge = -1;
    beat_edge = -1;
    end_pass();
    if (read_edge < 0 || beat_edge < 0) begin
      $display("ERROR: no store read or no list-write beat on channel 3");
      errors++;
      list_write = 999;
    end else begin
      list_write = int'(beat_edge - read_edge);
      $display("record read in lane 3: list-write beat on channel 3 in cycle %0d after the read enable", list_write);
    end

    // The segment entering from the left, as the first of a pass
    first_record(from_left, "segment entering from the left", entering);
    end_pass();

    if (fresh_pass < open_pass)
      fresh_pass = open_pass;
    if (fresh_pass < entering)
      fresh_pass = entering;
    $display("FIGURE latency_first_record_cycles %0d", fresh_pass);
    $display("FIGURE latency_list_write_cycles %0d", list_write);
    if (fresh_pass > FIRST_RECORD_BOUND) begin
      $display("ERROR: first record in cycle %0d, the bound is %0d", fresh_pass, FIRST_RECORD_BOUND);
      errors++;
    end
    if (list_write > LIST_WRITE_BOUND) begin
      $display("ERROR: list-write beat in cycle %0d, the bound is %0d", list_write, LIST_WRITE_BOUND);
      errors++;
    end
    if (crossed_rows != 14 || first_row != 59) begin
      $display("ERROR: the segment from the left does not cross 14 lane-3 rows before its first tile");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("latency bench failed");
    end
    $finish;
  end

endmodule
