// Binning lane. It takes the broadcast segments into a 16-entry queue, sets
// each one up for the lane's rows (k, k + 4, ...) and hands it to a free
// walker, which writes a record per tile into its own store and counts the
// tile's records and crossings in four counter banks. Stop, scan, scatter
// and resume act in the station register, and the scan and the scatter read
// the banks and the stores onto the lane's record-bus slot.
module bin_lane #(
  parameter int WALKERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  input  logic         sb_in_valid,
  input  logic [2:0]   sb_in_cmd,
  input  logic [63:0]  sb_in_data,
  output logic         sb_out_valid,
  output logic [2:0]   sb_out_cmd,
  output logic [63:0]  sb_out_data,

  // The top slot of a southbound bus ends in the lane
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  sbc_in,
  input  logic [267:0] rb_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  sbc_out,
  output logic [267:0] rb_out,

  input  logic [3:0]   rbc_in,
  output logic [3:0]   rbc_out
);

  import aare_pkg::*;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Reset, registered once before its fan-out
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Stations

  logic        station_valid;
  logic [2:0]  station_cmd;
  logic [63:0] station_data;
  logic        station_clk;

  clock_gate u_station_gate (.clk(clk), .en(sb_in_valid), .test_en(scan_en), .gclk(station_clk));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= sb_in_valid;
    end
  end

  always_ff @(posedge station_clk) begin
    station_cmd <= sb_in_cmd;
    station_data <= sb_in_data;
  end

  assign sb_out_valid = station_valid;
  assign sb_out_cmd = station_cmd;
  assign sb_out_data = station_data;

  logic [STATUS_BITS-1:0] status;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sbc_out <= '0;
    end else begin
      sbc_out <= {sbc_in[SBC_BITS-STATUS_BITS-1:0], status};
    end
  end

  logic [3:0] credit_station;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_station <= 4'd0;
    end else begin
      credit_station <= rbc_in;
    end
  end

  assign rbc_out = {1'b0, credit_station[3:1]};

  logic        item_valid;
  logic [1:0]  item_kind;
  logic [63:0] item_data;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                 slot_valid;
    logic [SLOT_BITS-2:0] slot_payload;
    logic                 slot_clk;
    logic                 in_valid;
    logic [SLOT_BITS-2:0] in_payload;

    if (s == 0) begin : g_own
      assign in_valid = item_valid;
      assign in_payload = {item_kind, item_data};
    end else begin : g_above
      assign in_valid = rb_in[SLOT_BITS * s - 1];
      assign in_payload = rb_in[SLOT_BITS * (s - 1) +: SLOT_BITS - 1];
    end

    clock_gate u_slot_gate (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(slot_clk));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        slot_valid <= 1'b0;
      end else begin
        slot_valid <= in_valid;
      end
    end

    always_ff @(posedge slot_clk) begin
      slot_payload <= in_payload;
    end

    assign rb_out[SLOT_BITS * s +: SLOT_BITS] = {slot_valid, slot_payload};
  end

  // ---------------------------------------------------------------------------
  // Commands in the station

  logic in_order;
  logic stop_now;
  logic scan_now;
  logic scatter_now;
  logic resume_now;

  assign in_order = station_valid && (station_cmd == CMD_SEGMENT || station_cmd == CMD_CONFIG || station_cmd == CMD_END);
  assign stop_now = station_valid && station_cmd == CMD_STOP;
  assign scan_now = station_valid && station_cmd == CMD_SCAN;
  assign scatter_now = station_valid && station_cmd == CMD_SCATTER;
  assign resume_now = station_valid && station_cmd == CMD_RESUME;

  // A stop holds the queue, setup and walkers from the cycle in which it arrives
  logic stop_flag;
  logic halt;

  assign halt = stop_flag || stop_now;

  // Counter clearing after reset
  logic       cleared;
  logic [6:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cleared <= 1'b0;
      sweep_addr <= 7'd0;
    end else if (!cleared) begin
      sweep_addr <= sweep_addr + 7'd1;
      cleared <= (sweep_addr == 7'd127);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment queue, bypassed when empty

  logic        queue_empty;
  logic [65:0] queue_head;
  logic        head_valid;
  logic [1:0]  head_cmd;
  logic [63:0] head_data;
  logic        head_accept;
  logic        pop;
  logic        push;
  logic        lane_idle;
  logic        setup_ready;

  assign head_valid = !queue_empty || in_order;
  assign head_cmd = queue_empty ? station_cmd[1:0] : queue_head[65:64];
  assign head_data = queue_empty ? station_data : queue_head[63:0];

  // Configuration and end wait until every segment ahead of them is finished, and a stop holds the queue
  always_comb begin
    case (head_cmd)
      CMD_SEGMENT[1:0]: head_accept = setup_ready && cleared;
      default: head_accept = lane_idle && !halt;
    endcase
  end

  assign pop = head_valid && head_accept;
  assign push = in_order && !(queue_empty && head_accept);

  lane_queue #(
    .DEPTH(SEG_QUEUE_DEPTH),
    .WIDTH(66)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_q),
    .scan_en  (scan_en),
    .push     (push),
    .push_data({station_cmd[1:0], station_data}),
    .pop      (pop && !queue_empty),
    .empty    (queue_empty),
    .head_data(queue_head)
  );

  // Window of the pass
  logic [7:0] origin_x;
  logic [7:0] origin_y;
  logic [5:0] width_m1;
  logic [5:0] height_m1;
  logic       config_pop;
  logic       end_pop;

  assign config_pop = pop && head_cmd == CMD_CONFIG[1:0];
  assign end_pop = pop && head_cmd == CMD_END[1:0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      origin_x <= 8'd0;
      origin_y <= 8'd0;
      width_m1 <= 6'd63;
      height_m1 <= 6'd63;
    end else if (config_pop) begin
      origin_x <= head_data[7:0];
      origin_y <= head_data[15:8];
      width_m1 <= head_data[21:16];
      height_m1 <= head_data[29:24];
    end
  end

  // ---------------------------------------------------------------------------
  // Setup

  logic               setup_empty;
  logic               setup_valid;
  logic               setup_take;
  logic [25:0]        seg_slope;
  logic [3:0]         seg_shift;
  logic [15:0]        seg_adx;
  logic               seg_left;
  logic               seg_right;
  logic               seg_up;
  logic signed [17:0] seg_start_u;
  logic signed [17:0] seg_end_u;
  logic [7:0]         seg_start_frac;
  logic [7:0]         seg_end_frac;
  logic [3:0]         seg_first_j;
  logic [3:0]         seg_last_j;
  logic [3:0]         seg_start_j;
  logic               seg_first_is_start;
  logic               seg_last_is_end;
  logic               seg_skipped_rows;
  logic [33:0]        seg_edge_base;
  logic [33:0]        seg_edge_step;
  logic signed [17:0] seg_row_zero;
  logic               seg_top_is_start;
  logic [8:0]         seg_ya;
  logic [8:0]         seg_yb;
  logic [15:0]        seg_low;
  logic [15:0]        seg_high;
  logic [7:0]         seg_upper_x;
  logic [7:0]         seg_lower_x;
  logic               seg_upper_inside;
  logic               seg_lower_inside;
  logic [5:0]         seg_first_col;
  logic [6:0]         seg_first_edge;
  logic [5:0]         seg_last_col;
  logic               seg_one_col;
  logic               seg_has_records;
  logic               seg_cross_left;
  logic               seg_cross_room;
  logic [5:0]         seg_cross_col;
  logic               seg_beyond;
  logic               seg_next_valid;
  logic               seg_next_up;
  logic [3:0]         seg_next_j;
  logic signed [43:0] seg_next_top;
  logic signed [43:0] seg_next_bottom;
  logic signed [43:0] seg_above_top;
  logic signed [43:0] seg_above_bottom;

  lane_setup u_setup (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .width_m1           (width_m1),
    .height_m1          (height_m1),
    .hold               (halt),
    .in_valid           (head_valid && head_cmd == CMD_SEGMENT[1:0] && cleared),
    .in_data            (head_data),
    .in_ready           (setup_ready),
    .empty              (setup_empty),
    .out_valid          (setup_valid),
    .take               (setup_take),
    .slope              (seg_slope),
    .shift              (seg_shift),
    .adx                (seg_adx),
    .left               (seg_left),
    .right              (seg_right),
    .up                 (seg_up),
    .start_u            (seg_start_u),
    .end_u              (seg_end_u),
    .start_frac         (seg_start_frac),
    .end_frac           (seg_end_frac),
    .first_j            (seg_first_j),
    .last_j             (seg_last_j),
    .start_j            (seg_start_j),
    .first_is_start     (seg_first_is_start),
    .last_is_end        (seg_last_is_end),
    .skipped_rows       (seg_skipped_rows),
    .edge_base          (seg_edge_base),
    .edge_step          (seg_edge_step),
    .row_zero           (seg_row_zero),
    .start_top_is_start (seg_top_is_start),
    .row_ya             (seg_ya),
    .row_yb             (seg_yb),
    .row_band_low       (seg_low),
    .row_band_high      (seg_high),
    .row_upper_x        (seg_upper_x),
    .row_lower_x        (seg_lower_x),
    .row_upper_inside   (seg_upper_inside),
    .row_lower_inside   (seg_lower_inside),
    .row_first_col      (seg_first_col),
    .row_first_edge     (seg_first_edge),
    .row_last_col       (seg_last_col),
    .row_one_col        (seg_one_col),
    .row_has_records    (seg_has_records),
    .row_cross_left     (seg_cross_left),
    .row_cross_room     (seg_cross_room),
    .row_cross_col      (seg_cross_col),
    .row_beyond         (seg_beyond),
    .next_valid         (seg_next_valid),
    .next_up            (seg_next_up),
    .next_j             (seg_next_j),
    .next_top           (seg_next_top),
    .next_bottom        (seg_next_bottom),
    .above_top          (seg_above_top),
    .above_bottom       (seg_above_bottom)
  );

  // ---------------------------------------------------------------------------
  // Walkers and their record stores

  logic [WALKERS-1:0]      walker_request;
  logic [WALKERS-1:0][3:0] walker_banks;
  logic [WALKERS-1:0][3:0][6:0] walker_addr;
  logic [WALKERS-1:0][3:0][5:0] walker_inc;
  logic [WALKERS-1:0]      walker_grant;
  logic [WALKERS-1:0]      walker_free;
  logic [WALKERS-1:0]      walker_busy;
  logic [WALKERS-1:0]      walker_take;
  logic [WALKERS-1:0]      store_full;
  logic [WALKERS-1:0][7:0] store_ptr;
  logic [WALKERS-1:0]      store_writing;
  logic [WALKERS-1:0]      store_read;
  logic [7:0]              store_read_addr;
  logic [WALKERS-1:0]      store_release;
  logic [WALKERS-1:0][63:0] store_rdata;

  // The next segment goes to the free walker with the lowest index
  always_comb begin
    logic found;
    found = 1'b0;
    walker_take = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (setup_valid && walker_free[w] && !found) begin
        walker_take[w] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign setup_take = |walker_take;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    logic        store_ce;
    logic        store_we;
    logic [7:0]  store_addr;
    logic [63:0] store_wdata;

    lane_walker u_walker (
      .clk               (clk),
      .rst_n             (rst_q),
      .scan_en           (scan_en),
      .lane_id           (lane_id),
      .width_m1          (width_m1),
      .halt              (halt),
      .take              (walker_take[w]),
      .seg_slope         (seg_slope),
      .seg_shift         (seg_shift),
      .seg_adx           (seg_adx),
      .seg_left          (seg_left),
      .seg_right         (seg_right),
      .seg_up            (seg_up),
      .seg_start_u       (seg_start_u),
      .seg_end_u         (seg_end_u),
      .seg_start_frac    (seg_start_frac),
      .seg_end_frac      (seg_end_frac),
      .seg_first_j       (seg_first_j),
      .seg_last_j        (seg_last_j),
      .seg_start_j       (seg_start_j),
      .seg_first_is_start(seg_first_is_start),
      .seg_last_is_end   (seg_last_is_end),
      .seg_skipped_rows  (seg_skipped_rows),
      .seg_edge_base     (seg_edge_base),
      .seg_edge_step     (seg_edge_step),
      .seg_row_zero      (seg_row_zero),
      .seg_above_top     (seg_above_top),
      .seg_above_bottom  (seg_above_bottom),
      .seg_top_is_start  (seg_top_is_start),
      .seg_ya            (seg_ya),
      .seg_yb            (seg_yb),
      .seg_low           (seg_low),
      .seg_high          (seg_high),
      .seg_upper_x       (seg_upper_x),
      .seg_lower_x       (seg_lower_x),
      .seg_upper_inside  (seg_upper_inside),
      .seg_lower_inside  (seg_lower_inside),
      .seg_first_col     (seg_first_col),
      .seg_first_edge    (seg_first_edge),
      .seg_last_col      (seg_last_col),
      .seg_one_col       (seg_one_col),
      .seg_has_records   (seg_has_records),
      .seg_cross_left    (seg_cross_left),
      .seg_cross_room    (seg_cross_room),
      .seg_cross_col     (seg_cross_col),
      .seg_beyond        (seg_beyond),
      .seg_next_valid    (seg_next_valid),
      .seg_next_up       (seg_next_up),
      .seg_next_j        (seg_next_j),
      .seg_next_top      (seg_next_top),
      .seg_next_bottom   (seg_next_bottom),
      .request           (walker_request[w]),
      .banks             (walker_banks[w]),
      .bank_addr         (walker_addr[w]),
      .bank_inc          (walker_inc[w]),
      .grant             (walker_grant[w]),
      .free              (walker_free[w]),
      .busy              (walker_busy[w]),
      .store_ce          (store_ce),
      .store_we          (store_we),
      .store_addr        (store_addr),
      .store_wdata       (store_wdata),
      .read_en           (store_read[w]),
      .read_addr         (store_read_addr),
      .release_store     (store_release[w]),
      .full              (store_full[w]),
      .write_ptr         (store_ptr[w])
    );

    sram_1rw_256x64 u_store (
      .clk  (clk),
      .ce   (store_ce),
      .we   (store_we),
      .addr (store_addr),
      .wdata(store_wdata),
      .rdata(store_rdata[w])
    );

    assign store_writing[w] = store_we;
  end

  lane_arbiter #(
    .WALKERS(WALKERS)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_q),
    .request(walker_request),
    .banks  (walker_banks),
    .take   (walker_take),
    .grant  (walker_grant)
  );

  // ---------------------------------------------------------------------------
  // Counter banks

  logic [3:0]         bank_idle;
  logic [3:0]         scan_read;
  logic [6:0]         scan_read_addr;
  logic [3:0]         scan_clear;
  logic [6:0]         scan_clear_addr;
  logic [3:0][63:0]   bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        update;
    logic [6:0]  update_addr;
    logic [5:0]  update_inc;
    logic        ren;
    logic [6:0]  raddr;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;

    // At most one granted walker uses a bank in a cycle
    always_comb begin
      update = 1'b0;
      update_addr = 7'd0;
      update_inc = 6'd0;
      for (int w = 0; w < WALKERS; w++) begin
        if (walker_grant[w] && walker_banks[w][b]) begin
          update = 1'b1;
          update_addr = update_addr | walker_addr[w][b];
          update_inc = update_inc | walker_inc[w][b];
        end
      end
    end

    lane_bank u_pipe (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .update     (update),
      .update_addr(update_addr),
      .update_inc (update_inc),
      .read       (scan_read[b]),
      .read_addr  (scan_read_addr),
      .clear      (scan_clear[b] || !cleared),
      .clear_addr (cleared ? scan_clear_addr : sweep_addr),
      .idle       (bank_idle[b]),
      .ren        (ren),
      .raddr      (raddr),
      .rdata      (bank_rdata[b]),
      .wen        (wen),
      .waddr      (waddr),
      .wdata      (wdata)
    );

    sram_1r1w_128x64 u_bank (
      .clk  (clk),
      .ren  (ren),
      .raddr(raddr),
      .rdata(bank_rdata[b]),
      .wen  (wen),
      .waddr(waddr),
      .wdata(wdata),
      .wmask({64{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // Scan and scatter

  lane_readout #(
    .WALKERS(WALKERS)
  ) u_readout (
    .clk            (clk),
    .rst_n          (rst_q),
    .lane_id        (lane_id),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .scan_start     (scan_now),
    .scatter_start  (scatter_now),
    .credit_return  (credit_station[0]),
    .store_full     (store_full),
    .store_ptr      (store_ptr),
    .store_read     (store_read),
    .store_read_addr(store_read_addr),
    .store_release  (store_release),
    .store_rdata    (store_rdata),
    .bank_read      (scan_read),
    .bank_read_addr (scan_read_addr),
    .bank_clear     (scan_clear),
    .bank_clear_addr(scan_clear_addr),
    .bank_rdata     (bank_rdata),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_data      (item_data)
  );

  // ---------------------------------------------------------------------------
  // Pass state and status

  logic ended;
  logic drained;
  logic stopped_written;

  assign drained = (&bank_idle) && !(|store_writing);
  assign lane_idle = setup_empty && !(|walker_busy) && drained;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stop_flag <= 1'b0;
      stopped_written <= 1'b0;
      ended <= 1'b0;
    end else begin
      if (stop_now) begin
        stop_flag <= 1'b1;
      end else if (resume_now) begin
        stop_flag <= 1'b0;
      end
      // Halted walkers write nothing more, so the updates stay written until the resume, while the
      // scan's counter clears take the banks.
      if (resume_now) begin
        stopped_written <= 1'b0;
      end else if (stop_flag && drained) begin
        stopped_written <= 1'b1;
      end
      // A resume leaves ended set. The end command has then left the queue for good, and a
      // continuation pass that was stopped in its drain still waits for every lane's ended flag.
      if (end_pop) begin
        ended <= 1'b1;
      end else if (config_pop) begin
        ended <= 1'b0;
      end
    end
  end

  logic [1:0] records;

  always_comb begin
    records = 2'd0;
    for (int w = 0; w < WALKERS; w++) begin
      records = records + {1'b0, store_writing[w]};
    end
  end

  always_comb begin
    status = '0;
    status[STS_CREDIT] = pop;
    status[STS_ENDED] = ended;
    status[STS_STOPPED] = (stop_flag && drained) || stopped_written;
    status[STS_FULL] = |store_full;
    status[STS_BUSY] = (|walker_busy) && !halt;
    status[STS_RECORDS +: 2] = records;
    status[STS_READY] = cleared;
  end

endmodule
