`timescale 1ns/1ps
// Control outputs known from the edge at which reset acts, from an unknown start

module aare_bin_xcheck_tb;
  import aare_ref_pkg::*;

  // Edges of rst_n as the specification counts them
  localparam int RESET_DEPTH = 4;
  localparam int RESET_LENGTH = 8;
  localparam int RESET_FALL_EDGE = 5;
  localparam int RESET_RISE_EDGE = RESET_FALL_EDGE + RESET_LENGTH;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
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

  // Control outputs after each rising edge, from the edge at which reset acts
  longint     edge_count = 0;
  longint     checked = 0;
  int         unknown = 0;
  int         unknown_data = 0;
  int         errors = 0;
  int         headers = 0;
  int         pass_ends = 0;
  int         beats = 0;
  logic [6:0] control;

  assign control = {seg_ready, reg_ack, hdr_valid, lw_valid};

  always @(posedge clk)
    edge_count++;

  always @(negedge clk) begin
    if (edge_count >= RESET_FALL_EDGE + RESET_DEPTH) begin
      checked++;
      if ($isunknown(control)) begin
        if (unknown < 10)
          $display("ERROR: after edge %0d: seg_ready %b reg_ack %b hdr_valid %b lw_valid %b",
                   edge_count, seg_ready, reg_ack, hdr_valid, lw_valid);
        unknown++;
      end
      if (hdr_valid === 1'b1) begin
        headers++;
        if ($isunknown(hdr_data))
          unknown_data++;
        if (hdr_data[63:62] == 2'd2)
          pass_ends++;
      end
      for (int channel = 0; channel < 4; channel++)
        if (lw_valid[channel] === 1'b1) begin
          beats++;
          if ($isunknown({lw_slot[channel], lw_record[channel]}))
            unknown_data++;
        end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown_data++;
    end
  end

  // Stimulus on the falling edge

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_access(bit write, int address, int data);
    int waited = 0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= 5'(address);
    reg_wdata <= data;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("ERROR: no acknowledge for address %0d", address);
      errors++;
    end
  endtask

  // The next rising edge takes the segment when seg_ready is high now.
  task automatic send(segment_t s);
    int waited = 0;
    seg_valid <= 1'b1;
    seg_data <= segment_bits(s);
    seg_path_end <= s.path_end;
    while (seg_ready !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (seg_ready !== 1'b1) begin
      $display("ERROR: seg_ready stayed low");
      errors++;
    end
    @(negedge clk);
    seg_valid <= 1'b0;
  endtask

  initial begin
    segment_t diagonal;
    segment_t steep;
    int waited;

    // Unknown reset pin, then the minimum reset
    wait (edge_count == RESET_FALL_EDGE - 1);
    @(negedge clk);
    rst_n <= 1'b0;
    wait (edge_count == RESET_RISE_EDGE - 1);
    @(negedge clk);
    rst_n <= 1'b1;

    // Register requests from the first edge at which one can start
    wait (edge_count == RESET_RISE_EDGE + RESET_DEPTH - 1);
    @(negedge clk);
    reg_access(1'b0, 5, 0);
    reg_access(1'b1, 2, 'h0f0f);

    // Two segments and the end of their pass
    waited = 0;
    while (seg_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    diagonal.x0 = 40;
    diagonal.y0 = 30;
    diagonal.x1 = 3000;
    diagonal.y1 = 2500;
    diagonal.path_end = 1'b0;
    steep.x0 = 1000;
    steep.y0 = 3900;
    steep.x1 = 1100;
    steep.y1 = 100;
    steep.path_end = 1'b1;
    send(diagonal);
    send(steep);
    reg_access(1'b1, 4, 1);
    waited = 0;
    while (pass_ends == 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    cycles(50);

    $display("%0d cycles checked, %0d headers, %0d list-write beats", checked, headers, beats);
    $display("%0d cycles with an unknown control output, %0d transfers with unknown data", unknown, unknown_data);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown);
    if (unknown_data > 0) begin
      $display("ERROR: a transfer carried unknown data");
      errors++;
    end
    if (pass_ends == 0) begin
      $display("ERROR: the pass did not end, so the run stopped short");
      errors++;
    end
    if (unknown == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("unknown output after reset");
    end
    $finish;
  end

endmodule
