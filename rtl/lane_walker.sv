// Walker of the lane: steps one segment across the lane's rows, one tile a
// cycle while the arbiter grants it, and writes a record per tile into its
// own store. It starts at the row that setup chose, walks down to the last
// lane row and then up through the rows above the start. The next row's
// boundary products are kept ahead in a register, so a row change costs no
// cycle, and the next segment is taken in the cycle of the last update.
module lane_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane_id,
  input  logic [5:0]         width_m1,
  input  logic               halt,

  // Segment from setup
  input  logic               take,
  input  logic [24:0]        seg_slope,
  input  logic [3:0]         seg_shift,
  input  logic [15:0]        seg_adx,
  input  logic               seg_left,
  input  logic               seg_right,
  input  logic               seg_up,
  input  logic signed [17:0] seg_start_u,
  input  logic signed [17:0] seg_end_u,
  input  logic [7:0]         seg_start_frac,
  input  logic [7:0]         seg_end_frac,
  input  logic [3:0]         seg_first_j,
  input  logic [3:0]         seg_last_j,
  input  logic [3:0]         seg_start_j,
  input  logic               seg_first_is_start,
  input  logic               seg_last_is_end,
  input  logic               seg_skipped_rows,
  input  logic signed [42:0] seg_above_top,
  input  logic signed [42:0] seg_above_bottom,
  input  logic               seg_top_is_start,
  input  logic               seg_bottom_is_end,
  input  logic [16:0]        seg_upper_u,
  input  logic [16:0]        seg_lower_u,
  input  logic [5:0]         seg_first_col,
  input  logic [5:0]         seg_last_col,
  input  logic               seg_one_col,
  input  logic               seg_has_records,
  input  logic               seg_cross_inside,
  input  logic [5:0]         seg_cross_col,
  input  logic               seg_beyond,
  input  logic               seg_next_valid,
  input  logic               seg_next_up,
  input  logic [3:0]         seg_next_j,
  input  logic signed [42:0] seg_next_top,
  input  logic signed [42:0] seg_next_bottom,

  // Counter updates
  output logic               request,
  output logic [3:0]         banks,
  output logic [3:0][6:0]    bank_addr,
  output logic [3:0][5:0]    bank_inc,
  input  logic               grant,
  output logic               free,
  output logic               busy,

  // Record store
  output logic               store_ce,
  output logic               store_we,
  output logic [7:0]         store_addr,
  output logic [63:0]        store_wdata,
  input  logic               read_en,
  input  logic [7:0]         read_addr,
  input  logic               release_store,
  output logic               full,
  output logic [7:0]         write_ptr
);

  // ---------------------------------------------------------------------------
  // Segment

  logic [24:0]        slope;
  logic [3:0]         shift;
  logic [15:0]        adx;
  logic               left;
  logic               right;
  logic               up;
  logic signed [17:0] start_u;
  logic signed [17:0] end_u;
  logic [7:0]         start_frac;
  logic [7:0]         end_frac;
  logic [3:0]         first_j;
  logic [3:0]         last_j;
  logic [3:0]         start_j;
  logic               first_is_start;
  logic               last_is_end;
  logic               skipped_rows;
  logic signed [42:0] above_top;
  logic signed [42:0] above_bottom;
  logic               segment_clk;

  clock_gate u_segment_gate (.clk(clk), .en(take), .test_en(scan_en), .gclk(segment_clk));

  always_ff @(posedge segment_clk) begin
    slope <= seg_slope;
    shift <= seg_shift;
    adx <= seg_adx;
    left <= seg_left;
    right <= seg_right;
    up <= seg_up;
    start_u <= seg_start_u;
    end_u <= seg_end_u;
    start_frac <= seg_start_frac;
    end_frac <= seg_end_frac;
    first_j <= seg_first_j;
    last_j <= seg_last_j;
    start_j <= seg_start_j;
    first_is_start <= seg_first_is_start;
    last_is_end <= seg_last_is_end;
    skipped_rows <= seg_skipped_rows;
    above_top <= seg_above_top;
    above_bottom <= seg_above_bottom;
  end

  // ---------------------------------------------------------------------------
  // Next row: boundary products and row flags

  logic               next_valid;
  logic               next_up;
  logic [3:0]         next_j;
  logic signed [42:0] next_top;
  logic signed [42:0] next_bottom;
  logic               next_top_is_start;
  logic               next_bottom_is_end;

  logic [16:0]        next_upper_u;
  logic [16:0]        next_lower_u;
  logic [5:0]         next_first_col;
  logic [5:0]         next_last_col;
  logic               next_one_col;
  logic               next_has_records;
  logic               next_cross_inside;
  logic [5:0]         next_cross_col;
  logic               next_beyond;

  lane_row u_row (
    .product_top   (next_top[41:0]),
    .product_bottom(next_bottom[41:0]),
    .shift         (shift),
    .adx           (adx),
    .left          (left),
    .start_u       (start_u),
    .end_u         (end_u),
    .top_is_start  (next_top_is_start),
    .bottom_is_end (next_bottom_is_end),
    .width_m1      (width_m1),
    .upper_u       (next_upper_u),
    .lower_u       (next_lower_u),
    .first_col     (next_first_col),
    .last_col      (next_last_col),
    .one_col       (next_one_col),
    .has_records   (next_has_records),
    .cross_inside  (next_cross_inside),
    .cross_col     (next_cross_col),
    .beyond        (next_beyond)
  );

  // ---------------------------------------------------------------------------
  // Current row

  logic               row_valid;
  logic [3:0]         row_j;
  logic [16:0]        row_upper_u;
  logic [16:0]        row_lower_u;
  logic [5:0]         row_col;
  logic [5:0]         row_end_col;
  logic               row_at_end;
  logic               row_down;
  logic               row_has_records;
  logic               row_cross;
  logic [5:0]         row_cross_col;
  logic [7:0]         row_ya;
  logic [7:0]         row_yb;
  logic               row_last;
  logic               row_jump;

  logic               row_final;
  logic               segment_final;
  logic               last_entry;
  logic               row_done;
  logic               segment_done;
  logic               jump;
  logic               bubble_load;
  logic               next_row_load;
  logic               row_load;
  logic               next_load;
  logic               write;
  logic               full_next;

  assign request = row_valid && !halt && !full;
  assign row_final = !row_has_records || row_at_end;
  assign segment_final = row_final && row_last;
  assign last_entry = (write_ptr == 8'd255);
  assign row_done = grant && row_final;
  assign segment_done = grant && segment_final;
  // Leaving the downward walk early reloads the next-row products, which costs one cycle without a row
  assign jump = row_done && row_jump && !row_last;
  assign bubble_load = busy && !row_valid && next_valid && !halt && !full;
  assign next_row_load = (row_done && !row_last && !row_jump) || bubble_load;
  assign row_load = take || next_row_load;
  assign next_load = take || next_row_load || jump;
  assign write = grant && row_has_records;
  assign full_next = full || (write && last_entry);

  // The next segment can be taken in the cycle of the last update, unless that update fills the store
  assign free = !halt && !full && (!busy || (grant && segment_final && !(row_has_records && last_entry)));

  // Row that is loaded: the start row at a take, else the next row
  logic [16:0]        load_upper_u;
  logic [16:0]        load_lower_u;
  logic [5:0]         load_first_col;
  logic [5:0]         load_last_col;
  logic               load_one_col;
  logic               load_has_records;
  logic               load_cross_inside;
  logic [5:0]         load_cross_col;
  logic               load_beyond;
  logic               load_top_is_start;
  logic               load_bottom_is_end;
  logic [3:0]         load_j;
  logic               load_up;
  logic               load_left;
  logic               load_right;
  logic [7:0]         load_start_frac;
  logic [7:0]         load_end_frac;
  logic [3:0]         load_first_j;
  logic [3:0]         load_last_j;
  logic               load_skipped;

  assign load_upper_u = take ? seg_upper_u : next_upper_u;
  assign load_lower_u = take ? seg_lower_u : next_lower_u;
  assign load_first_col = take ? seg_first_col : next_first_col;
  assign load_last_col = take ? seg_last_col : next_last_col;
  assign load_one_col = take ? seg_one_col : next_one_col;
  assign load_has_records = take ? seg_has_records : next_has_records;
  assign load_cross_inside = take ? seg_cross_inside : next_cross_inside;
  assign load_cross_col = take ? seg_cross_col : next_cross_col;
  assign load_beyond = take ? seg_beyond : next_beyond;
  assign load_top_is_start = take ? seg_top_is_start : next_top_is_start;
  assign load_bottom_is_end = take ? seg_bottom_is_end : next_bottom_is_end;
  assign load_j = take ? seg_start_j : next_j;
  assign load_up = take ? 1'b0 : next_up;
  assign load_left = take ? seg_left : left;
  assign load_right = take ? seg_right : right;
  assign load_start_frac = take ? seg_start_frac : start_frac;
  assign load_end_frac = take ? seg_end_frac : end_frac;
  assign load_first_j = take ? seg_first_j : first_j;
  assign load_last_j = take ? seg_last_j : last_j;
  assign load_skipped = take ? seg_skipped_rows : skipped_rows;

  // A row beyond the window's right edge ends the walk in that direction
  logic load_terminal;
  logic load_down_last;
  logic load_next_exists;
  logic load_crossed;

  assign load_terminal = load_beyond && (load_up ? !load_right : !load_left);
  assign load_down_last = !load_up && (load_j == load_last_j);
  assign load_next_exists = load_up ? (load_j != load_first_j) : (!load_down_last || load_skipped);
  assign load_crossed = !load_top_is_start || (load_start_frac == 8'd0);

  logic row_clk;

  clock_gate u_row_gate (.clk(clk), .en(row_load), .test_en(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    row_j <= load_j;
    row_upper_u <= load_upper_u;
    row_lower_u <= load_lower_u;
    row_end_col <= load_last_col;
    row_down <= load_left;
    row_has_records <= load_has_records;
    row_cross_col <= load_cross_col;
    row_ya <= load_top_is_start ? load_start_frac : 8'd0;
    row_yb <= load_bottom_is_end ? load_end_frac : 8'd255;
    row_last <= load_terminal ? !(!load_up && load_skipped) : !load_next_exists;
    row_jump <= load_terminal && !load_up && load_skipped && !load_down_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row_valid <= 1'b0;
      row_cross <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (segment_done) begin
        busy <= 1'b0;
      end
      if (row_load) begin
        row_valid <= 1'b1;
      end else if (segment_done || jump) begin
        row_valid <= 1'b0;
      end
      if (row_load) begin
        row_cross <= load_crossed && load_cross_inside;
      end else if (grant) begin
        row_cross <= 1'b0;
      end
    end
  end

  logic [5:0] step_col;

  assign step_col = row_down ? row_col - 6'd1 : row_col + 6'd1;

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_col <= load_first_col;
      row_at_end <= load_one_col;
    end else if (grant && row_has_records && !row_done) begin
      row_col <= step_col;
      row_at_end <= (step_col == row_end_col);
    end
  end

  // ---------------------------------------------------------------------------
  // Advance the next-row products

  // The upward walk starts from the products of the row above the start row
  logic               use_above;
  logic signed [42:0] row_step;
  logic signed [42:0] stepped_top;
  logic signed [42:0] stepped_bottom;
  logic [3:0]         stepped_j;
  logic               next_more;
  logic [3:0]         new_next_j;
  logic               new_next_up;
  logic               new_next_valid;

  assign use_above = jump || (!next_up && next_j == last_j);
  assign row_step = $signed({8'd0, slope, 10'd0});
  assign stepped_top = next_up ? next_top - row_step : next_top + row_step;
  assign stepped_bottom = next_up ? next_bottom - row_step : next_bottom + row_step;
  assign stepped_j = use_above ? start_j - 4'd1 : (next_up ? next_j - 4'd1 : next_j + 4'd1);
  assign next_more = next_up ? (next_j != first_j) : ((next_j != last_j) || skipped_rows);

  assign new_next_j = take ? seg_next_j : stepped_j;
  assign new_next_up = take ? seg_next_up : (use_above || next_up);
  assign new_next_valid = take ? seg_next_valid : (jump || next_more);

  logic next_clk;

  clock_gate u_next_gate (.clk(clk), .en(next_load), .test_en(scan_en), .gclk(next_clk));

  always_ff @(posedge next_clk) begin
    if (take) begin
      next_top <= seg_next_top;
      next_bottom <= seg_next_bottom;
    end else if (use_above) begin
      next_top <= above_top;
      next_bottom <= above_bottom;
    end else begin
      next_top <= stepped_top;
      next_bottom <= stepped_bottom;
    end
    next_j <= new_next_j;
    next_up <= new_next_up;
    next_top_is_start <= (new_next_j == load_first_j) && (take ? seg_first_is_start : first_is_start);
    next_bottom_is_end <= (new_next_j == load_last_j) && (take ? seg_last_is_end : last_is_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= new_next_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter updates: the record's count and the row's crossing, merged when
  // they fall into one word

  logic       record_on;
  logic       cross_on;
  logic [1:0] record_bank;
  logic [1:0] cross_bank;

  assign record_on = row_valid && row_has_records;
  assign cross_on = row_valid && row_cross;
  assign record_bank = row_col[2:1] + row_j[1:0];
  assign cross_bank = row_cross_col[2:1] + row_j[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic record_here;
      logic cross_here;
      record_here = record_on && (record_bank == 2'(b));
      cross_here = cross_on && (cross_bank == 2'(b));
      banks[b] = record_here || cross_here;
      bank_addr[b] = record_here ? {row_j, row_col[5:3]} : {row_j, row_cross_col[5:3]};
      bank_inc[b][0] = record_here && !row_col[0];
      bank_inc[b][1] = cross_here && !row_cross_col[0];
      bank_inc[b][2] = cross_here && !row_cross_col[0] && up;
      bank_inc[b][3] = record_here && row_col[0];
      bank_inc[b][4] = cross_here && row_cross_col[0];
      bank_inc[b][5] = cross_here && row_cross_col[0] && up;
    end
  end

  // ---------------------------------------------------------------------------
  // Record store port: written while binning, read while scattering

  logic [16:0] upper_rel;
  logic [16:0] lower_rel;
  logic [63:0] record;

  // x fields wrap modulo 2^17
  assign upper_rel = row_upper_u - {3'd0, row_col, 8'd0};
  assign lower_rel = row_lower_u - {3'd0, row_col, 8'd0};
  assign record = {row_j, lane_id, row_col, up, row_ya, row_yb, upper_rel, lower_rel, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
      write_ptr <= 8'd0;
      full <= 1'b0;
    end else begin
      store_ce <= write || read_en;
      store_we <= write;
      if (release_store) begin
        write_ptr <= 8'd0;
        full <= 1'b0;
      end else if (write) begin
        write_ptr <= write_ptr + 8'd1;
        full <= full_next;
      end
    end
  end

  logic address_clk;
  logic data_clk;

  clock_gate u_address_gate (.clk(clk), .en(write || read_en), .test_en(scan_en), .gclk(address_clk));
  clock_gate u_data_gate (.clk(clk), .en(write), .test_en(scan_en), .gclk(data_clk));

  always_ff @(posedge address_clk) begin
    store_addr <= read_en ? read_addr : write_ptr;
  end

  always_ff @(posedge data_clk) begin
    store_wdata <= record;
  end

  // The two updates of one cycle never share a bank unless they share a word
  merged_word : assert property (@(posedge clk) disable iff (!rst_n)
    (record_on && cross_on && record_bank == cross_bank) |-> (row_col[5:1] == row_cross_col[5:1]));

endmodule
