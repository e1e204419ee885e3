`timescale 1ns/1ps
// One binning lane at its own ports: the stopped flag through a scan, and the scatter across its stores

// The lane as lane 0 of the top, at the instance path that the top-level bench gives it
module bin_lane_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sb_in_valid,
  input  logic [2:0]   sb_in_cmd,
  input  logic [63:0]  sb_in_data,
  output logic         sb_out_valid,
  output logic [2:0]   sb_out_cmd,
  output logic [63:0]  sb_out_data,
  input  logic [31:0]  sbc_in,
  output logic [31:0]  sbc_out,
  input  logic [267:0] rb_in,
  output logic [267:0] rb_out,
  input  logic [3:0]   rbc_in,
  output logic [3:0]   rbc_out,
  output logic [1:0]   scan_out
);

`ifdef LANE_WALKERS
  bin_lane #(.WALKERS(`LANE_WALKERS)) u_lane0 (
`else
  bin_lane u_lane0 (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (2'd0),
    .scan_en     (1'b0),
    .scan_in     (2'd0),
    .scan_out    (scan_out),
    .sb_in_valid (sb_in_valid),
    .sb_in_cmd   (sb_in_cmd),
    .sb_in_data  (sb_in_data),
    .sb_out_valid(sb_out_valid),
    .sb_out_cmd  (sb_out_cmd),
    .sb_out_data (sb_out_data),
    .sbc_in      (sbc_in),
    .sbc_out     (sbc_out),
    .rb_in       (rb_in),
    .rb_out      (rb_out),
    .rbc_in      (rbc_in),
    .rbc_out     (rbc_out)
  );

endmodule

module bin_lane_tb;
  import aare_ref_pkg::*;

`ifdef LANE_WALKERS
  localparam int LANE_WALKERS = `LANE_WALKERS;
`else
  localparam int LANE_WALKERS = 2;
`endif

  // Broadcast commands
  localparam logic [2:0] CMD_SEGMENT = 3'd0;
  localparam logic [2:0] CMD_CONFIG  = 3'd1;
  localparam logic [2:0] CMD_END     = 3'd2;
  localparam logic [2:0] CMD_STOP    = 3'd3;
  localparam logic [2:0] CMD_SCAN    = 3'd4;
  localparam logic [2:0] CMD_SCATTER = 3'd5;
  localparam logic [2:0] CMD_RESUME  = 3'd6;

  // Record bus item kinds
  localparam int KIND_RECORD = 0;
  localparam int KIND_TILE   = 1;
  localparam int KIND_END    = 2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sb_in_valid = 1'b0;
  logic [2:0]   sb_in_cmd = '0;
  logic [63:0]  sb_in_data = '0;
  logic         sb_out_valid;
  logic [2:0]   sb_out_cmd;
  logic [63:0]  sb_out_data;
  logic [31:0]  sbc_in = '0;
  logic [31:0]  sbc_out;
  logic [267:0] rb_in = '0;
  logic [267:0] rb_out;
  logic [3:0]   rbc_in = '0;
  logic [3:0]   rbc_out;
  logic [1:0]   scan_out;

  bin_lane_harness dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_in_valid (sb_in_valid),
    .sb_in_cmd   (sb_in_cmd),
    .sb_in_data  (sb_in_data),
    .sb_out_valid(sb_out_valid),
    .sb_out_cmd  (sb_out_cmd),
    .sb_out_data (sb_out_data),
    .sbc_in      (sbc_in),
    .sbc_out     (sbc_out),
    .rb_in       (rb_in),
    .rb_out      (rb_out),
    .rbc_in      (rbc_in),
    .rbc_out     (rbc_out),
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

  // Random numbers, the same in every simulator
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Verdict
  string  test_name = "stopped_hold";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bin_lane_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Status slot of the lane, as sbc_out shows it
  logic       credit_seen;
  logic       ended;
  logic       stopped;
  logic       ready;

  assign credit_seen = sbc_out[0];
  assign ended = sbc_out[1];
  assign stopped = sbc_out[2];
  assign ready = sbc_out[7];

  // Record-bus items of the lane's own slot, each handing its credit back in the next cycle
  longint unsigned item_data[$];
  int              item_kind[$];
  longint          item_edge[$];
  int              queue_credits = 16;

  // Feedthroughs, held to one register in each direction
  logic         sb_valid_before = 1'b0;
  logic [2:0]   sb_cmd_before = '0;
  logic [63:0]  sb_data_before = '0;
  logic [23:0]  sbc_before = '0;
  logic [200:0] rb_before = '0;
  logic [2:0]   rbc_before = '0;
  bit           feed_checked = 0;
  int           feed_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (rb_out[66] === 1'b1) begin
        item_kind.push_back(int'(rb_out[65:64]));
        item_data.push_back(rb_out[63:0]);
        item_edge.push_back(cycle);
      end
      if (credit_seen === 1'b1)
        queue_credits++;

      // Slot i from the neighbour comes out as slot i + 1 southbound, and slot i + 1 as slot i northbound
      if (feed_checked && feed_errors < 5) begin
        if (sb_out_valid !== sb_valid_before || (sb_valid_before && (sb_out_cmd !== sb_cmd_before || sb_out_data !== sb_data_before))) begin
          fail("the broadcast station does not pass the broadcast on one cycle later");
          feed_errors++;
        end
        if (sbc_out[31:8] !== sbc_before) begin
          fail($sformatf("sbc_out slots 1 to 3 read 0x%06h, one cycle after sbc_in slots 0 to 2 read 0x%06h",
                         sbc_out[31:8], sbc_before));
          feed_errors++;
        end
        for (int s = 1; s < 4; s++)
          if (rb_out[67 * s + 66] !== rb_before[67 * (s - 1) + 66]
              || (rb_before[67 * (s - 1) + 66] && rb_out[67 * s +: 66] !== rb_before[67 * (s - 1) +: 66])) begin
            fail($sformatf("record bus slot %0d does not carry slot %0d of the lane above one cycle later", s, s - 1));
            feed_errors++;
          end
        if (rbc_out !== {1'b0, rbc_before}) begin
          fail($sformatf("rbc_out reads %b, one cycle after rbc_in read %b", rbc_out, {rbc_before, 1'b0}));
          feed_errors++;
        end
      end
      sb_valid_before <= sb_in_valid;
      sb_cmd_before <= sb_in_cmd;
      sb_data_before <= sb_in_data;
      sbc_before <= sbc_in[23:0];
      rb_before <= rb_in[200:0];
      rbc_before <= rbc_in[3:1];
      // The lane's own reset register holds every station in reset for one edge more
      feed_checked <= cycle >= 2;

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", cycle));
        conclude();
      end
    end
  end

  // Neighbours' traffic on the feedthroughs, and the compactor queue's credits, on the falling edge. The
  // traffic has its own random numbers, so that the stimulus draws the same ones in every simulator.
  longint unsigned traffic_state = 64'h6a09_e667_f3bc_c908;

  function automatic int unsigned traffic_word();
    traffic_state ^= traffic_state << 13;
    traffic_state ^= traffic_state >> 7;
    traffic_state ^= traffic_state << 17;
    return traffic_state[31:0] ^ traffic_state[63:32];
  endfunction

  always @(negedge clk) begin
    logic [200:0] slots;
    for (int n = 0; n < 7; n++)
      slots[32 * n +: 32] = traffic_word();
    for (int s = 0; s < 3; s++)
      slots[67 * s + 66] = (traffic_word() % 4) == 0;
    rb_in[200:0] <= slots;
    rb_in[267:201] <= '0;
    sbc_in <= {8'd0, 24'(traffic_word())};
    rbc_in <= {3'(traffic_word()), rb_out[66] === 1'b1};
  end

  // Stimulus on the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic command(logic [2:0] code, logic [63:0] data = '0);
    sb_in_valid <= 1'b1;
    sb_in_cmd <= code;
    sb_in_data <= data;
    @(negedge clk);
    sb_in_valid <= 1'b0;
    sb_in_cmd <= 3'(traffic_word());
    sb_in_data[31:0] <= traffic_word();
    sb_in_data[63:32] <= traffic_word();
  endtask

  // An in-order command takes a segment queue entry, so it waits for a credit as the top's broadcast does
  task automatic in_order(logic [2:0] code, logic [63:0] data = '0);
    int waited = 0;
    while (queue_credits == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (queue_credits == 0)
      fail("no segment queue credit within 2000 cycles");
    queue_credits--;
    command(code, data);
  endtask

  function automatic logic [63:0] config_data(pass_config_t cfg);
    logic [63:0] data = '0;
    data[7:0] = 8'(cfg.ox);
    data[15:8] = 8'(cfg.oy);
    data[21:16] = 6'(cfg.width - 1);
    data[29:24] = 6'(cfg.height - 1);
    return data;
  endfunction

  task automatic wait_flag(int bit_index, string what, int limit);
    int waited = 0;
    while (sbc_out[bit_index] !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sbc_out[bit_index] !== 1'b1)
      fail($sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  // Items from the given one on until the end item, or the limit
  task automatic wait_end_item(int from, int limit, output int end_index);
    int waited = 0;
    end_index = -1;
    while (end_index < 0 && waited < limit) begin
      for (int n = from; n < item_kind.size(); n++)
        if (item_kind[n] == KIND_END) begin
          end_index = n;
          break;
        end
      if (end_index < 0) begin
        @(negedge clk);
        waited++;
      end
    end
    if (end_index < 0)
      fail($sformatf("no end item within %0d cycles", limit));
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

  // Lane 0's records of a segment
  function automatic void lane_records(segment_t s, pass_config_t cfg, ref int bag[longint unsigned], ref int total);
    update_t updates[$];
    bin_segment(s, cfg, updates);
    foreach (updates[n])
      if (updates[n].tile >= 0 && (updates[n].tile / 64) % 4 == 0) begin
        total++;
        if (bag.exists(updates[n].record))
          bag[updates[n].record]++;
        else
          bag[updates[n].record] = 1;
      end
  endfunction

  // A segment inside the window that touches 2 to 8 tiles, at least one in lane 0's rows
  function automatic segment_t short_segment(pass_config_t cfg);
    segment_t s;
    while (1) begin
      int bag[longint unsigned];
      int lane_total = 0;
      update_t updates[$];
      int tiles = 0;
      s = make_segment(0, 0, 0, 0);
      s.x0 = random_range(0, 256 * cfg.width - 1);
      s.y0 = random_range(0, 256 * cfg.height - 1);
      s.x1 = s.x0 + random_range(-1200, 1200);
      s.y1 = s.y0 + random_range(-1200, 1200);
      if (s.y1 == s.y0 || s.x1 < 0 || s.y1 < 0 || s.x1 >= 256 * cfg.width || s.y1 >= 256 * cfg.height)
        continue;
      bin_segment(s, cfg, updates);
      foreach (updates[n])
        if (updates[n].tile >= 0)
          tiles++;
      lane_records(s, cfg, bag, lane_total);
      if (tiles >= 2 && tiles <= 8 && lane_total > 0)
        return s;
    end
    return s;
  endfunction

  // Scatter of a pass: the records of the items from the scatter command on, against the model's, on
  // consecutive edges when steady is set, with the end item on the edge after the last record
  task automatic scatter_pass(string what, ref int bag[longint unsigned], input int total, input bit steady);
    int from = item_kind.size();
    int end_index;
    int seen[longint unsigned];
    int count = 0;
    longint first_edge = -1;
    longint last_edge = -1;
    int shown = 0;
    command(CMD_SCATTER);
    wait_end_item(from, 4000, end_index);
    if (end_index < 0)
      return;
    for (int n = from; n < end_index; n++) begin
      if (item_kind[n] != KIND_RECORD) begin
        fail($sformatf("%s: item of kind %0d in the scatter", what, item_kind[n]));
        continue;
      end
      if (first_edge < 0)
        first_edge = item_edge[n];
      last_edge = item_edge[n];
      count++;
      if (seen.exists(item_data[n]))
        seen[item_data[n]]++;
      else
        seen[item_data[n]] = 1;
    end
    foreach (bag[record])
      if ((!seen.exists(record) || seen[record] != bag[record]) && shown < 3) begin
        fail($sformatf("%s: %0d items of %s, the model gives %0d", what, seen.exists(record) ? seen[record] : 0,
                       record_text(record), bag[record]));
        shown++;
      end
    foreach (seen[record])
      if (!bag.exists(record) && shown < 3) begin
        fail($sformatf("%s: record that the model does not give: %s", what, record_text(record)));
        shown++;
      end
    if (count != total)
      fail($sformatf("%s: %0d records scattered, the model gives %0d", what, count, total));
    if (count == 0)
      return;
    $display("%s: %0d records from edge %0d to edge %0d, end item at edge %0d", what, count, first_edge, last_edge,
             item_edge[end_index]);

    // The specification, Scatter: "Each lane reads its stores in order, store 0 first, one record a cycle".
    // The bench returns every credit at once, so the lane is never short of one.
    if (steady) begin
      if (last_edge - first_edge + 1 != count)
        fail($sformatf("%s: %0d records over %0d cycles, not one a cycle across the change of store", what, count,
                       last_edge - first_edge + 1));
      if (item_edge[end_index] != last_edge + 1)
        fail($sformatf("%s: end item %0d cycles after the last record", what, item_edge[end_index] - last_edge));
    end
  endtask

  // Scan of a pass: every tile of lane 0's rows in scan order and then the end item, against the model's
  // counts and crossing sums unless the model is null
  task automatic scan_pass(string what, pass_config_t cfg, pass_model model);
    int from = item_kind.size();
    int end_index;
    int steps = cfg.width * ((cfg.height + 3) / 4);
    int shown = 0;
    command(CMD_SCAN);
    wait_end_item(from, 4000, end_index);
    if (end_index < 0)
      return;
    if (end_index - from != steps)
      fail($sformatf("%s: %0d tile items before the end item, the window has %0d steps", what, end_index - from,
                     steps));
    for (int n = from; n < end_index && n - from < steps; n++) begin
      int step = n - from;
      int row = 4 * (step / cfg.width);
      int col = step % cfg.width;
      int tile = 64 * row + col;
      longint unsigned wanted = 0;
      if (model != null && row < cfg.height)
        wanted = {32'd0, 16'(model.crossing[tile]), 16'(model.count[tile])};
      if ((item_kind[n] != KIND_TILE || (model != null && item_data[n] != wanted)) && shown < 3) begin
        fail($sformatf("%s: step %0d, tile (%0d, %0d): item of kind %0d with 0x%016h, the model gives 0x%016h", what,
                       step, row, col, item_kind[n], item_data[n], wanted));
        shown++;
      end
    end
  endtask

  // Reset, then the counter banks' sweep
  task automatic start_run();
    cycles(10);
    rst_n <= 1'b1;
    wait_flag(7, "the ready flag after reset", 400);
    cycles(4);
  endtask

  // Stopped holds from the stop through the scan until the resume
  task automatic test_stopped_hold();
    pass_config_t cfg = config_from_registers(0, 0, 'h3f3f, 0);
    segment_t segments[$];
    int bag[longint unsigned];
    int total = 0;
    int from;
    int end_index;
    string pattern = "";
    longint scan_edge;
    bit dropped = 0;

    // Long diagonals across every row of the window
    for (int n = 0; n < 8; n++) begin
      segment_t s = make_segment(300 + 1700 * n, 40, 15800 - 1500 * n, 16300);
      s.x0 += random_range(0, 99);
      s.y0 += random_range(0, 99);
      s.x1 -= random_range(0, 99);
      s.y1 -= random_range(0, 99);
      segments.push_back(s);
      lane_records(s, cfg, bag, total);
    end
    $display("stopped_hold: %0d walkers, 8 segments with %0d records in lane 0", LANE_WALKERS, total);

    in_order(CMD_CONFIG, config_data(cfg));
    foreach (segments[n])
      in_order(CMD_SEGMENT, segment_bits(segments[n]));
    cycles(20);
    command(CMD_STOP);
    wait_flag(2, "stopped after the stop command", 200);
    cycles(4);

    // Scan with no resume: stopped must read 1 in every cycle
    from = item_kind.size();
    command(CMD_SCAN);
    scan_edge = cycle;
    end_index = -1;
    while (end_index < 0 && cycle < scan_edge + 4000) begin
      if (pattern.len() < 32)
        pattern = {pattern, (stopped === 1'b1) ? "1" : "0"};
      if (stopped !== 1'b1 && !dropped) begin
        fail($sformatf("stopped reads 0 %0d cycles after the scan command, with no resume", cycle - scan_edge));
        dropped = 1;
      end
      for (int n = from; n < item_kind.size(); n++)
        if (item_kind[n] == KIND_END)
          end_index = n;
      @(negedge clk);
    end
    repeat (16) begin
      if (stopped !== 1'b1 && !dropped) begin
        fail($sformatf("stopped reads 0 %0d cycles after the scan command, with no resume", cycle - scan_edge));
        dropped = 1;
      end
      @(negedge clk);
    end
    $display("stopped_hold: stopped in the cycles after the scan command: %s", pattern);
    if (end_index < 0)
      fail("the scan sent no end item");
    else if (end_index - from != 1024)
      fail($sformatf("the scan sent %0d tile items, the window has 1024 steps", end_index - from));

    // Resume: stopped falls and stays low
    command(CMD_RESUME);
    begin
      int waited = 0;
      while (stopped !== 1'b0 && waited < 8) begin
        @(negedge clk);
        waited++;
      end
      if (stopped !== 1'b0)
        fail("stopped still reads 1 eight cycles after the resume");
      repeat (30) begin
        if (stopped !== 1'b0 && !dropped) begin
          fail("stopped rose again after the resume");
          dropped = 1;
        end
        @(negedge clk);
      end
    end

    // The walkers finish, and the stores hold every record of the segments
    in_order(CMD_END);
    wait_flag(1, "ended after the end command", 3000);
    scan_pass("stopped_hold, second scan", cfg, null);
    scatter_pass("stopped_hold, scatter", bag, total, 0);
  endtask

  // A pass's records leave one a cycle across every change of store
  task automatic test_scatter_steady();
    pass_config_t cfg = config_from_registers(0, 0, 'h3f3f, 0);
    for (int p = 0; p < 2; p++) begin
      pass_model model = new(cfg);
      int bag[longint unsigned];
      int total = 0;
      int count = (p == 0) ? 60 : 100;
      in_order(CMD_CONFIG, config_data(cfg));
      repeat (count) begin
        segment_t s = short_segment(cfg);
        model.add_segment(s);
        lane_records(s, cfg, bag, total);
        in_order(CMD_SEGMENT, segment_bits(s));
      end
      in_order(CMD_END);
      wait_flag(1, "ended after the end command", 3000);
      $display("scatter_steady, pass %0d: %0d walkers, %0d segments, %0d records in lane 0", p, LANE_WALKERS, count,
               total);
      scan_pass($sformatf("scatter_steady, pass %0d, scan", p), cfg, model);
      scatter_pass($sformatf("scatter_steady, pass %0d, scatter", p), bag, total, 1);
      cycles(10);
    end
  endtask

  // Rows that reach the window from beside it: segments between the first column and the tiles left of
  // the window, and between the last column and the tiles right of it, in both directions, in a window of
  // columns 4 to 11 and in one of column 4 alone
  task automatic test_side_rows();
    pass_config_t windows[2];
    windows[0] = config_from_registers(0, 4, 'h3f07, 0);
    windows[1] = config_from_registers(0, 4, 'h3f00, 0);
    foreach (windows[w]) begin
      pass_config_t cfg = windows[w];
      pass_model model = new(cfg);
      int bag[longint unsigned];
      int total = 0;
      int left = 256 * cfg.ox;
      int right = 256 * (cfg.ox + cfg.width);
      in_order(CMD_CONFIG, config_data(cfg));
      for (int n = 0; n < 96; n++) begin
        segment_t s;
        int kind;
        int x_in;
        int x_out;
        int y0;
        int y1;
        // Drawn per segment, so that each walker gets every kind whatever the order in which walkers take them
        kind = random_range(0, 3);
        y0 = random_range(0, 256 * cfg.height - 1);
        y1 = y0 + random_range(-900, 900);
        if (y1 < 0)
          y1 = 0;
        if (y1 > 256 * cfg.height - 1)
          y1 = 256 * cfg.height - 1;
        if (y1 == y0)
          y1 = (y0 > 0) ? y0 - 1 : y0 + 1;
        if (kind < 2) begin
          x_in = random_range(left, left + 255);
          x_out = random_range(0, left - 1);
        end else begin
          x_in = random_range(right - 256, right - 1);
          x_out = random_range(right, right + 1023);
        end
        if (kind % 2 == 0)
          s = make_segment(x_out, y0, x_in, y1);
        else
          s = make_segment(x_in, y0, x_out, y1);
        model.add_segment(s);
        lane_records(s, cfg, bag, total);
        in_order(CMD_SEGMENT, segment_bits(s));
      end
      in_order(CMD_END);
      wait_flag(1, "ended after the end command", 3000);
      $display("side_rows, window %0d: %0d columns, %0d records in lane 0", w, cfg.width, total);
      scan_pass($sformatf("side_rows, window %0d, scan", w), cfg, model);
      scatter_pass($sformatf("side_rows, window %0d, scatter", w), bag, total, 1);
      cycles(10);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'h9e37_79b9_7f4a_7c15;
    for (int n = 0; n < 8; n++)
      void'(random_word());
    $display("test %s, seed %0d, %0d walkers, clock period %.3f ns", test_name, seed, LANE_WALKERS, period_ns);

    start_run();
    if (test_name == "stopped_hold")
      test_stopped_hold();
    else if (test_name == "scatter_steady")
      test_scatter_steady();
    else if (test_name == "side_rows")
      test_side_rows();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("%s: %0d record-bus items, %0d cycles", test_name, item_kind.size(), cycle);
    conclude();
  end

endmodule
