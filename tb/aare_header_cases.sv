`timescale 1ns/1ps
// Writes the header load cases of tests/cases from the reference model
module aare_header_cases;
  import aare_ref_pkg::*;

  // Records of one lane that no store can fill: a walker's store is full at its 256th record
  localparam int LANE_RECORDS_MAX = STORE_DEPTH - 1;

  string folder = "tests/cases";
  int    depth = HEADER_QUEUE;
  int    errors = 0;

  // Passes of the case being written
  string    pass_name[$];
  string    pass_note[$];
  segment_t pass_segments[$][$];

  function automatic segment_t make_segment(int x0, int y0, int x1, int y1);
    segment_t s;
    s.x0 = x0;
    s.y0 = y0;
    s.x1 = x1;
    s.y1 = y1;
    s.path_end = 0;
    return s;
  endfunction

  function automatic void start_pass(string name, string note);
    segment_t none[$];
    pass_name.push_back(name);
    pass_note.push_back(note);
    pass_segments.push_back(none);
  endfunction

  function automatic void add(int x0, int y0, int x1, int y1);
    pass_segments[pass_segments.size() - 1].push_back(make_segment(x0, y0, x1, y1));
  endfunction

  // Closed path through the given corners, in u
  function automatic void add_path(int xs[$], int ys[$]);
    for (int n = 0; n < xs.size(); n++)
      add(xs[n], ys[n], xs[(n + 1) % xs.size()], ys[(n + 1) % xs.size()]);
  endfunction

  // Clockwise on the screen, so the left edge runs up
  function automatic void add_quad(int x_top_left, int x_top_right, int x_bottom_right, int x_bottom_left, int top,
                                   int bottom);
    add_path('{x_top_left, x_top_right, x_bottom_right, x_bottom_left}, '{top, top, bottom, bottom});
  endfunction

  // One record in tile (row, col), away from its edges
  function automatic void add_dot(int row, int col);
    add(256 * col + 60, 256 * row + 70, 256 * col + 180, 256 * row + 150);
  endfunction

  // Statistics of a pass in the full window
  function automatic void pass_figures(ref segment_t segments[$], output pass_model model, output tile_map map,
                                       output scan_load_t load, output int lane_most);
    int step_cycle[$];
    model = new(config_from_registers(0, 0, 'h3f3f, 0));
    foreach (segments[n])
      model.add_segment(segments[n]);
    map = model.expected(0);
    load = scan_load(map.step_headers, 0, step_cycle);
    lane_most = 0;
    for (int lane = 0; lane < 4; lane++)
      if (model.lane_records[lane] > lane_most)
        lane_most = model.lane_records[lane];
  endfunction

  // The passes of a case with their statistics in the header comment
  task automatic write_case(string file_name, string description[$], input bit for_depth = 0);
    string path = {folder, "/", file_name};
    int file = $fopen(path, "w");
    if (file == 0) begin
      $display("ERROR: %s cannot be written", path);
      errors++;
      return;
    end
    foreach (description[n])
      $fdisplay(file, "# %s", description[n]);
    $fdisplay(file, "#");
    $fdisplay(file, "# Written by tb/aare_header_cases.sv (make header-cases) with the reference model.");
    $fdisplay(file, "# Change the generator and write the file again rather than edit it. The backlog is that of");
    $fdisplay(file, "# an unbounded queue, and the stall cycles follow from the scan's rule for each depth.");
    $fdisplay(file, "#");
    if (for_depth)
      $fdisplay(file, "# depth D                            the header queue that the file is written for");
    $fdisplay(file, "# window ox oy width height");
    $fdisplay(file, "# segment x0 y0 x1 y1                 in u");
    if (for_depth)
      $fdisplay(file, "# pass name headers H peak P step S stalls C   ends the pass; the model must give these");
    else
      $fdisplay(file, "# pass name headers H peak P step S   ends the pass; the model must give these figures");
    foreach (pass_name[p]) begin
      pass_model model;
      tile_map map;
      scan_load_t load;
      int lane_most;
      pass_figures(pass_segments[p], model, map, load, lane_most);
      $fdisplay(file, "#");
      $fdisplay(file, "# %s: %s", pass_name[p], pass_note[p]);
      $fdisplay(file, "# %0d segments, %0d records (at most %0d in one lane), %s", pass_segments[p].size(),
                model.records, lane_most, scan_load_text(map.step_headers));
      $display("%s %s: %0d segments, %0d records (at most %0d in one lane), %s", file_name, pass_name[p],
               pass_segments[p].size(), model.records, lane_most, scan_load_text(map.step_headers));
      if (lane_most > LANE_RECORDS_MAX) begin
        $display("ERROR: %s %s: %0d records in one lane can fill a store and stop the pass", file_name, pass_name[p],
                 lane_most);
        errors++;
      end
    end
    if (for_depth) begin
      $fdisplay(file, "");
      $fdisplay(file, "depth %0d", depth);
    end
    foreach (pass_name[p]) begin
      pass_model model;
      tile_map map;
      scan_load_t load;
      scan_load_t bounded;
      int lane_most;
      int step_cycle[$];
      pass_figures(pass_segments[p], model, map, load, lane_most);
      bounded = scan_load(map.step_headers, depth, step_cycle);
      $fdisplay(file, "");
      $fdisplay(file, "window 0 0 64 64");
      foreach (pass_segments[p][n])
        $fdisplay(file, "segment %0d %0d %0d %0d", pass_segments[p][n].x0, pass_segments[p][n].y0,
                  pass_segments[p][n].x1, pass_segments[p][n].y1);
      if (for_depth)
        $fdisplay(file, "pass %s headers %0d peak %0d step %0d stalls %0d", pass_name[p], load.headers, load.peak,
                  load.peak_step, bounded.stalls);
      else
        $fdisplay(file, "pass %s headers %0d peak %0d step %0d", pass_name[p], load.headers, load.peak,
                  load.peak_step);
    end
    $fclose(file);
    pass_name.delete();
    pass_note.delete();
    pass_segments.delete();
  endtask

  // The pass of review finding R29: segments 81 to 120 of the latency bench's entering sweep
  task automatic r29_case();
    int depths [10] = '{-200, 2, 6, 10, 12, 14, 16, 20, 60, 500};
    int shapes [3][2] = '{'{80, 300}, '{300, 300}, '{700, 200}};
    int edge_rows [4] = '{1, 4, 8, 13};
    start_pass("r29", "the latency bench's fifth pass, segments 81 to 120 of its entering sweep");
    for (int n = 81; n <= 120; n++) begin
      int width = shapes[(n - 1) / 40][0];
      int height = shapes[(n - 1) / 40][1];
      int entry = 1024 * (edge_rows[((n - 1) / 10) % 4] + 1) + depths[(n - 1) % 10];
      add(-width, entry - height, 4 * width, entry + 4 * height);
    end
    write_case("header_r29.txt", '{
      "The pass of the latency bench that issued its 1,024 scan steps over 1,068 cycles (review",
      "finding R29): 40 segments that enter the window from the left, 700 u wide and 1,000 u high,",
      "each ending near a lane-3 row edge, as that bench's generator makes them."});
  endtask

  // Filled shapes whose left and right edges run through the whole window height
  task automatic shape_case();
    start_pass("bars", "seven bars one tile wide at a pitch of two, so edges fill columns 10 to 23 of every row");
    for (int k = 0; k < 7; k++) begin
      int left = 256 * (10 + 2 * k) + 128;
      add_quad(left, left + 256, left + 256, left, 64, 16384 - 64);
    end

    start_pass("leaning", "five bars two tiles wide leaning eight columns over the height, three and a half apart");
    for (int k = 0; k < 5; k++) begin
      int left = 256 * 4 + 896 * k + 40;
      add_quad(left + 2048, left + 2560, left + 512, left, 100, 16384 - 100);
    end

    start_pass("wedges", "three tall triangles, apex at the top, whose sides cross six to twelve columns");
    for (int k = 0; k < 3; k++) begin
      int apex = 256 * (10 + 20 * k) + 100;
      int half = 256 * (3 + 3 * k) / 2 + 256 * k;
      add_path('{apex, apex + half, apex - half}, '{50, 16384 - 50, 16384 - 50});
    end

    start_pass("strokes", "seven vertical strokes of 1.5 px, one a column from column 30, each its own closed path");
    for (int k = 0; k < 7; k++) begin
      int left = 256 * (30 + k) + 100;
      add_quad(left, left + 24, left + 24, left, 300, 16384 - 300);
    end

    write_case("header_shapes.txt", '{
      "Dense scenes of filled shapes whose left and right edges run up through the whole window, so",
      "that every band has headers in all four rows over runs of consecutive columns. Each pass keeps",
      "every lane under 256 records, so no store fills and the pass ends without a stop."});
  endtask

  // Glyph-sized closed paths on lines of text, one text line a tile row
  function automatic void add_glyph(int x, int y, int shape);
    case (shape % 4)
      0: add_path('{x + 40, x + 120, x + 160, x + 120, x + 40, x}, '{y, y, y + 96, y + 192, y + 192, y + 96});
      1: add_path('{x + 16, x + 64, x + 64, x + 160, x + 160, x + 16}, '{y - 48, y - 48, y + 144, y + 144, y + 192, y + 192});
      2: add_path('{x, x + 160, x + 80}, '{y, y, y + 192});
      default: add_path('{x, x + 144, x + 144, x}, '{y + 32, y + 32, y + 192, y + 192});
    endcase
  endfunction

  // Words of two to seven glyphs at an advance of 12 px with a space between words
  function automatic void add_line(int left, int row, int glyphs, int seed);
    int x = left;
    int y = 256 * row + 40;
    int placed = 0;
    int word = 0;
    while (placed < glyphs) begin
      int letters = 2 + (seed + 5 * word) % 6;
      for (int n = 0; n < letters && placed < glyphs; n++) begin
        add_glyph(x, y, seed + 3 * placed + n);
        x += 192;
        placed++;
      end
      x += 192;
      word++;
    end
  endfunction

  task automatic glyph_case();
    start_pass("paragraph", "four lines of 60 glyphs in rows 20 to 23, one band, from column 1");
    for (int line = 0; line < 4; line++)
      add_line(256 + 17, 20 + line, 60, line);

    start_pass("page", "sixteen lines of 14 glyphs in rows 8 to 23, four bands, from column 34");
    for (int line = 0; line < 16; line++)
      add_line(256 * 34 + 90, 8 + line, 14, 2 * line + 1);

    start_pass("columns", "two columns of text, eight lines of 11 glyphs each, in rows 36 to 43");
    for (int line = 0; line < 8; line++) begin
      add_line(256 * 2 + 50, 36 + line, 11, line);
      add_line(256 * 34 + 130, 36 + line, 11, line + 3);
    end

    write_case("header_glyphs.txt", '{
      "A page of glyph-sized closed paths: glyphs of about 10 x 12 px set at an advance of 12 px in",
      "words of two to seven, one line of text a tile row. Every tile of a line holds glyph edges, so",
      "each band with four lines gives headers in all four rows over consecutive columns. Each pass",
      "keeps every lane under 256 records, so no store fills and the pass ends without a stop."});
  endtask

  // Runs of steps at the scan's bound n + depth - 6 and one header over it
  task automatic bound_case();
    int long_steps = depth - 6;
    int full_steps = (depth - 6) / 3;
    int last_headers = depth - 5 - 3 * full_steps;
    string long_text = $sformatf("%0d steps of two headers in band 5 from column 2 (%0d headers)", long_steps,
                                 2 * long_steps);
    string burst_text = $sformatf("%0d steps of four headers and one of %0d in band 10 from column 20 (%0d headers)",
                                  full_steps, last_headers, 4 * full_steps + last_headers);

    start_pass("bound", {long_text, ", and ", burst_text});
    for (int c = 0; c < long_steps; c++) begin
      add_dot(20, 2 + c);
      add_dot(21, 2 + c);
    end
    for (int c = 0; c <= full_steps; c++)
      for (int lane = 0; lane < ((c < full_steps) ? 4 : last_headers); lane++)
        add_dot(40 + lane, 20 + c);

    start_pass("over_run", {long_text, ", with a third header in its last step"});
    for (int c = 0; c < long_steps; c++) begin
      add_dot(20, 2 + c);
      add_dot(21, 2 + c);
    end
    add_dot(22, 2 + long_steps - 1);

    start_pass("over_burst", {burst_text, ", with one more header in its last step"});
    for (int c = 0; c <= full_steps; c++)
      for (int lane = 0; lane < ((c < full_steps) ? 4 : last_headers + 1); lane++)
        add_dot(40 + lane, 20 + c);

    write_case("header_bound.txt", '{
      $sformatf("Passes at the scan's bound for a header queue of %0d entries. A step waits while the queue", depth),
      "holds more than depth - 4 headers with those still in the scan's second stage, and the queue",
      "sends one a cycle, so with hdr_ready high the scan never stalls while every run of n >= 2",
      $sformatf("steps followed by another step issues at most n + depth - 6 = n + %0d headers. A run one", depth - 6),
      "header over stalls the steps after it by one cycle. Each header is a tile with one record",
      "well inside it. For another queue, write the file with make header-cases DEPTH=N."}, 1);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("depth=%d", depth));
    r29_case();
    shape_case();
    glyph_case();
    bound_case();
    if (errors == 0)
      $display("header cases written for a queue of %0d entries", depth);
    else
      $display("ERROR: %0d errors", errors);
    $finish;
  end

endmodule
