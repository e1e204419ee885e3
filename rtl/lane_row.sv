// Column range, crossing and end points of one row of a segment
module lane_row (
  input  logic [42:0]        product_top,
  input  logic [42:0]        product_bottom,
  input  logic [3:0]         shift,
  input  logic [15:0]        adx,
  input  logic               left,
  input  logic signed [17:0] start_u,
  input  logic signed [17:0] end_u,
  input  logic               top_is_start,
  input  logic               bottom_is_end,
  input  logic [5:0]         width_m1,
  output logic [7:0]         upper_x,
  output logic [7:0]         lower_x,
  output logic               upper_inside,
  output logic               lower_inside,
  output logic [5:0]         first_col,
  output logic [6:0]         first_edge,
  output logic [5:0]         last_col,
  output logic               one_col,
  output logic               has_records,
  output logic               cross_left,
  output logic               cross_room,
  output logic [5:0]         cross_col,
  output logic               beyond
);

  logic [32:0]        quotient_top;
  logic [32:0]        quotient_bottom;
  logic               over_top;
  logic               over_bottom;
  logic signed [17:0] offset_top;
  logic signed [17:0] offset_bottom;
  logic signed [17:0] moved_top;
  logic signed [17:0] moved_bottom;
  logic signed [17:0] point_upper;
  logic signed [17:0] point_lower;
  logic signed [9:0]  col_upper;
  logic signed [9:0]  col_lower;
  logic signed [9:0]  col_low;
  logic signed [9:0]  col_high;
  logic signed [9:0]  last_window_col;

  // x offsets at the row boundaries
  // A top product is negative only in the segment's first row, whose top point is the start itself.
  assign quotient_top = 33'(product_top >> (6'd10 + 6'(shift)));
  assign quotient_bottom = 33'(product_bottom >> (6'd10 + 6'(shift)));
  assign over_top = quotient_top > 33'(adx);
  assign over_bottom = quotient_bottom > 33'(adx);

  // End points relative to the window's left edge, where an offset past adx stands for the segment's end
  assign offset_top = $signed({1'b0, quotient_top[16:0]});
  assign offset_bottom = $signed({1'b0, quotient_bottom[16:0]});
  assign moved_top = left ? start_u - offset_top : start_u + offset_top;
  assign moved_bottom = left ? start_u - offset_bottom : start_u + offset_bottom;
  assign point_upper = top_is_start ? start_u : (over_top ? end_u : moved_top);
  assign point_lower = (bottom_is_end || over_bottom) ? end_u : moved_bottom;
  assign upper_x = point_upper[7:0];
  assign lower_x = point_lower[7:0];

  // Columns
  assign col_upper = point_upper[17:8];
  assign col_lower = point_lower[17:8];
  assign col_low = left ? col_lower : col_upper;
  assign col_high = left ? col_upper : col_lower;
  assign last_window_col = $signed({4'b0000, width_m1});

  assign has_records = (col_high >= 10'sd0) && (col_low <= last_window_col);
  // In a window one column wide, a row that enters and leaves it through its side edges is one column too
  assign one_col = (col_upper == col_lower) || (col_high <= 10'sd0) || (col_low >= last_window_col) || (width_m1 == 6'd0);
  assign beyond = col_low > last_window_col;
  assign upper_inside = (col_upper >= 10'sd0) && (col_upper <= last_window_col);
  assign lower_inside = (col_lower >= 10'sd0) && (col_lower <= last_window_col);

  // The first column leaves by edge c + 1 from the window's left edge when the segment moves right, and by
  // edge W - c from its right edge when it moves left.
  logic [6:0] edge_right;
  logic [6:0] edge_left;

  assign edge_right = {1'b0, col_upper[5:0]} + 7'd1;
  assign edge_left = {1'b0, width_m1} + 7'd1 - {1'b0, col_upper[5:0]};

  always_comb begin
    if (col_upper < 10'sd0) begin
      first_col = 6'd0;
      first_edge = left ? {1'b0, width_m1} + 7'd1 : 7'd1;
      cross_col = 6'd1;
    end else if (col_upper > last_window_col) begin
      first_col = width_m1;
      first_edge = left ? 7'd1 : {1'b0, width_m1} + 7'd1;
      cross_col = width_m1 + 6'd1;
    end else begin
      first_col = col_upper[5:0];
      first_edge = left ? edge_left : edge_right;
      cross_col = edge_right[5:0];
    end
  end

  always_comb begin
    if (col_lower < 10'sd0) begin
      last_col = 6'd0;
    end else if (col_lower > last_window_col) begin
      last_col = width_m1;
    end else begin
      last_col = col_lower[5:0];
    end
  end

  // Crossing at the row's top edge
  // A window one column wide takes a crossing only from a row part that leaves it to the left.
  assign cross_left = col_upper < 10'sd0;
  assign cross_room = (width_m1 == 6'd0) ? (left && (col_lower < 10'sd0)) : (col_upper < last_window_col);

endmodule
