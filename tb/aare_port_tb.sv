`timescale 1ns/1ps
// Pass-end headers under held ready, the scatter rate and the binning rate on closed paths, at the top's ports
module aare_port_tb;
  import aare_ref_pkg::*;

  // Register map
  localparam int CTRL       = 0;
  localparam int ORIGIN     = 1;
  localparam int SIZE       = 2;
  localparam int LIST_BASE  = 3;
  localparam int PASS_END   = 4;
  localparam int SEGMENTS   = 7;
  localparam int RECORDS    = 8;
  localparam int BIN_CYCLES = 9;

  // A pass-end header is presented at most this many cycles after the last list-write beat of its pass
  localparam int HEADER_BOUND = 20;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = '0;
  logic        seg_path_end = 1'b0;
  logic        hdr_valid;
  logic        hdr_ready = 1'b1;
  logic [63:0] hdr_data;
  logic [3:0]  lw_valid;
  logic [3:0]  lw_ready = 4'hf;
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
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .lw0_valid   (lw_valid[0]),
    .lw0_ready   (lw_ready[0]),
    .lw0_slot    (lw_slot[0]),
    .lw0_record  (lw_record[0]),
    .lw1_valid   (lw_valid[1]),
    .lw1_ready   (lw_ready[1]),
    .lw1_slot    (lw_slot[1]),
    .lw1_record  (lw_record[1]),
    .lw2_valid   (lw_valid[2]),
    .lw2_ready   (lw_ready[2]),
    .lw2_slot    (lw_slot[2]),
    .lw2_record  (lw_record[2]),
    .lw3_valid   (lw_valid[3]),
    .lw3_ready   (lw_ready[3]),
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

  function automatic real random_fraction();
    return real'(random_word() % 1000000) / 1000000.0;
  endfunction

  // Verdict
  string  test_name = "pass_end_wait";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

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
      $error("aare_port_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Passes that the model expects, oldest first
  class expected_pass;
    int         number;
    string      label;
    pass_model  model;
    tile_map    map;

    function new(int number_in, string label_in, pass_model model_in);
      number = number_in;
      label = label_in;
      model = model_in;
      map = model_in.expected(0);
    endfunction
  endclass

  expected_pass expected[$];
  int           passes_expected = 0;
  int           passes_done = 0;

  // Beats and headers as they move, each channel's beats kept until their pass-end header takes them
  longint unsigned beat_record [4][$];
  int              beat_slot [4][$];
  longint          beat_edge [4][$];
  longint          beats [4] = '{0, 0, 0, 0};
  longint unsigned pass_headers[$];
  bit              late_reported = 0;
  longint          pass_end_edge [int];
  longint          last_beat_of [int];
  longint          first_beat_of [4][int];
  longint          final_beat_of [4][int];

  function automatic expected_pass expect_pass(string label, pass_model model);
    expected_pass e = new(passes_expected + 1, label, model);
    passes_expected++;
    expected.push_back(e);
    return e;
  endfunction

  // Edge of the last beat of the oldest open pass once every channel has it, else -1
  function automatic longint last_beat_edge(expected_pass e);
    longint last = -1;
    for (int k = 0; k < 4; k++) begin
      int need = e.model.lane_records[k];
      if (need == 0)
        continue;
      if (beat_edge[k].size() < need)
        return -1;
      if (beat_edge[k][need - 1] > last)
        last = beat_edge[k][need - 1];
    end
    return last;
  endfunction

  // A pass-end header against its pass: the headers before it, its own fields, the records of its pass on
  // each channel and the slots that they take, and its timing after the last of those beats
  function automatic void finish_pass(longint unsigned pass_end, longint header_edge);
    expected_pass e;
    longint unsigned wanted;
    longint last = -1;
    int bag[longint unsigned];
    int used_slot[int];
    int shown = 0;

    if (expected.size() == 0) begin
      fail($sformatf("pass-end header with no pass open: %s", header_text(pass_end)));
      pass_headers.delete();
      return;
    end
    e = expected.pop_front();

    // Headers
    if (pass_headers.size() != e.map.headers.size())
      fail($sformatf("pass %0d (%s): %0d tile and span headers, the model gives %0d", e.number, e.label,
                     pass_headers.size(), e.map.headers.size()));
    foreach (e.map.headers[n]) begin
      if (n >= pass_headers.size())
        break;
      if (pass_headers[n] != e.map.headers[n] && shown < 3) begin
        fail($sformatf("pass %0d (%s): header %0d is %s, the model gives %s", e.number, e.label, n,
                       header_text(pass_headers[n]), header_text(e.map.headers[n])));
        shown++;
      end
    end
    wanted = pass_end_header(0, 0, e.model.records, e.map.headers.size(), e.model.cfg.base);
    if (pass_end != wanted)
      fail($sformatf("pass %0d (%s): %s, the model gives %s", e.number, e.label, header_text(pass_end),
                     header_text(wanted)));

    // Records of the pass, the oldest beats of each channel
    for (int k = 0; k < 4; k++) begin
      int need = e.model.lane_records[k];
      if (beat_record[k].size() < need)
        fail($sformatf("pass %0d (%s): pass-end header at edge %0d before the last list-write beat of its pass on channel %0d (%0d of %0d beats)",
                       e.number, e.label, header_edge, k, beat_record[k].size(), need));
      for (int n = 0; n < need && beat_record[k].size() > 0; n++) begin
        longint unsigned record = beat_record[k].pop_front();
        int slot = beat_slot[k].pop_front();
        longint moved = beat_edge[k].pop_front();
        int tile = int'(record[63:58]) * 64 + int'(record[57:52]);
        if (n == 0)
          first_beat_of[k][e.number] = moved;
        final_beat_of[k][e.number] = moved;
        if (moved >= header_edge)
          fail($sformatf("pass %0d (%s): list-write beat on channel %0d at edge %0d, not before its pass-end header at edge %0d",
                         e.number, e.label, k, moved, header_edge));
        if (moved > last)
          last = moved;
        if (int'(record[63:58]) % 4 != k)
          fail($sformatf("pass %0d: record of row %0d on channel %0d: %s", e.number, int'(record[63:58]), k,
                         record_text(record)));
        if (bag.exists(record))
          bag[record]++;
        else
          bag[record] = 1;
        if (e.map.slot[tile] < 0 || ((slot - e.map.slot[tile]) & 'hffff) >= e.map.count[tile])
          fail($sformatf("pass %0d: slot 0x%04h outside its tile's range: %s", e.number, slot, record_text(record)));
        if (used_slot.exists(slot))
          fail($sformatf("pass %0d: slot 0x%04h written twice", e.number, slot));
        used_slot[slot] = 1;
      end
    end
    shown = 0;
    foreach (e.model.bag[record]) begin
      int seen = bag.exists(record) ? bag[record] : 0;
      if (seen != e.model.bag[record] && shown < 3) begin
        fail($sformatf("pass %0d (%s): %0d beats of %s, the model gives %0d", e.number, e.label, seen,
                       record_text(record), e.model.bag[record]));
        shown++;
      end
    end
    foreach (bag[record])
      if (!e.model.bag.exists(record) && shown < 3) begin
        fail($sformatf("pass %0d (%s): record that the model does not give: %s", e.number, e.label,
                       record_text(record)));
        shown++;
      end

    // Timing of the pass-end header
    pass_end_edge[e.number] = header_edge;
    last_beat_of[e.number] = last;
    if (last >= 0) begin
      $display("pass %0d (%s): %0d records, %0d headers, pass-end header at edge %0d, %0d cycles after its last list-write beat at edge %0d",
               e.number, e.label, e.model.records, e.map.headers.size(), header_edge, header_edge - last, last);
      if (header_edge - last > HEADER_BOUND && !late_reported)
        fail($sformatf("pass %0d (%s): pass-end header at edge %0d, %0d cycles after its last list-write beat at edge %0d",
                       e.number, e.label, header_edge, header_edge - last, last));
    end else begin
      $display("pass %0d (%s): no records, pass-end header at edge %0d", e.number, e.label, header_edge);
    end
    late_reported = 0;
    pass_headers.delete();
    passes_done++;
  endfunction

  // Monitor, at the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int k = 0; k < 4; k++)
        if (lw_valid[k] === 1'b1 && lw_ready[k]) begin
          beat_record[k].push_back(lw_record[k]);
          beat_slot[k].push_back(int'(lw_slot[k]));
          beat_edge[k].push_back(cycle);
          beats[k]++;
        end
      if (hdr_valid === 1'b1 && hdr_ready) begin
        if (hdr_data[63:62] == 2'd2)
          finish_pass(hdr_data, cycle);
        else
          pass_headers.push_back(hdr_data);
      end

      // A header that has not followed its pass's last beat within the bound fails here, not only when it comes
      if (expected.size() > 0 && !late_reported) begin
        longint last;
        last = last_beat_edge(expected[0]);
        if (last >= 0 && cycle - last > HEADER_BOUND) begin
          fail($sformatf("pass %0d (%s): no pass-end header %0d cycles after the last list-write beat of its pass at edge %0d",
                         expected[0].number, expected[0].label, cycle - last, last));
          late_reported = 1;
        end
      end

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", cycle));
        conclude();
      end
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
    end while (reg_ack !== 1'b1 && waited < 4);
    read_data = int'(reg_rdata);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %0d", address));
    @(negedge clk);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic reg_write(int address, int data);
    int unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(int address, output int data);
    reg_access(0, address, 0, data);
  endtask

  // Segments one after another, each held until seg_ready takes it. seg_ready comes from a register, so its
  // value at the falling edge is the one that the next rising edge sees.
  task automatic send_segments(ref segment_t list[$], input int limit = 20000);
    int waited = 0;
    foreach (list[n]) begin
      bit taken = 0;
      seg_valid <= 1'b1;
      seg_data <= segment_bits(list[n]);
      seg_path_end <= list[n].path_end;
      while (!taken && waited < limit) begin
        taken = (seg_ready === 1'b1);
        @(negedge clk);
        waited++;
      end
      if (!taken) begin
        fail($sformatf("segment %0d of %0d not taken within %0d cycles", n, list.size(), limit));
        break;
      end
    end
    seg_valid <= 1'b0;
    seg_path_end <= 1'b0;
  endtask

  task automatic wait_passes(int limit, string what);
    int waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%s: %0d passes still open after %0d cycles", what, expected.size(), limit));
  endtask

  function automatic pass_config_t window(int width, int height, int base);
    return config_from_registers(0, 0, ((height - 1) << 8) | (width - 1), base);
  endfunction

  function automatic segment_t make_segment(int x0, int y0, int x1, int y1, bit path_end = 0);
    segment_t s;
    s.x0 = x0;
    s.y0 = y0;
    s.x1 = x1;
    s.y1 = y1;
    s.path_end = path_end;
    return s;
  endfunction

  function automatic int records_of(segment_t s, pass_config_t cfg, int lane = -1);
    update_t updates[$];
    int count = 0;
    bin_segment(s, cfg, updates);
    foreach (updates[n])
      if (updates[n].tile >= 0 && (lane < 0 || (updates[n].tile / 64) % 4 == lane))
        count++;
    return count;
  endfunction

  // A segment inside the window that touches 2 to 8 tiles, and at least one row of the given lane
  function automatic segment_t short_segment(pass_config_t cfg, int lane = -1);
    segment_t s;
    while (1) begin
      int tiles;
      s = make_segment(0, 0, 0, 0);
      s.x0 = random_range(0, 256 * cfg.width - 1);
      s.y0 = random_range(0, 256 * cfg.height - 1);
      s.x1 = s.x0 + random_range(-1200, 1200);
      s.y1 = s.y0 + random_range(-1200, 1200);
      if (s.y1 == s.y0 || s.x1 < 0 || s.y1 < 0 || s.x1 >= 256 * cfg.width || s.y1 >= 256 * cfg.height)
        continue;
      tiles = records_of(s, cfg);
      if (tiles >= 2 && tiles <= 8 && (lane < 0 || records_of(s, cfg, lane) > 0))
        return s;
    end
    return s;
  endfunction

  function automatic void short_segments(pass_config_t cfg, int count, ref segment_t list[$]);
    list.delete();
    repeat (count)
      list.push_back(short_segment(cfg));
  endfunction

  function automatic pass_model model_of(pass_config_t cfg, ref segment_t list[$]);
    pass_model model = new(cfg);
    foreach (list[n])
      model.add_segment(list[n]);
    return model;
  endfunction

  // Reset, the counter banks' sweep and the registers
  task automatic start_run();
    cycles(10);
    rst_n <= 1'b1;
    while (seg_ready !== 1'b1 && cycle < 1000)
      @(negedge clk);
    if (seg_ready !== 1'b1)
      fail("seg_ready never rose after reset");
    cycles(4);
    reg_write(CTRL, 0);
    reg_write(ORIGIN, 0);
    reg_write(SIZE, 'h3f3f);
    reg_write(LIST_BASE, 'h0400);
  endtask

  // The three segments of the second pass, in lane 0's rows of an 8 x 8 window
  function automatic void second_pass_segments(ref segment_t list[$]);
    list.delete();
    list.push_back(make_segment(30, 30, 90, 80));
    list.push_back(make_segment(286, 1054, 346, 1104));
    list.push_back(make_segment(542, 2078, 602, 2128));
  endfunction

  // A 64 x 64 pass of short segments, then an 8 x 8 pass queued behind it. lw1_ready drops when lw1 presents
  // the first pass's second-last record. With hold_cycles > 0 it stays low that long, and lw0_ready stays low
  // from the first pass's last lw0 beat until that pass's pass-end header has moved, as a list memory that
  // writes passes in order would hold it, giving up after give_up cycles. With hold_cycles = 0 lw0_ready stays
  // high, and lw1_ready rises two cycles after the second pass's first lw0 beat, so the second pass scatters
  // while the first pass's last lw1 beats are still held.
  task automatic held_passes(string label, int first_count, int hold_cycles, int give_up, ref segment_t second[$]);
    pass_config_t first_cfg = window(64, 64, 'h0400);
    pass_config_t second_cfg = window(8, 8, 'h0400);
    segment_t first[$];
    pass_model first_model;
    pass_model second_model;
    expected_pass first_pass;
    longint lw0_from = beats[0];
    longint lw1_from = beats[1];
    int first_lw0;
    int first_lw1;

    short_segments(first_cfg, first_count, first);
    first_model = model_of(first_cfg, first);
    second_model = model_of(second_cfg, second);
    first_lw0 = first_model.lane_records[0];
    first_lw1 = first_model.lane_records[1];
    if (first_lw1 < 2 || first_lw0 < 1 || second_model.lane_records[0] < 1)
      fail($sformatf("%s: the passes give %0d and %0d records on lw0 and lw1, and %0d on lw0 in the second pass",
                     label, first_lw0, first_lw1, second_model.lane_records[0]));
    first_pass = expect_pass({label, ", 64 x 64"}, first_model);
    void'(expect_pass({label, ", 8 x 8"}, second_model));
    $display("%s: first pass %0d segments, %0d records (%0d on lw0, %0d on lw1); second pass %0d records on lw0",
             label, first.size(), first_model.records, first_lw0, first_lw1, second_model.lane_records[0]);

    fork
      // Host
      begin
        reg_write(SIZE, 'h3f3f);
        send_segments(first);
        reg_write(PASS_END, 1);
        reg_write(SIZE, 'h0707);
        send_segments(second);
        reg_write(PASS_END, 1);
      end

      // lw1
      begin
        int waited = 0;
        while (beats[1] < lw1_from + first_lw1 - 2 && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        lw_ready[1] <= 1'b0;
        $display("%s: lw1_ready low from edge %0d", label, cycle + 1);
        if (hold_cycles > 0) begin
          cycles(hold_cycles);
        end else begin
          waited = 0;
          while (beats[0] <= lw0_from + first_lw0 && waited < give_up) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= give_up)
            fail($sformatf("%s: no beat of the second pass on lw0 within %0d cycles", label, give_up));
          cycles(2);
        end
        lw_ready[1] <= 1'b1;
        $display("%s: lw1_ready high from edge %0d", label, cycle + 1);
      end

      // lw0
      if (hold_cycles > 0) begin
        int waited = 0;
        while (beats[0] < lw0_from + first_lw0 && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        lw_ready[0] <= 1'b0;
        waited = 0;
        while (!pass_end_edge.exists(first_pass.number) && waited < give_up) begin
          @(negedge clk);
          if (lw_valid[0] === 1'b1 || waited > 0)
            waited++;
        end
        if (!pass_end_edge.exists(first_pass.number))
          fail($sformatf("%s: gave up at edge %0d, %0d cycles after lw0 presented a record of the second pass, and no pass-end header of the first pass had moved",
                         label, cycle, give_up));
        lw_ready[0] <= 1'b1;
      end
    join
    wait_passes(give_up + 4000, label);
    cycles(20);
  endtask

  // Pass-end headers follow their own pass's beats, whatever the next pass does
  task automatic test_pass_end_wait();
    segment_t second[$];
    pass_config_t eight_by_eight = window(8, 8, 'h0400);

    // lw1 held 600 cycles, lw0 waiting for the first pass's pass-end header
    second_pass_segments(second);
    held_passes("held lw1, lw0 in pass order", 32, 600, 3000, second);

    // lw1 held until the second pass scatters on lw0, every other ready high
    second.delete();
    for (int n = 0; n < 14; n++) begin
      int row = 4 * (n % 2);
      second.push_back(make_segment(40 + 7 * n, 256 * row + 20 + 9 * n, 2000 - 5 * n, 256 * row + 180 + 4 * n));
    end
    held_passes("held lw1, second pass on lw0", 32, 0, 3000, second);

    // Every ready high, two passes queued
    begin
      pass_config_t full = window(64, 64, 'h0400);
      segment_t first[$];
      short_segments(full, 40, first);
      second_pass_segments(second);
      void'(expect_pass("every ready high, 64 x 64", model_of(full, first)));
      void'(expect_pass("every ready high, 8 x 8", model_of(eight_by_eight, second)));
      reg_write(SIZE, 'h3f3f);
      send_segments(first);
      reg_write(PASS_END, 1);
      reg_write(SIZE, 'h0707);
      send_segments(second);
      reg_write(PASS_END, 1);
      wait_passes(8000, "every ready high");
    end
  endtask

  // The specification, Scatter: "Each lane reads its stores in order, store 0 first, one record a
  // cycle". With every ready high, each channel's records of a pass therefore leave on consecutive edges,
  // across the change from one store to the next.
  task automatic test_scatter_steady();
    pass_config_t cfg = window(64, 64, 'h0400);
    for (int p = 0; p < 3; p++) begin
      segment_t list[$];
      expected_pass e;
      short_segments(cfg, 60, list);
      e = expect_pass($sformatf("scatter %0d", p), model_of(cfg, list));
      send_segments(list);
      reg_write(PASS_END, 1);
      wait_passes(8000, "scatter");
      for (int k = 0; k < 4; k++) begin
        int count = e.model.lane_records[k];
        longint span;
        if (count == 0 || !first_beat_of[k].exists(e.number))
          continue;
        span = final_beat_of[k][e.number] - first_beat_of[k][e.number] + 1;
        $display("scatter, pass %0d, lw%0d: %0d records over %0d cycles, edges %0d to %0d", e.number, k, count,
                 span, first_beat_of[k][e.number], final_beat_of[k][e.number]);
        if (span != count)
          fail($sformatf("pass %0d: lw%0d sends its %0d records over %0d cycles, not on consecutive edges", e.number,
                         k, count, span));
      end
    end
  endtask

  // Closed path of the given edges around a random centre, vertices at a radius of 0.6 to 1 times the
  // path's radius in tiles
  function automatic void closed_path(int edges, int radius, ref segment_t path[$]);
    int cx;
    int cy;
    real phase;
    int vx[$];
    int vy[$];

    // One draw a statement, since the order in which an expression's operands are evaluated is free
    cx = 256 * random_range(radius + 1, 63 - radius);
    cx += random_range(0, 255);
    cy = 256 * random_range(radius + 1, 63 - radius);
    cy += random_range(0, 255);
    phase = 6.2831853 * random_fraction();
    path.delete();
    for (int n = 0; n < edges; n++) begin
      real angle;
      real reach;
      int x;
      int y;
      angle = phase + 6.2831853 * (real'(n) + 0.3 * (random_fraction() - 0.5)) / real'(edges);
      reach = 256.0 * real'(radius) * (0.6 + 0.4 * random_fraction());
      x = cx + int'($rtoi(reach * $cos(angle)));
      y = cy + int'($rtoi(reach * $sin(angle)));
      vx.push_back((x < 0) ? 0 : (x > 16383) ? 16383 : x);
      vy.push_back((y < 0) ? 0 : (y > 16383) ? 16383 : y);
    end
    for (int n = 0; n < edges; n++)
      path.push_back(make_segment(vx[n], vy[n], vx[(n + 1) % edges], vy[(n + 1) % edges], n == edges - 1));
  endfunction

  // Passes of closed paths, each kept under one store per walker in every lane, and the binning rate over
  // them from RECORDS and BIN_CYCLES as the specification defines it
  task automatic closed_path_passes(string name, int edges_low, int edges_high, int radius_low, int radius_high,
                                    int passes);
    pass_config_t cfg = window(64, 64, 'h0400);
    int records_before;
    int records_after;
    int cycles_before;
    int cycles_after;
    int segments_before;
    int segments_after;
    int model_records = 0;
    int segment_count = 0;
    int largest_lane = 0;
    real per_segment;
    real efficiency;

    reg_read(RECORDS, records_before);
    reg_read(BIN_CYCLES, cycles_before);
    reg_read(SEGMENTS, segments_before);
    for (int p = 0; p < passes; p++) begin
      pass_model model = new(cfg);
      segment_t list[$];
      while (1) begin
        segment_t path[$];
        int lane_add[4] = '{0, 0, 0, 0};
        int total = 0;
        bit room = 1;
        int edges;
        int radius;

        edges = random_range(edges_low, edges_high);
        radius = random_range(radius_low, radius_high);
        closed_path(edges, radius, path);
        foreach (path[n])
          for (int lane = 0; lane < 4; lane++) begin
            int added = records_of(path[n], cfg, lane);
            lane_add[lane] += added;
            total += added;
          end
        for (int lane = 0; lane < 4; lane++)
          if (model.lane_records[lane] + lane_add[lane] > 400)
            room = 0;
        if (!room || model.records + total > 1700)
          break;
        foreach (path[n]) begin
          model.add_segment(path[n]);
          list.push_back(path[n]);
        end
      end
      for (int lane = 0; lane < 4; lane++)
        if (model.lane_records[lane] > largest_lane)
          largest_lane = model.lane_records[lane];
      model_records += model.records;
      segment_count += list.size();
      void'(expect_pass($sformatf("%s %0d", name, p), model));
      send_segments(list);
      reg_write(PASS_END, 1);
    end
    wait_passes(20000, name);

    reg_read(RECORDS, records_after);
    reg_read(BIN_CYCLES, cycles_after);
    reg_read(SEGMENTS, segments_after);
    if (records_after - records_before != model_records)
      fail($sformatf("%s: RECORDS grew by %0d, the model gives %0d", name, records_after - records_before, model_records));
    if (segments_after - segments_before != segment_count)
      fail($sformatf("%s: SEGMENTS grew by %0d, %0d were sent", name, segments_after - segments_before, segment_count));
    per_segment = real'(model_records) / real'(segment_count);
    efficiency = (cycles_after > cycles_before)
               ? 100.0 * real'(records_after - records_before) / (4.0 * WALKERS * real'(cycles_after - cycles_before))
               : 0.0;
    $display("%s: %0d passes, %0d segments, %0d records, at most %0d records of one lane in a pass, RECORDS %0d BIN_CYCLES %0d",
             name, passes, segment_count, model_records, largest_lane, records_after - records_before,
             cycles_after - cycles_before);
    $display("FIGURE %s_records_per_segment %.1f", name, per_segment);
    $display("FIGURE %s_bin_efficiency_pct %.1f", name, efficiency);
    if (efficiency < 75.0)
      fail($sformatf("%s: binning rate %.1f%% of 4 x %0d records a cycle, under 75%%", name, efficiency, WALKERS));
  endtask

  // Binning rate on closed paths
  task automatic test_closed_paths();
    closed_path_passes("closed_paths_small", 6, 14, 6, 24, 3);
    closed_path_passes("closed_paths_large", 4, 8, 16, 30, 3);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    random_state ^= longint'(seed) * 64'h9e37_79b9_7f4a_7c15;
    for (int n = 0; n < 8; n++)
      void'(random_word());
    $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

    start_run();
    if (test_name == "pass_end_wait")
      test_pass_end_wait();
    else if (test_name == "scatter_steady")
      test_scatter_steady();
    else if (test_name == "closed_paths")
      test_closed_paths();
    else
      fail($sformatf("unknown test %s", test_name));
    if (passes_done != passes_expected)
      fail($sformatf("%0d passes ended, %0d expected", passes_done, passes_expected));
    $display("%s: %0d passes, list-write beats %0d, %0d, %0d and %0d, %0d cycles", test_name, passes_done, beats[0],
             beats[1], beats[2], beats[3], cycle);
    conclude();
  end

endmodule
