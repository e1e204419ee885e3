// Setup pipeline of the lane: five register stages from a raw segment to the
// walker's first row. We order the segment, look up the slope reciprocals,
// estimate the first lane row with a tile in the window from the segment's
// entry point, and form the exact boundary products of that row and the y
// terms of the column edges, so that a walker can take the segment with its
// first tile ready. Segments that can have no record and no crossing in this
// lane leave after stage 2, and a stop holds every stage.
module lane_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane_id,
  input  logic [7:0]         origin_x,
  input  logic [7:0]         origin_y,
  input  logic [5:0]         width_m1,
  input  logic [5:0]         height_m1,
  input  logic               hold,

  input  logic               in_valid,
  input  logic [63:0]        in_data,
  output logic               in_ready,
  output logic               empty,

  output logic               out_valid,
  input  logic               take,

  // Segment
  output logic [25:0]        slope,
  output logic [3:0]         shift,
  output logic [15:0]        adx,
  output logic               left,
  output logic               right,
  output logic               up,
  output logic signed [17:0] start_u,
  output logic signed [17:0] end_u,
  output logic [7:0]         start_frac,
  output logic [7:0]         end_frac,
  output logic [3:0]         first_j,
  output logic [3:0]         last_j,
  output logic [3:0]         start_j,
  output logic               first_is_start,
  output logic               last_is_end,
  output logic               skipped_rows,

  // Column edges: edge k, counted from the window's left edge for a segment
  // moving right and from its right edge for one moving left, has the
  // product 256 (edge_base + k edge_step) modulo 2^42
  output logic [33:0]        edge_base,
  output logic [33:0]        edge_step,

  // Top of lane row 0 less the segment's start y
  output logic signed [17:0] row_zero,

  // First row
  output logic               start_top_is_start,
  output logic [8:0]         row_ya,
  output logic [8:0]         row_yb,
  output logic [15:0]        row_band_low,
  output logic [15:0]        row_band_high,
  output logic [7:0]         row_upper_x,
  output logic [7:0]         row_lower_x,
  output logic               row_upper_inside,
  output logic               row_lower_inside,
  output logic [5:0]         row_first_col,
  output logic [6:0]         row_first_edge,
  output logic [5:0]         row_last_col,
  output logic               row_one_col,
  output logic               row_has_records,
  output logic               row_cross_left,
  output logic               row_cross_room,
  output logic [5:0]         row_cross_col,
  output logic               row_beyond,

  // Row after the first one
  output logic               next_valid,
  output logic               next_up,
  output logic [3:0]         next_j,
  output logic signed [43:0] next_top,
  output logic signed [43:0] next_bottom,

  // Row above the start row, where the upward walk begins
  output logic signed [43:0] above_top,
  output logic signed [43:0] above_bottom
);

  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic ready1;
  logic ready2;
  logic ready3;
  logic ready4;
  logic spare_valid;
  logic load1;
  logic load2;
  logic load3;
  logic load4;
  logic load5;
  logic head_load;
  logic keep2;

  // Stage handshakes
  // Stage 5 keeps a spare register, so that no earlier stage waits on the walkers' grants within a cycle.
  assign ready4 = !hold && (!valid4 || !spare_valid);
  assign ready3 = !hold && (!valid3 || ready4);
  assign ready2 = !hold && (!valid2 || !keep2 || ready3);
  assign ready1 = !hold && (!valid1 || ready2);
  assign in_ready = ready1;

  assign load1 = in_valid && ready1;
  assign load2 = valid1 && ready2;
  assign load3 = valid2 && keep2 && ready3;
  assign load4 = valid3 && ready4;
  assign load5 = valid4 && !spare_valid && !hold;
  assign head_load = !hold && (take || !valid5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (ready1) begin
        valid1 <= in_valid;
      end
      if (ready2) begin
        valid2 <= valid1;
      end
      if (ready3) begin
        valid3 <= valid2 && keep2;
      end
      if (ready4) begin
        valid4 <= valid3;
      end
      if (head_load) begin
        valid5 <= spare_valid || valid4;
      end
      if (!hold) begin
        spare_valid <= spare_valid ? !head_load : (valid4 && !head_load);
      end
    end
  end

  assign empty = !(valid1 || valid2 || valid3 || valid4 || valid5 || spare_valid);
  assign out_valid = valid5;

  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;
  logic clk5;

  clock_gate u_gate1 (.clk(clk), .en(load1), .test_en(scan_en), .gclk(clk1));
  clock_gate u_gate2 (.clk(clk), .en(load2), .test_en(scan_en), .gclk(clk2));
  clock_gate u_gate3 (.clk(clk), .en(load3), .test_en(scan_en), .gclk(clk3));
  clock_gate u_gate4 (.clk(clk), .en(load4), .test_en(scan_en), .gclk(clk4));
  clock_gate u_gate5 (.clk(clk), .en(load5), .test_en(scan_en), .gclk(clk5));

  // ---------------------------------------------------------------------------
  // Stage 1: order the end points so that y runs downward

  logic signed [15:0] x0;
  logic signed [15:0] y0;
  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic               swap;
  logic [15:0]        dy_forward;
  logic [15:0]        dy_reverse;
  logic signed [16:0] dx_forward;
  logic signed [16:0] dx_reverse;
  logic signed [16:0] dx_ordered;
  logic signed [17:0] window_left;
  logic signed [17:0] u0;
  logic signed [17:0] u1;

  assign x0 = in_data[15:0];
  assign y0 = in_data[31:16];
  assign x1 = in_data[47:32];
  assign y1 = in_data[63:48];
  assign swap = y1 < y0;
  assign dy_forward = 16'(y1 - y0);
  assign dy_reverse = 16'(y0 - y1);
  assign dx_forward = 17'(x1) - 17'(x0);
  assign dx_reverse = 17'(x0) - 17'(x1);
  assign dx_ordered = swap ? dx_reverse : dx_forward;
  assign window_left = 18'($signed({origin_x, 8'd0}));
  assign u0 = 18'(x0) - window_left;
  assign u1 = 18'(x1) - window_left;

  logic               s1_flat;
  logic               s1_up;
  logic [15:0]        s1_dy;
  logic [15:0]        s1_adx;
  logic               s1_right;
  logic               s1_left;
  logic signed [15:0] s1_ys;
  logic signed [15:0] s1_ye;
  logic signed [17:0] s1_us;
  logic signed [17:0] s1_ue;

  always_ff @(posedge clk1) begin
    s1_flat <= (y0 == y1);
    s1_up <= swap;
    s1_dy <= swap ? dy_reverse : dy_forward;
    s1_adx <= dx_forward[16] ? dx_reverse[15:0] : dx_forward[15:0];
    s1_right <= !dx_ordered[16] && (dx_ordered != 17'sd0);
    s1_left <= dx_ordered[16];
    s1_ys <= swap ? y1 : y0;
    s1_ye <= swap ? y0 : y1;
    s1_us <= swap ? u1 : u0;
    s1_ue <= swap ? u0 : u1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: reciprocals, lane rows of the segment, entry distance, drop test

  logic [3:0]         zeros_y;
  logic [3:0]         zeros_x;
  logic [9:0]         recip_y;
  logic [9:0]         recip_x;

  lane_recip u_recip_y (
    .value(s1_dy),
    .zeros(zeros_y),
    .recip(recip_y)
  );

  lane_recip u_recip_x (
    .value(s1_adx),
    .zeros(zeros_x),
    .recip(recip_x)
  );

  logic signed [15:0] ye_last;
  logic signed [9:0]  window_top;
  logic signed [9:0]  row_low;
  logic signed [9:0]  row_high;
  logic signed [9:0]  row_from;
  logic signed [9:0]  row_to;
  logic signed [9:0]  row_first;
  logic signed [9:0]  row_last;
  logic [16:0]        bottom_first;
  logic               no_rows;
  logic               first_start;
  logic               last_end;
  logic signed [17:0] entry_left;
  logic signed [17:0] entry_right;
  logic signed [17:0] entry;
  logic               enters;
  logic signed [9:0]  low_col;
  logic signed [17:0] high_u;
  logic               all_right;
  logic               all_left;
  logic               crossed_rows;
  logic signed [17:0] edge_distance;

  assign ye_last = s1_ye - 16'sd1;
  assign window_top = 10'($signed(origin_y));
  assign row_low = 10'($signed(s1_ys[15:8])) - window_top;
  assign row_high = 10'($signed(ye_last[15:8])) - window_top;

  // First and last window rows of the lane that the segment touches
  assign row_from = (row_low < 10'sd0) ? 10'sd0 : row_low;
  assign row_to = (row_high > $signed({4'b0000, height_m1})) ? $signed({4'b0000, height_m1}) : row_high;
  assign row_first = row_from + $signed({8'd0, lane_id - row_from[1:0]});
  assign row_last = row_to - $signed({8'd0, row_to[1:0] - lane_id});
  assign no_rows = row_first > row_last;
  assign first_start = (row_first == row_low);
  assign last_end = (row_last == row_high);

  // Bottom of the first lane row relative to the segment start, at least 1
  assign bottom_first = 17'({row_first - row_low + 10'sd1, 8'd0} - {10'd0, s1_ys[7:0]});

  // Distance in x from the start to the window edge that the segment moves towards
  assign entry_left = -s1_us;
  assign entry_right = s1_us - $signed({4'b0000, width_m1, 8'hff});
  assign entry = s1_right ? entry_left : entry_right;
  assign enters = (s1_right || s1_left) && (entry > 18'sd0) && (entry <= $signed({2'b00, s1_adx}));

  // Signed distance from the start to the window's left edge for a segment moving right, or to its right edge
  assign edge_distance = s1_right ? entry_left : s1_us - $signed({3'b000, {1'b0, width_m1} + 7'd1, 8'd0});

  // Segments outside the window's columns
  assign low_col = s1_left ? s1_ue[17:8] : s1_us[17:8];
  assign high_u = s1_left ? s1_us : s1_ue;
  assign all_right = low_col > $signed({4'b0000, width_m1});
  assign all_left = high_u < 18'sd0;
  assign crossed_rows = (row_last != row_first) || !first_start || (s1_ys[7:0] == 8'd0);

  logic               s2_flat;
  logic               s2_no_rows;
  logic               s2_all_right;
  logic               s2_all_left;
  logic               s2_crossed_rows;
  logic [9:0]         s2_recip_y;
  logic [9:0]         s2_recip_x;
  logic [3:0]         s2_shift;
  logic [3:0]         s2_zeros_x;
  logic [15:0]        s2_adx;
  logic [15:0]        s2_dy;
  logic [15:0]        s2_entry;
  logic               s2_enters;
  logic signed [17:0] s2_edge_distance;
  logic [16:0]        s2_bottom_first;
  logic [3:0]         s2_first_j;
  logic [3:0]         s2_last_j;
  logic               s2_first_start;
  logic               s2_last_end;
  logic signed [17:0] s2_us;
  logic signed [17:0] s2_ue;
  logic               s2_right;
  logic               s2_left;
  logic               s2_up;
  logic [7:0]         s2_start_frac;
  logic [7:0]         s2_end_frac;

  always_ff @(posedge clk2) begin
    s2_flat <= s1_flat;
    s2_no_rows <= no_rows;
    s2_all_right <= all_right;
    s2_all_left <= all_left;
    s2_crossed_rows <= crossed_rows;
    s2_recip_y <= recip_y;
    s2_recip_x <= recip_x;
    s2_shift <= 4'd15 - zeros_y;
    s2_zeros_x <= zeros_x;
    s2_adx <= s1_adx;
    s2_dy <= s1_dy;
    s2_entry <= entry[15:0] << zeros_x;
    s2_enters <= enters;
    s2_edge_distance <= edge_distance;
    s2_bottom_first <= bottom_first;
    s2_first_j <= row_first[5:2];
    s2_last_j <= row_last[5:2];
    s2_first_start <= first_start;
    s2_last_end <= last_end;
    s2_us <= s1_us;
    s2_ue <= s1_ue;
    s2_right <= s1_right;
    s2_left <= s1_left;
    s2_up <= s1_up;
    s2_start_frac <= s1_ys[7:0];
    s2_end_frac <= ye_last[7:0];
  end

  assign keep2 = !s2_flat && !s2_no_rows && !s2_all_right && !(s2_all_left && !s2_crossed_rows);

  // ---------------------------------------------------------------------------
  // Stage 3: slopes and the entry point as a fraction of the segment's width

  logic [25:0] slope_full;
  logic [25:0] y_slope_full;
  logic [12:0] fraction;
  logic [12:0] fraction_top;

  assign slope_full = 26'(s2_adx * s2_recip_y);
  assign y_slope_full = 26'(s2_dy * s2_recip_x);
  assign fraction = 13'((26'(s2_entry * s2_recip_x)) >> 13);

  // Take 1/256 off the fraction so that the estimate errs towards an earlier row
  assign fraction_top = fraction - {8'd0, fraction[12:8]};

  logic [25:0]        s3_slope;
  logic [25:0]        s3_y_slope;
  logic [12:0]        s3_fraction;
  logic               s3_enters;
  logic [3:0]         s3_shift;
  logic [3:0]         s3_zeros_x;
  logic [15:0]        s3_adx;
  logic [15:0]        s3_dy;
  logic [16:0]        s3_bottom_first;
  logic signed [17:0] s3_entry_base;
  logic signed [17:0] s3_edge_distance;
  logic signed [17:0] s3_row_zero;
  logic [3:0]         s3_first_j;
  logic [3:0]         s3_last_j;
  logic [3:0]         s3_rows_m1;
  logic               s3_first_start;
  logic               s3_last_end;
  logic signed [17:0] s3_us;
  logic signed [17:0] s3_ue;
  logic               s3_right;
  logic               s3_left;
  logic               s3_up;
  logic [7:0]         s3_start_frac;
  logic [7:0]         s3_end_frac;

  always_ff @(posedge clk3) begin
    s3_slope <= slope_full;
    s3_y_slope <= y_slope_full;
    s3_fraction <= fraction_top;
    s3_enters <= s2_enters;
    s3_shift <= s2_shift;
    s3_zeros_x <= s2_zeros_x;
    s3_adx <= s2_adx;
    s3_dy <= s2_dy;
    s3_bottom_first <= s2_bottom_first;
    s3_entry_base <= $signed({1'b0, s2_bottom_first}) - 18'sd1021;
    s3_edge_distance <= s2_edge_distance;
    s3_row_zero <= $signed({1'b0, s2_bottom_first}) - 18'sd256 - $signed({4'd0, s2_first_j, 10'd0});
    s3_first_j <= s2_first_j;
    s3_last_j <= s2_last_j;
    s3_rows_m1 <= s2_last_j - s2_first_j;
    s3_first_start <= s2_first_start;
    s3_last_end <= s2_last_end;
    s3_us <= s2_us;
    s3_ue <= s2_ue;
    s3_right <= s2_right;
    s3_left <= s2_left;
    s3_up <= s2_up;
    s3_start_frac <= s2_start_frac;
    s3_end_frac <= s2_end_frac;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: products at the first lane row and at the window edge, and the
  // number of lane rows to skip

  logic [42:0]        product_first;
  logic signed [41:0] edge_product;
  logic signed [30:0] entry_rows;
  logic signed [9:0]  skip_raw;
  logic [3:0]         skip;

  assign product_first = 43'(s3_bottom_first * s3_slope);
  assign edge_product = s3_edge_distance * $signed({1'b0, s3_y_slope});

  // Own row i ends 1024 i below the first own row's bottom. We take the first that reaches the
  // entry point, ceil((entry - bottom - 2) / 1024), with the product in units of 1/4096.
  assign entry_rows = $signed({2'b00, 29'(s3_fraction * s3_dy)}) - $signed({s3_entry_base[17], s3_entry_base, 12'd0});
  assign skip_raw = 10'(entry_rows >>> 22);

  always_comb begin
    if (!s3_enters || skip_raw < 10'sd0) begin
      skip = 4'd0;
    end else if (skip_raw > $signed({6'd0, s3_rows_m1})) begin
      skip = s3_rows_m1;
    end else begin
      skip = skip_raw[3:0];
    end
  end

  logic [42:0]        s4_product_first;
  logic [41:0]        s4_edge_product;
  logic [25:0]        s4_y_slope;
  logic [3:0]         s4_zeros_x;
  logic signed [17:0] s4_row_zero;
  logic [3:0]         s4_skip;
  logic [25:0]        s4_slope;
  logic [3:0]         s4_shift;
  logic [15:0]        s4_adx;
  logic [3:0]         s4_first_j;
  logic [3:0]         s4_last_j;
  logic [3:0]         s4_rows_m1;
  logic               s4_first_start;
  logic               s4_last_end;
  logic signed [17:0] s4_us;
  logic signed [17:0] s4_ue;
  logic               s4_right;
  logic               s4_left;
  logic               s4_up;
  logic [7:0]         s4_start_frac;
  logic [7:0]         s4_end_frac;

  always_ff @(posedge clk4) begin
    s4_product_first <= product_first;
    s4_edge_product <= edge_product;
    s4_y_slope <= s3_y_slope;
    s4_zeros_x <= s3_zeros_x;
    s4_row_zero <= s3_row_zero;
    s4_skip <= skip;
    s4_slope <= s3_slope;
    s4_shift <= s3_shift;
    s4_adx <= s3_adx;
    s4_first_j <= s3_first_j;
    s4_last_j <= s3_last_j;
    s4_rows_m1 <= s3_rows_m1;
    s4_first_start <= s3_first_start;
    s4_last_end <= s3_last_end;
    s4_us <= s3_us;
    s4_ue <= s3_ue;
    s4_right <= s3_right;
    s4_left <= s3_left;
    s4_up <= s3_up;
    s4_start_frac <= s3_start_frac;
    s4_end_frac <= s3_end_frac;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: products at the top and bottom of the start row, and the edge terms

  logic [29:0]        skip_product;
  logic signed [43:0] stage_bottom;
  logic signed [43:0] stage_top;
  logic [41:0]        window_product;
  logic [33:0]        step_product;

  assign skip_product = 30'(s4_skip * s4_slope);
  assign stage_bottom = $signed({1'b0, s4_product_first}) + $signed({4'd0, skip_product, 10'd0});
  assign stage_top = stage_bottom - $signed({10'd0, s4_slope, 8'd0});

  // The y slope scaled by 2^nx, so that every edge shares the shift of 25
  // Only products below 2^42 are ever used, so the terms wrap modulo 2^42. The step's low 8 bits are zero.
  assign window_product = s4_edge_product << s4_zeros_x;
  assign step_product = 34'({8'd0, s4_y_slope} << s4_zeros_x);

  typedef struct packed {
    logic signed [43:0] top;
    logic signed [43:0] bottom;
    logic               next_down;
    logic [3:0]         start_j;
    logic               top_is_start;
    logic               bottom_is_end;
    logic               skipped_rows;
    logic [25:0]        slope;
    logic [3:0]         shift;
    logic [15:0]        adx;
    logic [3:0]         first_j;
    logic [3:0]         last_j;
    logic               first_is_start;
    logic               last_is_end;
    logic signed [17:0] start_u;
    logic signed [17:0] end_u;
    logic               right;
    logic               left;
    logic               up;
    logic [7:0]         start_frac;
    logic [7:0]         end_frac;
    logic [33:0]        edge_base;
    logic [33:0]        edge_step;
    logic signed [17:0] row_zero;
  } head_t;

  head_t stage5_in;
  head_t spare;
  head_t head_in;
  head_t head;

  always_comb begin
    stage5_in.top = stage_top;
    stage5_in.bottom = stage_bottom;
    stage5_in.next_down = s4_skip != s4_rows_m1;
    stage5_in.start_j = s4_first_j + s4_skip;
    stage5_in.top_is_start = (s4_skip == 4'd0) && s4_first_start;
    stage5_in.bottom_is_end = (s4_skip == s4_rows_m1) && s4_last_end;
    stage5_in.skipped_rows = s4_skip != 4'd0;
    stage5_in.slope = s4_slope;
    stage5_in.shift = s4_shift;
    stage5_in.adx = s4_adx;
    stage5_in.first_j = s4_first_j;
    stage5_in.last_j = s4_last_j;
    stage5_in.first_is_start = s4_first_start;
    stage5_in.last_is_end = s4_last_end;
    stage5_in.start_u = s4_us;
    stage5_in.end_u = s4_ue;
    stage5_in.right = s4_right;
    stage5_in.left = s4_left;
    stage5_in.up = s4_up;
    stage5_in.start_frac = s4_start_frac;
    stage5_in.end_frac = s4_end_frac;
    stage5_in.edge_base = 34'(window_product >> 8);
    stage5_in.edge_step = step_product;
    stage5_in.row_zero = s4_row_zero;
  end

  always_ff @(posedge clk5) begin
    spare <= stage5_in;
  end

  assign head_in = spare_valid ? spare : stage5_in;

  // The head loads under the walkers' take, which comes too late for a clock gate enable
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_in;
    end
  end

  assign slope = head.slope;
  assign shift = head.shift;
  assign adx = head.adx;
  assign left = head.left;
  assign right = head.right;
  assign up = head.up;
  assign start_u = head.start_u;
  assign end_u = head.end_u;
  assign start_frac = head.start_frac;
  assign end_frac = head.end_frac;
  assign first_j = head.first_j;
  assign last_j = head.last_j;
  assign start_j = head.start_j;
  assign first_is_start = head.first_is_start;
  assign last_is_end = head.last_is_end;
  assign skipped_rows = head.skipped_rows;
  assign start_top_is_start = head.top_is_start;
  assign edge_base = head.edge_base;
  assign edge_step = head.edge_step;
  assign row_zero = head.row_zero;

  // ---------------------------------------------------------------------------
  // Start row for the walker, and the row that follows it

  lane_row u_row (
    .product_top   (head.top[42:0]),
    .product_bottom(head.bottom[42:0]),
    .shift         (head.shift),
    .adx           (head.adx),
    .left          (head.left),
    .start_u       (head.start_u),
    .end_u         (head.end_u),
    .top_is_start  (head.top_is_start),
    .bottom_is_end (head.bottom_is_end),
    .width_m1      (width_m1),
    .upper_x       (row_upper_x),
    .lower_x       (row_lower_x),
    .upper_inside  (row_upper_inside),
    .lower_inside  (row_lower_inside),
    .first_col     (row_first_col),
    .first_edge    (row_first_edge),
    .last_col      (row_last_col),
    .one_col       (row_one_col),
    .has_records   (row_has_records),
    .cross_left    (row_cross_left),
    .cross_room    (row_cross_room),
    .cross_col     (row_cross_col),
    .beyond        (row_beyond)
  );

  // Row band in the tile (ya, yb) and relative to the segment start (low, high)
  logic signed [17:0] start_row_top;

  assign row_ya = head.top_is_start ? {1'b0, head.start_frac} : 9'd0;
  assign row_yb = head.bottom_is_end ? {1'b0, head.end_frac} + 9'd1 : 9'd256;
  assign start_row_top = head.row_zero + $signed({4'd0, head.start_j, 10'd0});
  assign row_band_low = 16'(start_row_top + $signed({9'd0, row_ya}));
  assign row_band_high = 16'(start_row_top + $signed({9'd0, row_yb}));

  logic signed [43:0] row_step;
  logic signed [43:0] below_top;
  logic signed [43:0] below_bottom;

  assign row_step = $signed({8'd0, head.slope, 10'd0});
  assign below_top = head.top + row_step;
  assign below_bottom = head.bottom + row_step;
  assign above_top = head.top - row_step;
  assign above_bottom = head.bottom - row_step;
  assign next_valid = head.next_down || head.skipped_rows;
  assign next_up = !head.next_down;
  assign next_j = head.next_down ? head.start_j + 4'd1 : head.start_j - 4'd1;
  assign next_top = head.next_down ? below_top : above_top;
  assign next_bottom = head.next_down ? below_bottom : above_bottom;

endmodule
