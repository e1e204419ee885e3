// Scan unit of the compactor.
// A step takes one tile from each lane when all four queue heads hold tiles, and four ends close the scan.
// The first stage keeps the running crossing sum and record-free run of each lane row and the running slot
// total in lane order. The second stage writes the slots into the offset banks and pushes the headers.
module cmp_scan
  import aare_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             command,
  input  logic             start,
  input  logic [5:0]       width_m1,
  input  logic [15:0]      base,
  output logic             scan_done,

  input  logic [3:0]       head_valid,
  input  logic [3:0][1:0]  head_kind,
  input  logic [3:0][31:0] head_tile,
  output logic             pop,

  input  logic [5:0]       header_count,
  output logic [3:0]       header_valid,
  output logic [3:0][60:0] header_data,
  output logic [15:0]      header_total,

  output logic [3:0]       offset_write,
  output logic             offset_half,
  output logic [6:0]       offset_word,
  output logic [1:0]       offset_field,
  output logic [3:0][15:0] offset_slot
);

  logic             active;
  logic             tiles_ready;
  logic             ends_ready;
  logic             room;
  logic             step;
  logic             finish;

  logic             step_clk;
  logic [5:0]       column;
  logic [3:0]       lane_row;
  logic [15:0]      total;
  logic [3:0][15:0] backdrop;
  logic [3:0][6:0]  run;

  logic             first_column;
  logic             last_column;
  logic [3:0][15:0] count;
  logic [3:0][15:0] run_backdrop;
  logic [3:0][6:0]  run_length;
  logic [3:0][15:0] tile_backdrop;
  logic [3:0][6:0]  tile_run;
  logic [3:0]       has_records;
  logic [3:0]       span_needed;
  logic [3:0]       header_needed;
  logic [3:0][6:0]  header_length;
  logic [3:0][15:0] slot;
  logic [15:0]      step_total;
  logic [2:0]       step_headers;

  logic             write_clk;
  logic             write_valid;
  logic [2:0]       write_headers;
  logic [5:0]       write_column;
  logic [3:0]       write_lane_row;
  logic [3:0]       write_header;
  logic [3:0]       write_span;
  logic [3:0][6:0]  write_length;
  logic [3:0][9:0]  write_count;
  logic [3:0][15:0] write_slot;

  logic             total_clk;

  // Step control
  always_comb begin
    tiles_ready = 1'b1;
    ends_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      tiles_ready = tiles_ready && head_valid[k] && (head_kind[k] == KIND_TILE);
      ends_ready = ends_ready && head_valid[k] && (head_kind[k] == KIND_END);
    end
  end

  // The headers of the step in the second stage are not yet in the queue, so they count as taken.
  assign room = ({1'b0, header_count} + {4'b0, write_headers}) <= 7'd28;
  assign step = active && tiles_ready && room;
  assign finish = active && ends_ready;
  assign pop = step || finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;
      if (command)
        scan_done <= 1'b0;
      else if (finish)
        scan_done <= 1'b1;
    end
  end

  // Running sums of the step
  assign first_column = (column == 6'd0);
  assign last_column = (column == width_m1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count[k] = head_tile[k][15:0];
      run_backdrop[k] = first_column ? 16'd0 : backdrop[k];
      run_length[k] = first_column ? 7'd0 : run[k];
      tile_backdrop[k] = run_backdrop[k] + head_tile[k][31:16];
      has_records[k] = (count[k] != 16'd0);
      tile_run[k] = has_records[k] ? 7'd0 : run_length[k] + 7'd1;
      span_needed[k] = !has_records[k] && last_column && (tile_backdrop[k] != 16'd0);
      header_needed[k] = has_records[k] || span_needed[k];
      if (!has_records[k])
        header_length[k] = tile_run[k];
      else if (run_backdrop[k] != 16'd0)
        header_length[k] = run_length[k];
      else
        header_length[k] = 7'd0;
    end
  end

  assign slot[0] = total;
  assign slot[1] = total + count[0];
  assign slot[2] = total + count[0] + count[1];
  assign slot[3] = total + count[0] + count[1] + count[2];
  assign step_total = total + count[0] + count[1] + count[2] + count[3];
  assign step_headers = 3'(header_needed[0]) + 3'(header_needed[1]) + 3'(header_needed[2]) + 3'(header_needed[3]);

  clock_gate u_step_gate (
    .clk    (clk),
    .en     (step || start),
    .test_en(scan_en),
    .gclk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      column <= 6'd0;
      lane_row <= 4'd0;
      total <= base;
    end else begin
      column <= last_column ? 6'd0 : column + 6'd1;
      lane_row <= lane_row + 4'(last_column);
      total <= step_total;
      backdrop <= tile_backdrop;
      run <= tile_run;
    end
  end

  // Second stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_headers <= 3'd0;
    end else begin
      write_valid <= step;
      write_headers <= step ? step_headers : 3'd0;
    end
  end

  clock_gate u_write_gate (
    .clk    (clk),
    .en     (step),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_column <= column;
    write_lane_row <= lane_row;
    write_header <= header_needed;
    write_span <= span_needed;
    write_length <= header_length;
    for (int k = 0; k < 4; k++) begin
      write_count[k] <= count[k][9:0];
      write_slot[k] <= slot[k];
    end
  end

  // Offset writes
  always_comb begin
    for (int k = 0; k < 4; k++)
      offset_write[k] = write_valid && write_header[k] && !write_span[k];
  end

  assign offset_half = write_lane_row[3];
  assign offset_word = {write_lane_row[2:0], write_column[5:2]};
  assign offset_field = write_column[1:0];
  assign offset_slot = write_slot;

  // Headers as the header queue holds them
  // The backdrop registers already hold this step's sums, because the first stage only moves on a step.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      header_valid[k] = write_valid && write_header[k];
      if (write_span[k])
        header_data[k] = {HDR_SPAN[0], write_lane_row, 2'(k), write_column + 6'd1 - write_length[k][5:0],
                          write_length[k], 25'd0, backdrop[k]};
      else
        header_data[k] = {HDR_TILE[0], write_lane_row, 2'(k), write_column, write_length[k][5:0],
                          write_count[k], write_slot[k], backdrop[k]};
    end
  end

  // Headers of the pass
  clock_gate u_total_gate (
    .clk    (clk),
    .en     (start || write_valid),
    .test_en(scan_en),
    .gclk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (start)
      header_total <= 16'd0;
    else
      header_total <= header_total + 16'(write_headers);
  end

endmodule
