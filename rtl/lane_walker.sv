// Walker of the lane: steps one segment across the lane's rows, one tile a
// cycle while the arbiter grants it, and writes a record per tile into its
// own store. It starts at the row that setup chose, walks down to the last
// lane row and then up through the rows above the start. The next row's
// boundary products are kept ahead in a register, so a row change costs no
// cycle, and the next segment is taken in the cycle of the last update.
// Where a tile ends on a column edge, y comes from that edge's product, one
// small multiply a cycle, and the next tile starts from the same point. A
// row's crossing goes out with its first record that has height, into the
// tile right of that record.
module lane_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane_id,
  input  logic [5:0]         width_m1,
  input  logic               halt,

  // Segment from setup
  input  logic               take,
  input  logic [25:0]        seg_slope,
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
  input  logic [33:0]        seg_edge_base,
  input  logic [33:0]        seg_edge_step,
  input  logic signed [17:0] seg_row_zero,
  input  logic signed [43:0] seg_above_top,
  input  logic signed [43:0] seg_above_bottom,
  input  logic               seg_top_is_start,
  input  logic [8:0]         seg_ya,
  input  logic [8:0]         seg_yb,
  input  logic [15:0]        seg_low,
  input  logic [15:0]        seg_high,
  input  logic [7:0]         seg_upper_x,
  input  logic [7:0]         seg_lower_x,
  input  logic               seg_upper_inside,
  input  logic               seg_lower_inside,
  input  logic [5:0]         seg_first_col,
  input  logic [6:0]         seg_first_edge,
  input  logic [5:0]         seg_last_col,
  input  logic               seg_one_col,
  input  logic               seg_has_records,
  input  logic               seg_cross_left,
  input  logic               seg_cross_room,
  input  logic [5:0]         seg_cross_col,
  input  logic               seg_beyond,
  input  logic               seg_next_valid,
  input  logic               seg_next_up,
  input  logic [3:0]         seg_next_j,
  input  logic signed [43:0] seg_next_top,
  input  logic signed [43:0] seg_next_bottom,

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

  logic [25:0]        slope;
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
  logic [33:0]        edge_base;
  logic [33:0]        edge_step;
  logic signed [17:0] row_zero;
  logic signed [43:0] above_top;
  logic signed [43:0] above_bottom;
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
    edge_base <= seg_edge_base;
    edge_step <= seg_edge_step;
    row_zero <= seg_row_zero;
    above_top <= seg_above_top;
    above_bottom <= seg_above_bottom;
  end

  // ---------------------------------------------------------------------------
  // Next row: boundary products and row flags

  logic               next_valid;
  logic               next_up;
  logic [3:0]         next_j;
  logic signed [43:0] next_top;
  logic signed [43:0] next_bottom;
  logic               next_top_is_start;
  logic               next_bottom_is_end;

  logic [7:0]         next_upper_x;
  logic [7:0]         next_lower_x;
  logic               next_upper_inside;
  logic               next_lower_inside;
  logic [5:0]         next_first_col;
  logic [6:0]         next_first_edge;
  logic [5:0]         next_last_col;
  logic               next_one_col;
  logic               next_has_records;
  logic               next_cross_left;
  logic               next_cross_room;
  logic [5:0]         next_cross_col;
  logic               next_beyond;

  lane_row u_row (
    .product_top   (next_top[42:0]),
    .product_bottom(next_bottom[42:0]),
    .shift         (shift),
    .adx           (adx),
    .left          (left),
    .start_u       (start_u),
    .end_u         (end_u),
    .top_is_start  (next_top_is_start),
    .bottom_is_end (next_bottom_is_end),
    .width_m1      (width_m1),
    .upper_x       (next_upper_x),
    .lower_x       (next_lower_x),
    .upper_inside  (next_upper_inside),
    .lower_inside  (next_lower_inside),
    .first_col     (next_first_col),
    .first_edge    (next_first_edge),
    .last_col      (next_last_col),
    .one_col       (next_one_col),
    .has_records   (next_has_records),
    .cross_left    (next_cross_left),
    .cross_room    (next_cross_room),
    .cross_col     (next_cross_col),
    .beyond        (next_beyond)
  );

  // ---------------------------------------------------------------------------
  // Current row

  logic               row_valid;
  logic [3:0]         row_j;
  logic [7:0]         row_upper_x;
  logic [7:0]         row_lower_x;
  logic               row_upper_inside;
  logic               row_lower_inside;
  logic               row_first;
  logic [15:0]        row_low;
  logic [15:0]        row_high;
  logic [5:0]         row_col;
  logic [6:0]         row_edge;
  logic [5:0]         row_end_col;
  logic               row_at_end;
  logic               row_down;
  logic               row_has_records;
  logic               row_cross;
  logic               cross_wait;
  logic [5:0]         row_cross_col;
  logic               record_flat;
  logic [8:0]         row_ya;
  logic [8:0]         row_yb;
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
  logic [7:0]         load_upper_x;
  logic [7:0]         load_lower_x;
  logic               load_upper_inside;
  logic               load_lower_inside;
  logic [5:0]         load_first_col;
  logic [6:0]         load_first_edge;
  logic [5:0]         load_last_col;
  logic               load_one_col;
  logic               load_has_records;
  logic               load_cross_left;
  logic               load_cross_room;
  logic [5:0]         load_cross_col;
  logic               load_beyond;
  logic               load_top_is_start;
  logic [3:0]         load_j;
  logic               load_up;
  logic               load_left;
  logic               load_right;
  logic [7:0]         load_start_frac;
  logic [3:0]         load_first_j;
  logic [3:0]         load_last_j;
  logic               load_skipped;

  assign load_upper_x = take ? seg_upper_x : next_upper_x;
  assign load_lower_x = take ? seg_lower_x : next_lower_x;
  assign load_upper_inside = take ? seg_upper_inside : next_upper_inside;
  assign load_lower_inside = take ? seg_lower_inside : next_lower_inside;
  assign load_first_col = take ? seg_first_col : next_first_col;
  assign load_first_edge = take ? seg_first_edge : next_first_edge;
  assign load_last_col = take ? seg_last_col : next_last_col;
  assign load_one_col = take ? seg_one_col : next_one_col;
  assign load_has_records = take ? seg_has_records : next_has_records;
  assign load_cross_left = take ? seg_cross_left : next_cross_left;
  assign load_cross_room = take ? seg_cross_room : next_cross_room;
  assign load_cross_col = take ? seg_cross_col : next_cross_col;
  assign load_beyond = take ? seg_beyond : next_beyond;
  assign load_top_is_start = take ? seg_top_is_start : next_top_is_start;
  assign load_j = take ? seg_start_j : next_j;
  assign load_up = take ? 1'b0 : next_up;
  assign load_left = take ? seg_left : left;
  assign load_right = take ? seg_right : right;
  assign load_start_frac = take ? seg_start_frac : start_frac;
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

  // Row band in the tile (ya, yb) and relative to the segment start (low, high), formed ahead of the take
  logic [8:0]         next_ya;
  logic [8:0]         next_yb;
  logic signed [17:0] next_row_top;
  logic [15:0]        next_low;
  logic [15:0]        next_high;
  logic [8:0]         load_ya;
  logic [8:0]         load_yb;
  logic [15:0]        load_low;
  logic [15:0]        load_high;

  assign next_ya = next_top_is_start ? {1'b0, start_frac} : 9'd0;
  assign next_yb = next_bottom_is_end ? {1'b0, end_frac} + 9'd1 : 9'd256;
  assign next_row_top = row_zero + $signed({4'd0, next_j, 10'd0});
  assign next_low = 16'(next_row_top + $signed({9'd0, next_ya}));
  assign next_high = 16'(next_row_top + $signed({9'd0, next_yb}));
  assign load_ya = take ? seg_ya : next_ya;
  assign load_yb = take ? seg_yb : next_yb;
  assign load_low = take ? seg_low : next_low;
  assign load_high = take ? seg_high : next_high;

  // Crossing of the row
  // A row part that enters the window from a side has had height outside it unless y at the window edge is
  // still ya. Then it crosses into tile 0 from the left or not at all from the right, else its records decide.
  logic [16:0] load_edge_offset;
  logic        load_edge_flat;
  logic        load_settled;
  logic        load_wait;

  assign load_edge_offset = take ? seg_edge_base[33:17] : edge_base[33:17];
  assign load_edge_flat = load_edge_offset <= {1'b0, load_low};
  assign load_settled = load_cross_left && !(load_has_records && load_edge_flat);
  assign load_wait = load_has_records && (load_upper_inside || load_edge_flat);

  logic row_clk;

  clock_gate u_row_gate (.clk(clk), .en(row_load), .test_en(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    row_j <= load_j;
    row_upper_x <= load_upper_x;
    row_lower_x <= load_lower_x;
    row_upper_inside <= load_upper_inside;
    row_lower_inside <= load_lower_inside;
    row_low <= load_low;
    row_high <= load_high;
    row_end_col <= load_last_col;
    row_down <= load_left;
    row_has_records <= load_has_records;
    row_ya <= load_ya;
    row_yb <= load_yb;
    row_last <= load_terminal ? !(!load_up && load_skipped) : !load_next_exists;
    row_jump <= load_terminal && !load_up && load_skipped && !load_down_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row_valid <= 1'b0;
      row_cross <= 1'b0;
      cross_wait <= 1'b0;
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
      // The first record with height settles the crossing
      if (row_load) begin
        row_cross <= load_crossed && (load_settled || (load_wait && load_cross_room));
        cross_wait <= load_crossed && load_wait;
      end else if (grant) begin
        row_cross <= cross_wait && record_flat && !row_final && (step_col != width_m1);
        cross_wait <= cross_wait && record_flat && !row_final;
      end
    end
  end

  logic [5:0] step_col;

  assign step_col = row_down ? row_col - 6'd1 : row_col + 6'd1;

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_col <= load_first_col;
      row_edge <= load_first_edge;
      row_at_end <= load_one_col;
      row_first <= 1'b1;
      row_cross_col <= load_settled ? 6'd0 : load_cross_col;
    end else if (grant && row_has_records && !row_done) begin
      row_col <= step_col;
      row_edge <= row_edge + 7'd1;
      row_at_end <= (step_col == row_end_col);
      row_first <= 1'b0;
      row_cross_col <= step_col + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Advance the next-row products

  // The upward walk starts from the products of the row above the start row
  logic               use_above;
  logic signed [43:0] row_step;
  logic signed [43:0] stepped_top;
  logic signed [43:0] stepped_bottom;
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
  logic       cross_exit;
  logic       cross_count;
  logic       cross_high;
  logic [1:0] record_bank;
  logic [1:0] cross_bank;

  assign record_on = row_valid && row_has_records;
  assign cross_on = row_valid && row_cross;

  // While the crossing waits, the bank of tile c + 1 is asked for with each record, and the record's late
  // height flag only sets the increment, so it stays off the request. The last record of a row has height
  // unless the row leaves the window, and one that leaves to the left crosses into tile 0 when it has none.
  assign cross_exit = cross_wait && row_at_end && row_down && !row_lower_inside;
  assign cross_count = !cross_wait || (row_at_end && row_lower_inside)
                    || (cross_exit ? (record_flat || (width_m1 != 6'd0)) : !record_flat);
  assign cross_high = row_cross_col[0] && !(cross_exit && record_flat);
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
      bank_inc[b][1] = cross_here && !cross_high && cross_count;
      bank_inc[b][2] = cross_here && !cross_high && cross_count && up;
      bank_inc[b][3] = record_here && row_col[0];
      bank_inc[b][4] = cross_here && cross_high && cross_count;
      bank_inc[b][5] = cross_here && cross_high && cross_count && up;
    end
  end

  // ---------------------------------------------------------------------------
  // End points of the tile

  // y at a column edge, cut to the row band, in the tile's own coordinates
  function automatic logic [8:0] band_y(input logic [16:0] offset, input logic [15:0] low,
                                        input logic [15:0] high, input logic [8:0] ya, input logic [8:0] yb,
                                        input logic [8:0] base);
    if (offset < {1'b0, low}) begin
      return ya;
    end else if (offset > {1'b0, high}) begin
      return yb;
    end else begin
      return offset[8:0] + base;
    end
  endfunction

  // The tile leaves by edge row_edge, counted as setup counts the edges
  logic [33:0] exit_product;
  logic [8:0]  band_base;
  logic [8:0]  exit_y;
  logic [8:0]  edge_y;
  logic [8:0]  y_prev;
  logic [8:0]  x_in;
  logic [8:0]  y_in;
  logic [8:0]  x_out;
  logic [8:0]  y_out;
  logic [63:0] record;

  assign exit_product = edge_base + 34'(row_edge * edge_step);
  assign band_base = 9'(-row_zero);
  assign exit_y = band_y(17'(exit_product >> 17), row_low, row_high, row_ya, row_yb, band_base);
  assign edge_y = band_y(17'(edge_base >> 17), row_low, row_high, row_ya, row_yb, band_base);

  // While the row's crossing waits, the record enters at ya, so it has no height when it leaves at ya too
  assign record_flat = 17'(exit_product >> 17) <= {1'b0, row_low};

  always_comb begin
    if (row_first && row_upper_inside) begin
      x_in = {1'b0, row_upper_x};
      y_in = row_ya;
    end else begin
      x_in = row_down ? 9'd256 : 9'd0;
      y_in = row_first ? edge_y : y_prev;
    end
    if (row_at_end && row_lower_inside) begin
      x_out = {1'b0, row_lower_x};
      y_out = row_yb;
    end else begin
      x_out = row_down ? 9'd0 : 9'd256;
      y_out = exit_y;
    end
  end

  assign record = {row_j, lane_id, row_col, up, x_in, y_in, x_out, y_out, 15'd0};

  // ---------------------------------------------------------------------------
  // Record store port: written while binning, read while scattering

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
    y_prev <= y_out;
  end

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

  // The two updates of one cycle never share a bank unless they share a word
  merged_word : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (record_on && cross_on && record_bank == cross_bank) |-> (row_col[5:1] == row_cross_col[5:1]));
`endif

endmodule
