`timescale 1ns/1ps
// First records at the record store pins of every lane, the list-write bound and the full-window scan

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

  // Record store enables of every lane, walker 1 in bit 1
  logic [1:0] store_ce [4];
  logic [1:0] store_we [4];

`ifdef NETLIST
  // A netlist keeps the macros under the flattened wrapper names
  assign store_ce[0] = {dut.u_lane0.\g_walker[1].u_store.u_macro .ce_in, dut.u_lane0.\g_walker[0].u_store.u_macro .ce_in};
  assign store_we[0] = {dut.u_lane0.\g_walker[1].u_store.u_macro .we_in, dut.u_lane0.\g_walker[0].u_store.u_macro .we_in};
  assign store_ce[1] = {dut.u_lane1.\g_walker[1].u_store.u_macro .ce_in, dut.u_lane1.\g_walker[0].u_store.u_macro .ce_in};
  assign store_we[1] = {dut.u_lane1.\g_walker[1].u_store.u_macro .we_in, dut.u_lane1.\g_walker[0].u_store.u_macro .we_in};
  assign store_ce[2] = {dut.u_lane2.\g_walker[1].u_store.u_macro .ce_in, dut.u_lane2.\g_walker[0].u_store.u_macro .ce_in};
  assign store_we[2] = {dut.u_lane2.\g_walker[1].u_store.u_macro .we_in, dut.u_lane2.\g_walker[0].u_store.u_macro .we_in};
  assign store_ce[3] = {dut.u_lane3.\g_walker[1].u_store.u_macro .ce_in, dut.u_lane3.\g_walker[0].u_store.u_macro .ce_in};
  assign store_we[3] = {dut.u_lane3.\g_walker[1].u_store.u_macro .we_in, dut.u_lane3.\g_walker[0].u_store.u_macro .we_in};
`else
  assign store_ce[0] = {dut.u_lane0.g_walker[1].u_store.ce, dut.u_lane0.g_walker[0].u_store.ce};
  assign store_we[0] = {dut.u_lane0.g_walker[1].u_store.we, dut.u_lane0.g_walker[0].u_store.we};
  assign store_ce[1] = {dut.u_lane1.g_walker[1].u_store.ce, dut.u_lane1.g_walker[0].u_store.ce};
  assign store_we[1] = {dut.u_lane1.g_walker[1].u_store.we, dut.u_lane1.g_walker[0].u_store.we};
  assign store_ce[2] = {dut.u_lane2.g_walker[1].u_store.ce, dut.u_lane2.g_walker[0].u_store.ce};
  assign store_we[2] = {dut.u_lane2.g_walker[1].u_store.we, dut.u_lane2.g_walker[0].u_store.we};
  assign store_ce[3] = {dut.u_lane3.g_walker[1].u_store.ce, dut.u_lane3.g_walker[0].u_store.ce};
  assign store_we[3] = {dut.u_lane3.g_walker[1].u_store.we, dut.u_lane3.g_walker[0].u_store.we};
`endif

  // Events at the rising edges, as the registers see them
  logic   store_read;
  longint cycle = 0;
  longint accept_edge = -1;
  longint write_edge [4] = '{-1, -1, -1, -1};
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

  assign store_read = |(store_ce[3] & ~store_we[3]);

  always @(posedge clk) begin
    cycle++;
    if (seg_valid && seg_ready === 1'b1) begin
      accept_edge = cycle;
      write_edge = '{-1, -1, -1, -1};
      accepted++;
    end
    for (int lane = 0; lane < 4; lane++)
      if ((|(store_ce[lane] & store_we[lane])) === 1'b1 && write_edge[lane] < 0 && accept_edge >= 0)
        write_edge[lane] = cycle;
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

  // Cycle of the first store write in every lane after acceptance, counted
  // as in the first latency table: cycle 0 follows the accepting edge, and an
  // enable seen at edge e was at the pins in cycle e - 1 - accept. A lane
  // that writes no record gives -1. The binner is left idle for the given
  // cycles after acceptance, so that the next segment finds it idle too.
  task automatic first_record(segment_t s, int idle, output int latency [4]);
    accept_edge = -1;
    send(s);
    cycles(idle);
    foreach (latency[lane])
      latency[lane] = (accept_edge < 0 || write_edge[lane] < 0) ? -1 : int'(write_edge[lane] - accept_edge - 1);
  endtask

  function automatic string cycle_text(int value);
    return (value < 0) ? "no write" : $sformatf("cycle %0d", value);
  endfunction

  // Every lane held to the model's cycle, and lane 3 to the bound
  int held = 0;
  int lane3_late = 0;

  task automatic check_first_record(segment_t s, pass_config_t cfg, int idle, output int lane3);
    int latency [4];
    int expected [4];
    bit exact = 1;
    first_record(s, idle, latency);
    foreach (latency[lane]) begin
      expected[lane] = first_write_cycle(s, cfg, lane);
      if (latency[lane] != expected[lane]) begin
        $display("ERROR: %s: first store write of lane %0d in %s, the model gives %s", segment_text(s), lane,
                 cycle_text(latency[lane]), cycle_text(expected[lane]));
        errors++;
        exact = 0;
      end
    end
    held += exact;
    lane3 = latency[3];
    if (lane3 > FIRST_RECORD_TABLE) begin
      lane3_late++;
      $display("%s: first store write of lane 3 in %s, the model's %s (lanes 0 to 2: %s, %s, %s)", segment_text(s),
               cycle_text(lane3), cycle_text(expected[3]), cycle_text(latency[0]), cycle_text(latency[1]),
               cycle_text(latency[2]));
    end
    if (lane3 > FIRST_RECORD_BOUND) begin
      $display("ERROR: %s: first store write in cycle %0d, the bound is %0d", segment_text(s), lane3,
               FIRST_RECORD_BOUND);
      errors++;
    end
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
    int sweep_worst = 0;
    int entering_segments;
    int lane;
    int step;
    int depths [10] = '{-200, 2, 6, 10, 12, 14, 16, 20, 60, 500};
    int shapes [3][2] = '{'{80, 300}, '{300, 300}, '{700, 200}};
    int edge_rows [4] = '{1, 4, 8, 13};
    int width;
    int height;
    int entry;
    int issue_span;
    int scan_cycles;

    // Entries from the left and from the right in which one step of the
    // estimate's fraction moves a lane's first store write, found by a search
    // over the model's arithmetic. Each lane has one that a step down would
    // start a row early, and one that starts a row early where a step up
    // would not: x0, y0, x1, y1, lane, step
    int decided [16][6] = '{
      '{240, 8306, -467, 5740, 0, -1},        '{548, 3525, -685, 798, 0, 1},
      '{1872, 11053, -241, 9562, 1, -1},      '{1052, 12508, -30, 10705, 1, 1},
      '{774, 4665, -883, 2913, 2, -1},        '{-26, 4245, 59, 6288, 2, 1},
      '{139, 4866, -39, 3885, 3, -1},         '{-457, 3593, 1733, 6024, 3, 1},
      '{16420, 9279, 16072, 11132, 0, -1},    '{16218, 13530, 16616, 11175, 0, 1},
      '{16307, 5735, 16411, 2801, 1, -1},     '{17306, 11686, 15061, 14414, 1, 1},
      '{14623, 11099, 17011, 8207, 2, -1},    '{16610, 2149, 16075, 3735, 2, 1},
      '{16317, 7640, 16438, 4915, 3, -1},     '{15697, 13960, 16432, 11076, 3, 1}};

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
    check_first_record(row_three, cfg, 120, fresh_pass);
    $display("first segment of a pass, first tile in lane 3: store write enable in cycle %0d after acceptance",
             fresh_pass);
    check_first_record(row_seven, cfg, 120, open_pass);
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

    // Segments entering from the left, 120 of them at depths around four
    // lane-3 row edges, where the first-row estimate may start a row early
    held = 0;
    lane3_late = 0;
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
      check_first_record(s, cfg, (n == 0) ? 120 : 60, latency);
      if (n == 0) begin
        entering = latency;
        $display("segment entering from the left: store write enable in cycle %0d after acceptance", entering);
      end
      if (latency > sweep_worst)
        sweep_worst = latency;
      if (n % 40 == 0 || n == 122)
        end_pass(issue_span);
    end

    // Entries decided by one step of the estimate
    foreach (decided[n]) begin
      lane = decided[n][4];
      step = decided[n][5];
      s = make_segment(decided[n][0], decided[n][1], decided[n][2], decided[n][3]);
      if (first_write_cycle(s, cfg, lane, step) == first_write_cycle(s, cfg, lane)) begin
        $display("ERROR: %s: a step of %0d in the estimate's fraction leaves lane %0d's first store write in place",
                 segment_text(s), step, lane);
        errors++;
      end
      check_first_record(s, cfg, 60, latency);
      if (latency > sweep_worst)
        sweep_worst = latency;
    end
    end_pass(issue_span);
    entering_segments = 123 + $size(decided);
    $display("entering segments: %0d of %0d held to the model's cycle in every lane, %0d written in lane 3 after cycle %0d",
             held, entering_segments, lane3_late, FIRST_RECORD_TABLE);
    if (held != entering_segments) begin
      $display("ERROR: %0d entering segments missed the model's cycle", entering_segments - held);
      errors++;
    end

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
