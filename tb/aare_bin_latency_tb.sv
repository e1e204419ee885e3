`timescale 1ns/1ps
// Latency bounds at the record store pins of lane 3, and the full-window scan

// Record store enables of lane 3. A netlist keeps the macros under the
// flattened wrapper names, so NETLIST switches to the macro pins.
`ifdef NETLIST
`ifndef LANE3_STORE0_CE
`define LANE3_STORE0_CE dut.u_lane3.\g_walker[0].u_store.u_macro .ce_in
`define LANE3_STORE0_WE dut.u_lane3.\g_walker[0].u_store.u_macro .we_in
`define LANE3_STORE1_CE dut.u_lane3.\g_walker[1].u_store.u_macro .ce_in
`define LANE3_STORE1_WE dut.u_lane3.\g_walker[1].u_store.u_macro .we_in
`endif
`else
`ifndef LANE3_STORE0_CE
`define LANE3_STORE0_CE dut.u_lane3.g_walker[0].u_store.ce
`define LANE3_STORE0_WE dut.u_lane3.g_walker[0].u_store.we
`define LANE3_STORE1_CE dut.u_lane3.g_walker[1].u_store.ce
`define LANE3_STORE1_WE dut.u_lane3.g_walker[1].u_store.we
`endif
`endif

// The compactor is hardened with its own ports, which keep their names in
// the netlists.
`ifndef COMPACTOR
`define COMPACTOR dut.u_compactor
`endif

module aare_bin_latency_tb;
  import aare_ref_pkg::*;

  localparam int FIRST_RECORD_BOUND = 13;
  localparam int FIRST_RECORD_TABLE = 12;
  localparam int LIST_WRITE_BOUND   = 12;
  localparam int SCAN_STEPS         = 1024;
  localparam int PASS_END           = 4;
  localparam int SCAN_CYCLES        = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  // Events at the rising edges, as the registers see them
  logic   store_write;
  logic   store_read;
  longint cycle = 0;
  longint accept_edge = -1;
  longint write_edge = -1;
  longint read_edge = -1;
  longint beat_edge = -1;
  int     accepted = 0;
  int     pass_ends = 0;
  int     errors = 0;

  // Scan steps at the compactor's ports
  bit     scan_running = 0;
  longint scan_command_edge = -1;
  longint scan_first_step = -1;
  longint scan_last_step = -1;
  int     scan_steps = 0;

  // Header load of each pass, printed beside the model's
  pass_model       load_model = new(config_from_registers(0, 0, 'h3f3f, 0));
  longint          load_step_edge[$];
  longint          load_header_edge[$];
  longint unsigned load_headers[$];
  int              load_passes = 0;

  assign store_write = (`LANE3_STORE0_CE & `LANE3_STORE0_WE) | (`LANE3_STORE1_CE & `LANE3_STORE1_WE);
  assign store_read = (`LANE3_STORE0_CE & !`LANE3_STORE0_WE) | (`LANE3_STORE1_CE & !`LANE3_STORE1_WE);

  always @(posedge clk) begin
    cycle++;
    if (seg_valid && seg_ready === 1'b1) begin
      accept_edge = cycle;
      write_edge = -1;
      accepted++;
    end
    if (store_write === 1'b1 && write_edge < 0 && accept_edge >= 0)
      write_edge = cycle;
    if (store_read === 1'b1 && read_edge < 0)
      read_edge = cycle;
    if (lw_valid[3] === 1'b1 && beat_edge < 0 && read_edge >= 0)
      beat_edge = cycle;
    if (hdr_valid === 1'b1 && hdr_data[63:62] != 2'd2) begin
      load_headers.push_back(hdr_data);
      load_header_edge.push_back(cycle);
    end
    if (hdr_valid === 1'b1 && hdr_data[63:62] == 2'd2) begin
      pass_ends++;
      if (hdr_data[60]) begin
        $display("ERROR: a pass stopped on a full record store, so the binner was not idle");
        errors++;
      end
    end

    // A scan step pops all four input queues, and their credits return on
    // rbc_out in the next cycle. The end items pop with sts_scan_done.
    if (`COMPACTOR.ctl_valid === 1'b1 && `COMPACTOR.ctl_cmd === 2'd1) begin
      scan_running = 1;
      scan_command_edge = cycle;
      scan_first_step = -1;
      scan_last_step = -1;
      scan_steps = 0;
      load_step_edge.delete();
    end else if (scan_running && `COMPACTOR.sts_scan_done === 1'b1) begin
      scan_running = 0;
    end else if (scan_running && `COMPACTOR.rbc_out === 4'hf) begin
      if (scan_first_step < 0)
        scan_first_step = cycle;
      scan_last_step = cycle;
      scan_steps++;
      load_step_edge.push_back(cycle);
    end

    if (cycle > 30000) begin
      $display("BENCH FAIL: latency bench still running after %0d cycles", cycle);
      $error("latency bench timed out");
      $finish;
    end
  end

  // Stimulus on the falling edge

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_access(bit write, int address, int data, output int read_data);
    int waited = 0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= 5'(address);
    reg_wdata <= data;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    read_data = int'(reg_rdata);
    @(negedge clk);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (waited >= 20) begin
      $display("ERROR: no acknowledge for address %0d", address);
      errors++;
    end
  endtask

  task automatic reg_write(int address, int data);
    int unused;
    reg_access(1, address, data, unused);
  endtask

  function automatic segment_t make_segment(int x0, int y0, int x1, int y1);
    segment_t s;
    s.x0 = x0;
    s.y0 = y0;
    s.x1 = x1;
    s.y1 = y1;
    s.path_end = 0;
    return s;
  endfunction

  task automatic send(segment_t s);
    int earlier = accepted;
    int waited = 0;
    load_model.add_segment(s);
    seg_valid <= 1'b1;
    seg_data <= segment_bits(s);
    seg_path_end <= s.path_end;
    do begin
      @(negedge clk);
      waited++;
    end while (accepted == earlier && waited < 400);
    seg_valid <= 1'b0;
    if (accepted == earlier) begin
      $display("ERROR: %s was not accepted within %0d cycles", segment_text(s), waited);
      errors++;
    end
  endtask

  // Cycle of the first store write after acceptance, counted as in the
  // first latency table: cycle 0 follows the accepting edge, and an enable
  // seen at edge e was at the pins in cycle e - 1 - accept. The binner is
  // left idle for the given cycles after that write.
  task automatic first_record(segment_t s, int idle, output int latency);
    int waited = 0;
    accept_edge = -1;
    write_edge = -1;
    send(s);
    while (write_edge < 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (accept_edge < 0 || write_edge < 0) begin
      $display("ERROR: %s: no record was written in lane 3", segment_text(s));
      errors++;
      latency = 999;
    end else begin
      latency = int'(write_edge - accept_edge - 1);
    end
    cycles(idle);
  endtask

  // Scan of the pass that just ended, beside the model's
  function automatic void print_scan_load();
    tile_map map = load_model.expected(0);
    load_passes++;
    $display("scan of pass %0d, model: %s", load_passes, scan_load_text(map.step_headers));
    $display("scan of pass %0d: %s", load_passes,
             measured_scan_text(map.step_headers, load_step_edge, load_header_edge, load_headers, 64));
    load_model.clear();
    load_headers.delete();
    load_header_edge.delete();
  endfunction

  // PASS_END, then the pass-end header. Every pass here has the full
  // window, so its scan takes 1,024 steps.
  task automatic end_pass(output int issue_span);
    int earlier = pass_ends;
    int waited = 0;
    reg_write(PASS_END, 1);
    while (pass_ends == earlier && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    issue_span = int'(scan_last_step - scan_first_step + 1);
    print_scan_load();
    if (pass_ends == earlier) begin
      $display("ERROR: the pass did not end");
      errors++;
    end else if (scan_steps != SCAN_STEPS) begin
      $display("ERROR: %0d scan steps seen at the compactor's ports, expected %0d", scan_steps, SCAN_STEPS);
      errors++;
    end
    cycles(20);
  endtask

  // Depth of a segment's entry below the bottom edge of the lane-3 row above
  // it, from y at the window's left edge as the specification's slopes give
  // it, and the depth within which the walker may start one row early
  function automatic void entry_depth(segment_t s, pass_config_t cfg, output int below_edge, output int margin);
    int adx = s.x1 - s.x0;
    int dy = s.y1 - s.y0;
    longint slope_y = longint'(dy) * longint'(recip(adx));
    int y_entry = y_at(256 * cfg.ox, s.x0, s.y0, dy, slope_y, 25 - leading_zeros(adx));
    int from_top = y_entry - 256 * cfg.oy;
    below_edge = (from_top < 1024) ? 1024 : from_top % 1024;
    margin = 6 + (y_entry - s.y0) / 128 + dy / 2048;
  endfunction

  initial begin
    segment_t row_three;
    segment_t row_seven;
    segment_t from_left;
    segment_t s;
    pass_config_t cfg;
    update_t updates[$];
    int fresh_pass;
    int open_pass;
    int entering;
    int list_write;
    int first_row = -1;
    int crossed_rows = 0;
    int row;
    int latency;
    int below_edge;
    int margin;
    int sweep_worst = 0;
    int held_to_table = 0;
    int near_edge = 0;
    int late = 0;
    int depths [10] = '{-200, 2, 6, 10, 12, 14, 16, 20, 60, 500};
    int shapes [3][2] = '{'{80, 300}, '{300, 300}, '{700, 200}};
    int edge_rows [4] = '{1, 4, 8, 13};
    int width;
    int height;
    int entry;
    int issue_span;
    int scan_cycles;

    cfg = config_from_registers(0, 0, 'h3f3f, 0);
    row_three = make_segment(100, 3 * 256 + 10, 200, 3 * 256 + 200);
    row_seven = make_segment(100, 7 * 256 + 10, 200, 7 * 256 + 200);

    // Enters from the left and crosses rows 3, 7, ... 55 left of the window
    from_left = make_segment(-3720, 0, 280, 16383);
    bin_segment(from_left, cfg, updates);
    foreach (updates[n]) begin
      row = (updates[n].tile >= 0) ? updates[n].tile / 64 : updates[n].cross_tile / 64;
      if (row % 4 == 3 && updates[n].tile >= 0 && first_row < 0)
        first_row = row;
      if (row % 4 == 3 && updates[n].tile < 0 && first_row < 0)
        crossed_rows++;
    end
    $display("segment from the left crosses %0d lane-3 rows left of the window before its first tile in row %0d",
             crossed_rows, first_row);

    // Reset, with every ready high from here on
    cycles(10);
    rst_n <= 1'b1;
    while (seg_ready !== 1'b1 && cycle < 1000)
      @(negedge clk);
    cycles(20);

    // First segment of a pass, then one into the open pass
    first_record(row_three, 120, fresh_pass);
    $display("first segment of a pass, first tile in lane 3: store write enable in cycle %0d after acceptance",
             fresh_pass);
    first_record(row_seven, 120, open_pass);
    $display("segment into an open pass, first tile in lane 3: store write enable in cycle %0d after acceptance",
             open_pass);
    if (fresh_pass != FIRST_RECORD_TABLE || open_pass != FIRST_RECORD_TABLE) begin
      $display("ERROR: a first tile in lane 3 was written outside cycle %0d of the latency table", FIRST_RECORD_TABLE);
      errors++;
    end

    // Scatter of those two records
    read_edge = -1;
    beat_edge = -1;
    end_pass(issue_span);
    if (read_edge < 0 || beat_edge < 0) begin
      $display("ERROR: no store read or no list-write beat on channel 3");
      errors++;
      list_write = 999;
    end else begin
      list_write = int'(beat_edge - read_edge);
      $display("record read in lane 3: list-write beat on channel 3 in cycle %0d after the read enable", list_write);
    end

    // Segments entering from the left, then 120 at depths around four lane-3
    // row edges. The walker's first row is an estimate that may start one
    // row early, and so one cycle late, where the entry lies just below a
    // lane-3 row. We allow that within 6 u plus 1/128 of the entry's depth
    // below the segment's start and 1/2048 of its height, about twice the
    // rounding that the estimate needs. Every other one is held to cycle 12.
    for (int n = 0; n <= 122; n++) begin
      if (n == 0) begin
        s = from_left;
      end else if (n == 121) begin
        s = make_segment(-2000, 117, 101, 16131);
      end else if (n == 122) begin
        s = make_segment(-1000, 0, 54, 16131);
      end else begin
        width = shapes[(n - 1) / 40][0];
        height = shapes[(n - 1) / 40][1];
        entry = 1024 * (edge_rows[((n - 1) / 10) % 4] + 1) + depths[(n - 1) % 10];
        s = make_segment(-width, entry - height, 4 * width, entry + 4 * height);
      end
      entry_depth(s, cfg, below_edge, margin);
      first_record(s, (n == 0) ? 120 : 40, latency);
      if (n == 0) begin
        entering = latency;
        $display("segment entering from the left: store write enable in cycle %0d after acceptance", entering);
      end
      if (latency > sweep_worst)
        sweep_worst = latency;
      if (latency > FIRST_RECORD_TABLE && latency != 999)
        late++;
      if (latency != 999 && below_edge >= margin) begin
        held_to_table++;
        if (latency != FIRST_RECORD_TABLE) begin
          $display("ERROR: %s enters the window %0d u below a lane-3 row edge, first store write in cycle %0d, expected %0d",
                   segment_text(s), below_edge, latency, FIRST_RECORD_TABLE);
          errors++;
        end
      end else if (latency != 999) begin
        near_edge++;
        $display("%s enters the window %0d u below a lane-3 row edge, inside the margin of %0d u: first store write in cycle %0d",
                 segment_text(s), below_edge, margin, latency);
        if (latency > FIRST_RECORD_BOUND) begin
          $display("ERROR: %s: first store write in cycle %0d, the bound is %0d", segment_text(s), latency,
                   FIRST_RECORD_BOUND);
          errors++;
        end
      end
      if (n % 40 == 0 || n == 122)
        end_pass(issue_span);
    end
    $display("entering segments: %0d held to cycle %0d, %0d inside the margin held to the bound, %0d written after cycle %0d",
             held_to_table, FIRST_RECORD_TABLE, near_edge, late, FIRST_RECORD_TABLE);

    // Full-window fill: a background larger than the window, clockwise
    send(make_segment(-600, -600, 16984, -600));
    send(make_segment(16984, -600, 16984, 16984));
    send(make_segment(16984, 16984, -600, 16984));
    send(make_segment(-600, 16984, -600, -600));
    end_pass(issue_span);
    reg_access(0, SCAN_CYCLES, 0, scan_cycles);
    $display("full-window fill: %0d scan steps issued over %0d cycles, the first %0d cycles after the scan command, SCAN_CYCLES %0d",
             scan_steps, issue_span, scan_first_step - scan_command_edge, scan_cycles);
    if (issue_span > SCAN_STEPS) begin
      $display("ERROR: the fill's scan issued its %0d steps over %0d cycles, above the %0d cycles of a full pass",
               SCAN_STEPS, issue_span, SCAN_STEPS);
      errors++;
    end

    if (fresh_pass < open_pass)
      fresh_pass = open_pass;
    if (fresh_pass < entering)
      fresh_pass = entering;
    $display("FIGURE latency_first_record_cycles %0d", fresh_pass);
    $display("FIGURE latency_list_write_cycles %0d", list_write);
    $display("FIGURE latency_sweep_first_record_cycles %0d", sweep_worst);
    $display("FIGURE fill_scan_issue_cycles %0d", issue_span);
    $display("FIGURE fill_scan_fill_cycles %0d", scan_cycles - issue_span);
    if (fresh_pass > FIRST_RECORD_BOUND) begin
      $display("ERROR: first record in cycle %0d, the bound is %0d", fresh_pass, FIRST_RECORD_BOUND);
      errors++;
    end
    if (list_write > LIST_WRITE_BOUND) begin
      $display("ERROR: list-write beat in cycle %0d, the bound is %0d", list_write, LIST_WRITE_BOUND);
      errors++;
    end
    if (crossed_rows != 14 || first_row != 59) begin
      $display("ERROR: the segment from the left does not cross 14 lane-3 rows before its first tile");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("latency bench failed");
    end
    $finish;
  end

endmodule
