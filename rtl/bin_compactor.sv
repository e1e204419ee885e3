// Compactor partition of Aare-BIN. Each lane's record-bus slot fills its own 16-entry input queue, and every
// pop returns a credit to that lane. During the scan the four queues move together, one tile each per step,
// and during the scatter each slice drains its own queue onto its list-write channel. The pass ends with the
// pass-end header once every channel and the header queue are empty.
module bin_compactor
  import aare_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic [RB_BITS-1:0] rb_in,
  output logic [3:0]         rbc_out,

  input  logic               ctl_valid,
  input  logic [1:0]         ctl_cmd,
  input  logic [5:0]         ctl_width_m1,
  input  logic [5:0]         ctl_height_m1,
  input  logic [15:0]        ctl_base,
  input  logic               ctl_cont,
  input  logic               ctl_stopped,
  output logic               sts_scan_done,
  output logic               sts_pass_done,

  output logic               hdr_valid,
  input  logic               hdr_ready,
  output logic [63:0]        hdr_data,

  output logic               lw0_valid,
  input  logic               lw0_ready,
  output logic [15:0]        lw0_slot,
  output logic [63:0]        lw0_record,

  output logic               lw1_valid,
  input  logic               lw1_ready,
  output logic [15:0]        lw1_slot,
  output logic [63:0]        lw1_record,

  output logic               lw2_valid,
  input  logic               lw2_ready,
  output logic [15:0]        lw2_slot,
  output logic [63:0]        lw2_record,

  output logic               lw3_valid,
  input  logic               lw3_ready,
  output logic [15:0]        lw3_slot,
  output logic [63:0]        lw3_record
);

  logic             rst_q;
  logic             command;
  logic             scan_start;
  logic             scatter_start;
  logic             scatter_active;
  logic [5:0]       width_m1;
  logic [15:0]      base;
  logic             cont;

  logic [3:0]       head_valid;
  logic [3:0][65:0] head_item;
  logic [3:0][1:0]  head_kind;
  logic [3:0][31:0] head_tile;
  logic [3:0]       queue_pop;
  logic             scan_pop;
  logic [3:0]       slice_pop;
  logic [3:0]       record_pop;
  logic [3:0]       slice_done;
  logic [3:0]       slice_idle;

  logic [5:0]       header_count;
  logic [3:0]       header_valid;
  logic [3:0][60:0] header_data;
  logic [15:0]      header_total;
  logic             final_valid;
  logic [63:0]      final_data;
  logic             final_taken;

  logic [3:0]       offset_write;
  logic             offset_half;
  logic [6:0]       offset_word;
  logic [1:0]       offset_field;
  logic [3:0][15:0] offset_slot;

  // Chains are stitched after synthesis, and the window height is not needed because lanes send zero tiles
  // for rows outside the window.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       scan_in_unused;
  logic [5:0]       height_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign height_unused = ctl_height_m1;
  assign scan_out = 2'b00;

  // Reset tap
  always_ff @(posedge clk)
    rst_q <= !rst_n;

  // Input queues and credits
  for (genvar k = 0; k < 4; k++) begin : g_lane
    cmp_queue #(
      .WIDTH   (66),
      .PTR_BITS(4)
    ) u_input_queue (
      .clk      (clk),
      .rst      (rst_q),
      .scan_en  (scan_en),
      .in_valid (rb_in[SLOT_BITS * k + 66]),
      .in_data  (rb_in[SLOT_BITS * k +: 66]),
      .out_valid(head_valid[k]),
      .out_ready(queue_pop[k]),
      .out_data (head_item[k])
    );

    assign head_kind[k] = head_item[k][65:64];
    assign head_tile[k] = head_item[k][31:0];
    assign queue_pop[k] = scan_pop || slice_pop[k];
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      rbc_out <= 4'd0;
    else
      rbc_out <= queue_pop;
  end

  // Scan
  cmp_scan u_scan (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .command      (command),
    .start        (scan_start),
    .width_m1     (width_m1),
    .base         (base),
    .scan_done    (sts_scan_done),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_tile    (head_tile),
    .pop          (scan_pop),
    .header_count (header_count),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_total (header_total),
    .offset_write (offset_write),
    .offset_half  (offset_half),
    .offset_word  (offset_word),
    .offset_field (offset_field),
    .offset_slot  (offset_slot)
  );

  // Headers
  cmp_header_queue u_header_queue (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .push_valid (header_valid),
    .push_data  (header_data),
    .count      (header_count),
    .cont       (cont),
    .final_valid(final_valid),
    .final_data (final_data),
    .final_taken(final_taken),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data)
  );

  // Scatter slices, one per lane and list-write channel
  cmp_scatter_slice u_slice0 (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .start      (scatter_start),
    .active     (scatter_active),
    .done       (slice_done[0]),
    .idle       (slice_idle[0]),
    .head_valid (head_valid[0]),
    .head_item  (head_item[0]),
    .pop        (slice_pop[0]),
    .record_pop (record_pop[0]),
    .scan_write (offset_write[0]),
    .scan_half  (offset_half),
    .scan_word  (offset_word),
    .scan_field (offset_field),
    .scan_slot  (offset_slot[0]),
    .lw_valid   (lw0_valid),
    .lw_ready   (lw0_ready),
    .lw_slot    (lw0_slot),
    .lw_record  (lw0_record)
  );

  cmp_scatter_slice u_slice1 (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .start      (scatter_start),
    .active     (scatter_active),
    .done       (slice_done[1]),
    .idle       (slice_idle[1]),
    .head_valid (head_valid[1]),
    .head_item  (head_item[1]),
    .pop        (slice_pop[1]),
    .record_pop (record_pop[1]),
    .scan_write (offset_write[1]),
    .scan_half  (offset_half),
    .scan_word  (offset_word),
    .scan_field (offset_field),
    .scan_slot  (offset_slot[1]),
    .lw_valid   (lw1_valid),
    .lw_ready   (lw1_ready),
    .lw_slot    (lw1_slot),
    .lw_record  (lw1_record)
  );

  cmp_scatter_slice u_slice2 (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .start      (scatter_start),
    .active     (scatter_active),
    .done       (slice_done[2]),
    .idle       (slice_idle[2]),
    .head_valid (head_valid[2]),
    .head_item  (head_item[2]),
    .pop        (slice_pop[2]),
    .record_pop (record_pop[2]),
    .scan_write (offset_write[2]),
    .scan_half  (offset_half),
    .scan_word  (offset_word),
    .scan_field (offset_field),
    .scan_slot  (offset_slot[2]),
    .lw_valid   (lw2_valid),
    .lw_ready   (lw2_ready),
    .lw_slot    (lw2_slot),
    .lw_record  (lw2_record)
  );

  cmp_scatter_slice u_slice3 (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .start      (scatter_start),
    .active     (scatter_active),
    .done       (slice_done[3]),
    .idle       (slice_idle[3]),
    .head_valid (head_valid[3]),
    .head_item  (head_item[3]),
    .pop        (slice_pop[3]),
    .record_pop (record_pop[3]),
    .scan_write (offset_write[3]),
    .scan_half  (offset_half),
    .scan_word  (offset_word),
    .scan_field (offset_field),
    .scan_slot  (offset_slot[3]),
    .lw_valid   (lw3_valid),
    .lw_ready   (lw3_ready),
    .lw_slot    (lw3_slot),
    .lw_record  (lw3_record)
  );

  // Commands and pass end
  cmp_pass_control u_pass_control (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .ctl_valid     (ctl_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_width_m1  (ctl_width_m1),
    .ctl_base      (ctl_base),
    .ctl_cont      (ctl_cont),
    .ctl_stopped   (ctl_stopped),
    .command       (command),
    .scan_start    (scan_start),
    .scatter_start (scatter_start),
    .width_m1      (width_m1),
    .base          (base),
    .cont          (cont),
    .scatter_active(scatter_active),
    .slice_done    (slice_done),
    .slice_idle    (slice_idle),
    .record_pop    (record_pop),
    .header_count  (header_count),
    .header_total  (header_total),
    .final_valid   (final_valid),
    .final_data    (final_data),
    .final_taken   (final_taken),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_kind      (hdr_data[63:62]),
    .sts_pass_done (sts_pass_done)
  );

endmodule
