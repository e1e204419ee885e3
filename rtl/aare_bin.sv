// Aare-BIN top level
//
// The top holds four binning lanes stacked above the compactor and the logic of its own channels: the
// reset tree, the segment input queue, the pass controller with its broadcast register, the register port
// and the output registers of the header and list-write streams. The lane buses are chained here, lane 0
// nearest the compactor, and lane 3's north inputs are tied off.
module aare_bin
  import aare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Segment input
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_path_end,

  // Headers
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [63:0] hdr_data,

  // List-write channels
  output logic        lw0_valid,
  input  logic        lw0_ready,
  output logic [15:0] lw0_slot,
  output logic [63:0] lw0_record,
  output logic        lw1_valid,
  input  logic        lw1_ready,
  output logic [15:0] lw1_slot,
  output logic [63:0] lw1_record,
  output logic        lw2_valid,
  input  logic        lw2_ready,
  output logic [15:0] lw2_slot,
  output logic [63:0] lw2_record,
  output logic        lw3_valid,
  input  logic        lw3_ready,
  output logic [15:0] lw3_slot,
  output logic [63:0] lw3_record,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Reset tree
  logic pin_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane2_rst_n;
  logic lane3_rst_n;
  logic compactor_rst_n;
  logic top_tap_rst_n;
  logic top_rst_n;

  top_reset_pin u_reset_pin (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(pin_rst_n)
  );

  top_reset_tap u_reset_tap_lane0 (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(lane0_rst_n)
  );

  top_reset_tap u_reset_tap_lane1 (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(lane1_rst_n)
  );

  top_reset_tap u_reset_tap_lane2 (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(lane2_rst_n)
  );

  top_reset_tap u_reset_tap_lane3 (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(lane3_rst_n)
  );

  top_reset_tap u_reset_tap_compactor (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(compactor_rst_n)
  );

  top_reset_tap u_reset_tap_top (
    .clk      (clk),
    .rst_n_in (pin_rst_n),
    .rst_n_out(top_tap_rst_n)
  );

  // The top's own logic takes one more register, as each partition does with its tap
  top_reset_tap u_reset_top (
    .clk      (clk),
    .rst_n_in (top_tap_rst_n),
    .rst_n_out(top_rst_n)
  );

  // Input queue
  logic        lanes_ready;
  logic        segment_accepted;
  logic [2:0]  held;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_path_end;
  logic        pop;

  top_input_queue u_input_queue (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .enable       (lanes_ready),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_path_end (seg_path_end),
    .accepted     (segment_accepted),
    .held         (held),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_path_end(head_path_end),
    .pop          (pop)
  );

  // Register port
  logic        pass_per_path;
  logic [7:0]  origin_x;
  logic [7:0]  origin_y;
  logic [5:0]  width_m1;
  logic [5:0]  height_m1;
  logic [15:0] list_base;
  logic        pass_end_write;
  logic [1:0]  phase;
  logic        continuation;
  logic [3:0]  records_added;
  logic        bin_busy;
  logic        scanning;
  logic        scan_finish;
  logic        header_sent;
  logic        pass_end_sent;

  top_registers u_registers (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[15:0]),
    .reg_rdata       (reg_rdata),
    .pass_per_path   (pass_per_path),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .width_m1        (width_m1),
    .height_m1       (height_m1),
    .list_base       (list_base),
    .pass_end_write  (pass_end_write),
    .lanes_ready     (lanes_ready),
    .phase           (phase),
    .continuation    (continuation),
    .segment_accepted(segment_accepted),
    .records_added   (records_added),
    .bin_busy        (bin_busy),
    .scanning        (scanning),
    .scan_finish     (scan_finish),
    .header_sent     (header_sent),
    .pass_end_sent   (pass_end_sent)
  );

  // Pass controller and broadcast register
  logic                sb_valid [5];
  logic [2:0]          sb_cmd [5];
  logic [63:0]         sb_data [5];
  logic [SBC_BITS-1:0] sbc [5];
  logic [RB_BITS-1:0]  rb [5];
  logic [3:0]          rbc [5];
  logic                ctl_valid;
  logic [1:0]          ctl_cmd;
  logic [5:0]          ctl_width_m1;
  logic [5:0]          ctl_height_m1;
  logic [15:0]         ctl_base;
  logic                ctl_cont;
  logic                ctl_stopped;
  logic                sts_scan_done;
  logic                sts_pass_done;

  top_pass_control u_pass_control (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .pass_per_path (pass_per_path),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .width_m1      (width_m1),
    .height_m1     (height_m1),
    .list_base     (list_base),
    .pass_end_write(pass_end_write),
    .held          (held),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_path_end (head_path_end),
    .pop           (pop),
    .sb_valid      (sb_valid[0]),
    .sb_cmd        (sb_cmd[0]),
    .sb_data       (sb_data[0]),
    .sbc           (sbc[0]),
    .ctl_valid     (ctl_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_width_m1  (ctl_width_m1),
    .ctl_height_m1 (ctl_height_m1),
    .ctl_base      (ctl_base),
    .ctl_cont      (ctl_cont),
    .ctl_stopped   (ctl_stopped),
    .sts_scan_done (sts_scan_done),
    .sts_pass_done (sts_pass_done),
    .lanes_ready   (lanes_ready),
    .phase         (phase),
    .continuation  (continuation),
    .records_added (records_added),
    .bin_busy      (bin_busy),
    .scanning      (scanning),
    .scan_finish   (scan_finish)
  );

  // Lanes, lane 0 lowest
  // Bus index k is the south side of lane k, and index 4 is the north channel above lane 3.
  assign sbc[4] = '0;
  assign rb[4] = '0;

  bin_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane0_rst_n),
    .lane_id     (2'd0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .sb_in_valid (sb_valid[0]),
    .sb_in_cmd   (sb_cmd[0]),
    .sb_in_data  (sb_data[0]),
    .sb_out_valid(sb_valid[1]),
    .sb_out_cmd  (sb_cmd[1]),
    .sb_out_data (sb_data[1]),
    .sbc_in      (sbc[1]),
    .sbc_out     (sbc[0]),
    .rb_in       (rb[1]),
    .rb_out      (rb[0]),
    .rbc_in      (rbc[0]),
    .rbc_out     (rbc[1])
  );

  bin_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane1_rst_n),
    .lane_id     (2'd1),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .sb_in_valid (sb_valid[1]),
    .sb_in_cmd   (sb_cmd[1]),
    .sb_in_data  (sb_data[1]),
    .sb_out_valid(sb_valid[2]),
    .sb_out_cmd  (sb_cmd[2]),
    .sb_out_data (sb_data[2]),
    .sbc_in      (sbc[2]),
    .sbc_out     (sbc[1]),
    .rb_in       (rb[2]),
    .rb_out      (rb[1]),
    .rbc_in      ({1'b0, rbc[1][2:0]}),
    .rbc_out     (rbc[2])
  );

  bin_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane2_rst_n),
    .lane_id     (2'd2),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .sb_in_valid (sb_valid[2]),
    .sb_in_cmd   (sb_cmd[2]),
    .sb_in_data  (sb_data[2]),
    .sb_out_valid(sb_valid[3]),
    .sb_out_cmd  (sb_cmd[3]),
    .sb_out_data (sb_data[3]),
    .sbc_in      (sbc[3]),
    .sbc_out     (sbc[2]),
    .rb_in       (rb[3]),
    .rb_out      (rb[2]),
    .rbc_in      ({1'b0, rbc[2][2:0]}),
    .rbc_out     (rbc[3])
  );

  bin_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane3_rst_n),
    .lane_id     (2'd3),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .sb_in_valid (sb_valid[3]),
    .sb_in_cmd   (sb_cmd[3]),
    .sb_in_data  (sb_data[3]),
    .sb_out_valid(sb_valid[4]),
    .sb_out_cmd  (sb_cmd[4]),
    .sb_out_data (sb_data[4]),
    .sbc_in      (sbc[4]),
    .sbc_out     (sbc[3]),
    .rb_in       (rb[4]),
    .rb_out      (rb[3]),
    .rbc_in      ({1'b0, rbc[3][2:0]}),
    .rbc_out     (rbc[4])
  );

  // Compactor and output registers
  logic        hdr_up_valid;
  logic        hdr_up_ready;
  logic [63:0] hdr_up_data;
  logic [3:0]  lw_up_valid;
  logic [3:0]  lw_up_ready;
  logic [15:0] lw_up_slot [4];
  logic [63:0] lw_up_record [4];

  bin_compactor u_compactor (
    .clk          (clk),
    .rst_n        (compactor_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .rb_in        (rb[0]),
    .rbc_out      (rbc[0]),
    .ctl_valid    (ctl_valid),
    .ctl_cmd      (ctl_cmd),
    .ctl_width_m1 (ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_base     (ctl_base),
    .ctl_cont     (ctl_cont),
    .ctl_stopped  (ctl_stopped),
    .sts_scan_done(sts_scan_done),
    .sts_pass_done(sts_pass_done),
    .hdr_valid    (hdr_up_valid),
    .hdr_ready    (hdr_up_ready),
    .hdr_data     (hdr_up_data),
    .lw0_valid    (lw_up_valid[0]),
    .lw0_ready    (lw_up_ready[0]),
    .lw0_slot     (lw_up_slot[0]),
    .lw0_record   (lw_up_record[0]),
    .lw1_valid    (lw_up_valid[1]),
    .lw1_ready    (lw_up_ready[1]),
    .lw1_slot     (lw_up_slot[1]),
    .lw1_record   (lw_up_record[1]),
    .lw2_valid    (lw_up_valid[2]),
    .lw2_ready    (lw_up_ready[2]),
    .lw2_slot     (lw_up_slot[2]),
    .lw2_record   (lw_up_record[2]),
    .lw3_valid    (lw_up_valid[3]),
    .lw3_ready    (lw_up_ready[3]),
    .lw3_slot     (lw_up_slot[3]),
    .lw3_record   (lw_up_record[3])
  );

  // Header counts for the register port
  logic       hdr_up_fire;
  logic       hdr_up_pass_end;

  assign hdr_up_fire = hdr_up_valid & hdr_up_ready;
  assign hdr_up_pass_end = (hdr_up_data[63:62] == HDR_PASS_END);
  assign header_sent = hdr_up_fire & !hdr_up_pass_end;
  assign pass_end_sent = hdr_up_fire & hdr_up_pass_end;

  // Beats of the pass-end header's own pass still in each list-write register. The compactor offers that
  // header only once every beat of its pass has left it, so they are the beats that the registers hold
  // as the header enters. Beats of a later pass queue behind them.
  logic [3:0][1:0] lw_entries;
  logic [3:0]      lw_out_fire;
  logic [3:0][1:0] lw_own;
  logic [3:0][1:0] lw_own_next;
  logic [3:0][1:0] lw_own_base;

  assign lw_out_fire = {lw3_valid & lw3_ready, lw2_valid & lw2_ready, lw1_valid & lw1_ready,
                        lw0_valid & lw0_ready};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lw_own_base[c] = pass_end_sent ? lw_entries[c] : lw_own[c];
      lw_own_next[c] = (lw_own_base[c] == 2'd0) ? 2'd0 : lw_own_base[c] - {1'b0, lw_out_fire[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      lw_own <= '0;
    end else begin
      lw_own <= lw_own_next;
    end
  end

  // Hold the pass-end header until the last list-write beat of its own pass has left on every channel
  top_port_stage #(.WIDTH(64)) u_port_hdr (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (hdr_up_valid),
    .in_ready    (hdr_up_ready),
    .in_data     (hdr_up_data),
    .in_wait     (hdr_up_pass_end),
    .release_wait(lw_own_next == '0),
    .out_valid   (hdr_valid),
    .out_ready   (hdr_ready),
    .out_data    (hdr_data),
    .entries     ()
  );

  top_port_stage #(.WIDTH(80)) u_port_lw0 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (lw_up_valid[0]),
    .in_ready    (lw_up_ready[0]),
    .in_data     ({lw_up_slot[0], lw_up_record[0]}),
    .in_wait     (1'b0),
    .release_wait(1'b1),
    .out_valid   (lw0_valid),
    .out_ready   (lw0_ready),
    .out_data    ({lw0_slot, lw0_record}),
    .entries     (lw_entries[0])
  );

  top_port_stage #(.WIDTH(80)) u_port_lw1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (lw_up_valid[1]),
    .in_ready    (lw_up_ready[1]),
    .in_data     ({lw_up_slot[1], lw_up_record[1]}),
    .in_wait     (1'b0),
    .release_wait(1'b1),
    .out_valid   (lw1_valid),
    .out_ready   (lw1_ready),
    .out_data    ({lw1_slot, lw1_record}),
    .entries     (lw_entries[1])
  );

  top_port_stage #(.WIDTH(80)) u_port_lw2 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (lw_up_valid[2]),
    .in_ready    (lw_up_ready[2]),
    .in_data     ({lw_up_slot[2], lw_up_record[2]}),
    .in_wait     (1'b0),
    .release_wait(1'b1),
    .out_valid   (lw2_valid),
    .out_ready   (lw2_ready),
    .out_data    ({lw2_slot, lw2_record}),
    .entries     (lw_entries[2])
  );

  top_port_stage #(.WIDTH(80)) u_port_lw3 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (lw_up_valid[3]),
    .in_ready    (lw_up_ready[3]),
    .in_data     ({lw_up_slot[3], lw_up_record[3]}),
    .in_wait     (1'b0),
    .release_wait(1'b1),
    .out_valid   (lw3_valid),
    .out_ready   (lw3_ready),
    .out_data    ({lw3_slot, lw3_record}),
    .entries     (lw_entries[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[11:10] = 2'b00;

  // Lane 3's north outputs, and bits that no register uses
  // The top slot of the record credits is always empty above lane 0, so each lane's is tied here rather than
  // taken from the lane below, whose view gives that pin no timing arc.
  logic unused_bits;

  assign unused_bits = ^{sb_valid[4], sb_cmd[4], sb_data[4], rbc[4], rbc[1][3], rbc[2][3], rbc[3][3], scan_in[11:10], reg_wdata[31:16]};

endmodule
