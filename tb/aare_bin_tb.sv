`timescale 1ns/1ps
// Self-checking testbench of aare_bin against the reference model
module aare_bin_tb;
  import aare_ref_pkg::*;

  // Register map
  localparam int CTRL        = 0;
  localparam int ORIGIN      = 1;
  localparam int SIZE        = 2;
  localparam int LIST_BASE   = 3;
  localparam int PASS_END    = 4;
  localparam int STATUS      = 5;
  localparam int PASSES      = 6;
  localparam int SEGMENTS    = 7;
  localparam int RECORDS     = 8;
  localparam int BIN_CYCLES  = 9;
  localparam int SCAN_CYCLES = 10;
  localparam int HEADERS     = 11;

  localparam int SIZE_RESET  = 'h3f3f;

  // Reset depth of the design and the counter bank sweep
  localparam int RESET_DEPTH   = 4;
  localparam int CLEAR_CYCLES  = 128;
  localparam int SCAN_FILL_MAX = 32;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = '0;
  logic        seg_path_end = 1'b0;
  logic        hdr_valid;
  logic        hdr_ready = 1'b0;
  logic [63:0] hdr_data;
  logic [3:0]  lw_valid;
  logic [3:0]  lw_ready = '0;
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

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Folder of the case files, or +cases
  string cases_folder = "tests/cases";

  // Verdict
  string test_name = "workload";
  bit    verbose = 0;
  bit    keep_going = 0;
  int    errors = 0;
  longint cycle = 0;
  longint first_error_cycle = 0;
  longint watchdog_cycles = 400000;
  bit     watchdog_given = 0;

  function automatic void set_watchdog(longint limit);
    if (!watchdog_given)
      watchdog_cycles = limit;
  endfunction

  function automatic void fail(string message);
    if (errors == 0)
      first_error_cycle = cycle;
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, the first at cycle %0d", errors, test_name, first_error_cycle);
      $error("aare_bin_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Shadow registers and their history
  int shadow_ctrl = 0;
  int shadow_origin = 0;
  int shadow_size = SIZE_RESET;
  int shadow_base = 0;
  longint history_cycle[$];
  pass_config_t history_config[$];
  longint pass_end_writes[$];

  function automatic pass_config_t shadow_config();
    return config_from_registers(shadow_ctrl, shadow_origin, shadow_size, shadow_base);
  endfunction

  function automatic void note_shadow();
    pass_config_t cfg = shadow_config();
    history_cycle.push_back(cycle);
    history_config.push_back(cfg);
  endfunction

  // Configurations that were in the shadows at some point of [low, high]
  function automatic void config_candidates(longint low, longint high, ref pass_config_t list[$]);
    list.delete();
    foreach (history_cycle[n]) begin
      bit fresh = 1;
      if (history_cycle[n] > high)
        break;
      if (n + 1 < history_cycle.size() && history_cycle[n + 1] <= low)
        continue;
      foreach (list[m])
        if (same_config(list[m], history_config[n]))
          fresh = 0;
      if (fresh)
        list.push_back(history_config[n]);
    end
  endfunction

  // Segment stream
  segment_t send_queue[$];
  int       send_gap[$];
  segment_t presented;
  bit       presenting = 0;
  int       gap_left = 0;
  bit       driver_enable = 0;
  segment_t accepted[$];
  longint   accepted_cycle[$];
  longint   segments_accepted_total = 0;

  // Output streams
  int  hdr_ready_percent = 100;
  int  lw_ready_percent = 100;
  int  stall_percent = 0;
  bit  ready_waits = 0;
  longint last_header_edge = -1;
  int  hdr_stall_left = 0;
  int  lw_stall_left [4] = '{0, 0, 0, 0};
  bit  prev_hdr_valid = 0;
  bit  prev_hdr_ready = 0;
  logic [63:0] prev_hdr_data = '0;
  bit  prev_lw_valid [4] = '{0, 0, 0, 0};
  bit  prev_lw_ready [4] = '{0, 0, 0, 0};
  logic [79:0] prev_lw_data [4];

  // Reset tracking
  bit     in_reset = 1;
  longint reset_fall_edge = 1;
  longint reset_rise_edge = -1000;
  longint seg_ready_rise_edge = -1;
  longint first_ack_edge = -1;

  // Register port monitor
  // A request starts at one edge, is taken at the next and has reg_ack in the cycle after that, so the
  // monitor moves through stages 1 (take edge next) and 2 (acknowledge edge next) and back to 0.
  bit     design_acts = 0;
  bit     reset_pending = 0;
  int     port_stage = 0;
  bit     request_we = 0;
  int     request_address = 0;
  int     request_data = 0;
  bit     ack_exact = 0;
  int     ack_value = 0;
  int     ack_address = 0;
  longint last_ack_edge = -10;

  // Register port coverage
  int     requests_started = 0;
  int     requests_read = 0;
  int     requests_held = 0;
  int     requests_dropped = 0;
  int     requests_overlapped = 0;
  int     requests_at_once = 0;
  int     requests_after_reset = 0;
  int     requests_cut = 0;
  int     requests_answered_in_reset = 0;
  int     segments_reads [3] = '{0, 0, 0};

  // Scoreboard
  class observed_pass;
    longint unsigned headers[$];
    longint          header_edge[$];
    longint          step_edge[$];
    longint unsigned pass_end;
    longint unsigned records[$];
    int              channel[$];
    int              slot[$];
    int              lane_records[4];
    longint          first_cycle;
    longint          end_cycle;
    bit              header_stalled;
    bit              ready_low;
    tile_map         map;

    function new();
      map = new();
      first_cycle = -1;
      header_stalled = 0;
      ready_low = 0;
      for (int lane = 0; lane < 4; lane++)
        lane_records[lane] = 0;
    endfunction
  endclass

  observed_pass    current_pass = new();

  // Scan steps of each pass, seen at the compactor's ports in runs with SCAN_PROBES
  class scan_steps;
    longint edges[$];
  endclass

  scan_steps       scans[$];
  scan_steps       scan_now;
  bit              scan_running = 0;

  // Passes held to the scan's rule, and the SCAN_CYCLES that the rule gives for the last pass (-1 where
  // hdr_ready fell in it)
  int              rule_passes = 0;
  int              rule_free_passes = 0;
  int              scan_cycles_expected = -1;
  int              last_scan_cycles = -1;
  bit              scan_cycles_each_pass = 0;

  observed_pass    chain[$];
  longint unsigned lw_pending_record [4][$];
  int              lw_pending_slot [4][$];
  longint          lw_pending_cycle [4][$];
  int              ptr_set[$];
  bit              expect_cont = 0;
  longint          close_low = 0;
  longint          close_high = 0;
  longint          open_low = 0;
  int              passes_seen = 0;
  int              pass_end_events = 0;
  int              chains_done = 0;
  int              stopped_passes = 0;
  longint          lw_beats = 0;
  longint          headers_seen_total = 0;
  int              last_headers_field = 0;
  pass_config_t    last_config;
  bit              last_config_known = 0;
  pass_config_t    chain_config_log[$];
  int              chain_length_log[$];
  int              chain_passes_log[$];
  longint          last_pass_end_cycle = 0;

  function automatic void scoreboard_reset();
    current_pass = new();
    chain.delete();
    scans.delete();
    scan_running = 0;
    scan_cycles_expected = -1;
    for (int k = 0; k < 4; k++) begin
      lw_pending_record[k].delete();
      lw_pending_slot[k].delete();
      lw_pending_cycle[k].delete();
    end
    ptr_set.delete();
    ptr_set.push_back(0);
    accepted.delete();
    accepted_cycle.delete();
    expect_cont = 0;
    passes_seen = 0;
    lw_beats = 0;
    last_headers_field = 0;
    last_config_known = 0;
    pass_end_writes.delete();
    shadow_ctrl = 0;
    shadow_origin = 0;
    shadow_size = SIZE_RESET;
    shadow_base = 0;
    history_cycle.delete();
    history_config.delete();
    note_shadow();
    port_stage = 0;
  endfunction

  // The list-write beats of a pass are, on each channel, the oldest ones
  // waiting, as many as its tile headers count in that lane's rows.
  function automatic void take_records(observed_pass p);
    int wanted [4] = '{0, 0, 0, 0};
    foreach (p.headers[n])
      if (p.headers[n][63:62] == 2'd0)
        wanted[int'(p.headers[n][60:55]) % 4] += int'(p.headers[n][42:33]);
    for (int k = 0; k < 4; k++) begin
      if (lw_pending_record[k].size() < wanted[k])
        fail($sformatf("pass-end header before the last list-write beat of its pass on channel %0d (%0d of %0d beats)",
                       k, lw_pending_record[k].size(), wanted[k]));
      for (int n = 0; n < wanted[k] && lw_pending_record[k].size() > 0; n++) begin
        if (lw_pending_cycle[k][0] == cycle)
          fail($sformatf("list-write beat on channel %0d in the cycle of its pass-end header", k));
        p.records.push_back(lw_pending_record[k].pop_front());
        p.slot.push_back(lw_pending_slot[k].pop_front());
        p.channel.push_back(k);
        void'(lw_pending_cycle[k].pop_front());
      end
    end
  endfunction

  // Checks of one pass that need no configuration
  function automatic void check_pass(observed_pass p);
    bit cont = p.pass_end[61];
    bit stopped = p.pass_end[60];
    int header_slot[int];
    int header_count[int];
    int used_slot[int];
    int max_lane = 0;

    if ((p.pass_end & 64'h0fff_0000_0000_0000) != 0)
      fail($sformatf("pass-end header with bits set outside its fields: 0x%016h", p.pass_end));
    if (cont != expect_cont)
      fail($sformatf("pass-end header continuation bit %0d, expected %0d", cont, expect_cont));
    if (int'(p.pass_end[47:32]) != (p.records.size() & 'hffff))
      fail($sformatf("pass-end header gives %0d records, its tile headers count %0d", int'(p.pass_end[47:32]),
                     p.records.size()));
    if (int'(p.pass_end[31:16]) != (p.headers.size() & 'hffff))
      fail($sformatf("pass-end header gives %0d headers, the pass had %0d", int'(p.pass_end[31:16]), p.headers.size()));
    if (chain.size() > 0) begin
      observed_pass before_stop = chain[chain.size() - 1];
      int base = (int'(before_stop.pass_end[15:0]) + int'(before_stop.pass_end[47:32])) & 'hffff;
      if (int'(p.pass_end[15:0]) != base)
        fail($sformatf("continuation pass has base 0x%04h, the pass before it ended its list at 0x%04h",
                       int'(p.pass_end[15:0]), base));
    end

    // Headers
    foreach (p.headers[n]) begin
      longint unsigned header = p.headers[n];
      int kind = int'(header[63:62]);
      int row = int'(header[60:55]);
      int col = int'(header[54:49]);
      if (header[61] != expect_cont)
        fail($sformatf("header %0d of the pass has continuation bit %0d: %s", n, header[61], header_text(header)));
      if (kind == 0) begin
        int tile = row * 64 + col;
        int span = int'(header[48:43]);
        if (header[0])
          fail($sformatf("tile header with bit 0 set: 0x%016h", header));
        if (header_slot.exists(tile))
          fail($sformatf("second tile header for tile (%0d, %0d)", row, col));
        header_slot[tile] = int'(header[32:17]);
        header_count[tile] = int'(header[42:33]);
        p.map.backdrop[tile] = sign16(int'(header[16:1]));
        if (span > col)
          fail($sformatf("tile header span reaches left of the window: %s", header_text(header)));
        for (int c = col - span; c < col; c++)
          if (c >= 0)
            p.map.backdrop[row * 64 + c] = sign16(int'(header[16:1]));
      end else if (kind == 1) begin
        int length = int'(header[48:42]);
        if ((header & 64'h0000_03ff_fffe_0001) != 0)
          fail($sformatf("span header with bits set outside its fields: 0x%016h", header));
        if (length < 1 || col + length > 64)
          fail($sformatf("span header out of range: %s", header_text(header)));
        for (int c = col; c < col + length && c < 64; c++)
          p.map.backdrop[row * 64 + c] = sign16(int'(header[16:1]));
      end else begin
        fail($sformatf("header of kind %0d inside a pass: 0x%016h", kind, header));
      end
    end

    // Records and slots
    foreach (p.records[n]) begin
      longint unsigned record = p.records[n];
      int row = int'(record[63:58]);
      int col = int'(record[57:52]);
      int tile = row * 64 + col;
      int slot = p.slot[n];
      if (row % 4 != p.channel[n])
        fail($sformatf("record of row %0d on list-write channel %0d: %s", row, p.channel[n], record_text(record)));
      if (record[14:0] != 0 || record[50:42] > 256 || record[41:33] > 256 || record[32:24] > 256 || record[23:15] > 256)
        fail($sformatf("record out of its fields: 0x%016h", record));
      p.map.count[tile]++;
      p.lane_records[p.channel[n]]++;
      if (!header_slot.exists(tile))
        fail($sformatf("record of a tile without a tile header: %s", record_text(record)));
      else if (((slot - header_slot[tile]) & 'hffff) >= header_count[tile])
        fail($sformatf("slot 0x%04h outside the range 0x%04h + %0d of its tile: %s", slot, header_slot[tile],
                       header_count[tile], record_text(record)));
      if (used_slot.exists(slot))
        fail($sformatf("slot 0x%04h written twice in one pass", slot));
      else
        used_slot[slot] = 1;
    end
    foreach (header_count[tile])
      if (header_count[tile] != p.map.count[tile])
        fail($sformatf("tile (%0d, %0d) header count %0d, but %0d records arrived", tile / 64, tile % 64,
                       header_count[tile], p.map.count[tile]));

    // Stores
    for (int lane = 0; lane < 4; lane++) begin
      if (p.lane_records[lane] > max_lane)
        max_lane = p.lane_records[lane];
      if (p.lane_records[lane] > WALKERS * STORE_DEPTH)
        fail($sformatf("lane %0d scattered %0d records in one pass, more than its stores hold", lane,
                       p.lane_records[lane]));
    end
    if (stopped && max_lane < STORE_DEPTH)
      fail($sformatf("pass stopped, but no lane had a full store (largest lane %0d records)", max_lane));
  endfunction

  // Observed records and backdrops of a whole chain against the model
  function automatic bit chain_matches(pass_model model, ref int bag[longint unsigned], ref int backdrop_sum[TILES],
                                       input bit detail);
    tile_map expected;
    bit same = 1;
    int shown = 0;
    if (model.bag.size() != bag.size()) begin
      if (!detail)
        return 0;
      same = 0;
    end
    foreach (model.bag[record])
      if (!bag.exists(record) || bag[record] != model.bag[record]) begin
        same = 0;
        if (detail && shown < 8) begin
          $display("  expected %0d x %s, seen %0d", model.bag[record], record_text(record),
                   bag.exists(record) ? bag[record] : 0);
          shown++;
        end
      end
    foreach (bag[record])
      if (!model.bag.exists(record)) begin
        same = 0;
        if (detail && shown < 16) begin
          $display("  unexpected %0d x %s", bag[record], record_text(record));
          shown++;
        end
      end
    expected = model.expected(0);
    for (int t = 0; t < TILES; t++)
      if (t / 64 < model.cfg.height && t % 64 < model.cfg.width && sign16(backdrop_sum[t]) != expected.backdrop[t]) begin
        same = 0;
        if (detail && shown < 24) begin
          $display("  tile (%0d, %0d) backdrop %0d, expected %0d", t / 64, t % 64, sign16(backdrop_sum[t]),
                   expected.backdrop[t]);
          shown++;
        end
      end
    if (chain[0].pass_end[15:0] != 16'(model.cfg.base)) begin
      same = 0;
      if (detail)
        $display("  pass base 0x%04h, expected 0x%04h", int'(chain[0].pass_end[15:0]), model.cfg.base);
    end
    if (chain.size() == 1 && same) begin
      longint unsigned end_expected = pass_end_header(0, 0, model.records, expected.headers.size(), model.cfg.base);
      if (chain[0].headers.size() != expected.headers.size())
        same = 0;
      foreach (expected.headers[n])
        if (n >= chain[0].headers.size() || chain[0].headers[n] != expected.headers[n]) begin
          same = 0;
          if (detail && shown < 32) begin
            $display("  header %0d expected %s", n, header_text(expected.headers[n]));
            if (n < chain[0].headers.size())
              $display("  header %0d seen     %s", n, header_text(chain[0].headers[n]));
            shown++;
          end
        end
      if (chain[0].pass_end != end_expected) begin
        same = 0;
        if (detail) begin
          $display("  pass end expected %s", header_text(end_expected));
          $display("  pass end seen     %s", header_text(chain[0].pass_end));
        end
      end
    end
    return same;
  endfunction

  // A pass opens at the edge at which, with no pass open, a segment is
  // accepted or waits in the input queue, and takes the shadows written
  // before that edge. The pass before closes a few cycles around its
  // pass-end header, or earlier while that header waits for hdr_ready.
  function automatic void opening_configs(int start, int available, ref pass_config_t candidates[$]);
    longint low = close_low;
    longint high = close_high;
    if (start < available && accepted_cycle[start] > low)
      low = accepted_cycle[start];
    if (start < available && accepted_cycle[start] > high)
      high = accepted_cycle[start];
    config_candidates(low - 1, high - 1, candidates);
  endfunction

  // Segments after which a pass can end: a path-end segment under
  // pass_per_path, and for each PASS_END write the last segment accepted
  // before its take edge or at it. A write whose segment lies in the
  // pass ends it there at the latest.
  function automatic void possible_ends(pass_config_t cfg, int start, int available, ref int ends[$]);
    int last = available - 1;
    int earlier_mark[$];
    int edge_mark[$];
    int found[$];
    ends.delete();
    foreach (pass_end_writes[w]) begin
      int earlier = -1;
      int reached = -1;
      foreach (accepted_cycle[n]) begin
        if (accepted_cycle[n] < pass_end_writes[w])
          earlier = n;
        if (accepted_cycle[n] <= pass_end_writes[w])
          reached = n;
      end
      earlier_mark.push_back(earlier);
      edge_mark.push_back(reached);
      if (earlier >= start && reached < last)
        last = reached;
    end
    if (cfg.pass_per_path)
      for (int n = start; n <= last; n++)
        if (accepted[n].path_end) begin
          last = n;
          found.push_back(n);
          break;
        end
    foreach (edge_mark[w]) begin
      if (edge_mark[w] >= start && edge_mark[w] <= last)
        found.push_back(edge_mark[w]);
      if (earlier_mark[w] >= start && earlier_mark[w] <= last)
        found.push_back(earlier_mark[w]);
    end
    found.sort();
    foreach (found[n])
      if (n == 0 || found[n] != found[n - 1])
        ends.push_back(found[n]);
  endfunction

  // Scan figures of a pass: the header load of the model, and in runs with SCAN_PROBES the steps and
  // header beats measured beside the model's steps for the design's queue
  function automatic void report_scan(int number, observed_pass p, tile_map map, pass_config_t cfg, string source);
    $display("scan of pass %0d, %0d x %0d tiles, %s: %s", number, cfg.width, cfg.height, source,
             scan_load_text(map.step_headers));
    if (p.step_edge.size() == 0)
      $display("scan of pass %0d: steps not measured, since the compactor is probed only with SCAN_PROBES", number);
    else
      $display("scan of pass %0d: %s", number,
               measured_scan_text(map.step_headers, p.step_edge, p.header_edge, p.headers, cfg.width));
    check_scan_rule(number, p, map);
  endfunction

  // A pass with hdr_ready high from the end of the pass before to its own end against the scan's rule for
  // the model's queue. Each header must leave the port in the cycle that the rule gives, counted from the
  // pass's first header, and SCAN_CYCLES must give the steps, the rule's stall cycles and the fill. In runs
  // with SCAN_PROBES each step must also come in the cycle that the rule gives.
  function automatic void check_scan_rule(int number, observed_pass p, tile_map map);
    int step_cycle[$];
    int send_cycle[$];
    scan_load_t load;
    scan_cycles_expected = -1;
    if (p.ready_low)
      return;
    load = scan_load(map.step_headers, HEADER_QUEUE, step_cycle);
    header_send_cycles(map.step_headers, step_cycle, send_cycle);
    scan_cycles_expected = load.steps + load.stalls + SCAN_FILL;
    rule_passes++;
    if (load.stalls == 0)
      rule_free_passes++;

    // Header beats
    if (p.header_edge.size() != send_cycle.size())
      fail($sformatf("scan of pass %0d: %0d headers at the port, the model gives %0d", number, p.header_edge.size(),
                     send_cycle.size()));
    else
      foreach (send_cycle[n])
        if (p.header_edge[n] - p.header_edge[0] != send_cycle[n] - send_cycle[0]) begin
          fail($sformatf({"scan of pass %0d: header %0d (%s) left the port %0d cycles after the first header, ",
                          "the scan's rule for a queue of %0d gives %0d (%0d stall cycles in the pass)"}, number, n,
                         header_text(p.headers[n]), p.header_edge[n] - p.header_edge[0], HEADER_QUEUE,
                         send_cycle[n] - send_cycle[0], load.stalls));
          break;
        end

    // Steps
    if (p.step_edge.size() > 0) begin
      if (p.step_edge.size() != load.steps)
        fail($sformatf("scan of pass %0d: %0d scan steps seen, the window has %0d", number, p.step_edge.size(),
                       load.steps));
      else
        foreach (step_cycle[s])
          if (p.step_edge[s] - p.step_edge[0] != step_cycle[s]) begin
            fail($sformatf("scan of pass %0d: step %0d came %0d cycles after the first, the scan's rule for a queue of %0d gives %0d",
                           number, s, p.step_edge[s] - p.step_edge[0], HEADER_QUEUE, step_cycle[s]));
            break;
          end
    end
  endfunction

  // A chain of passes ended without a stop: find the segments it binned
  function automatic void match_chain();
    int bag[longint unsigned];
    int backdrop_sum[TILES];
    int total = 0;
    pass_config_t candidates[$];
    longint end_cycle = chain[chain.size() - 1].end_cycle;
    int available = 0;
    int next[$];
    pass_config_t matched;
    int matched_length = -1;
    int best_start = ptr_set[0];

    for (int t = 0; t < TILES; t++)
      backdrop_sum[t] = 0;
    foreach (chain[p]) begin
      foreach (chain[p].records[n]) begin
        if (bag.exists(chain[p].records[n]))
          bag[chain[p].records[n]]++;
        else
          bag[chain[p].records[n]] = 1;
        total++;
      end
      for (int t = 0; t < TILES; t++)
        backdrop_sum[t] += chain[p].map.backdrop[t];
    end
    foreach (accepted_cycle[n])
      if (accepted_cycle[n] < end_cycle)
        available = n + 1;

    foreach (ptr_set[s]) begin
      opening_configs(ptr_set[s], available, candidates);
      foreach (candidates[c]) begin
        pass_config_t cfg;
        pass_model model;
        int start;
        int ends[$];
        int length;
        cfg = candidates[c];
        model = new(cfg);
        start = ptr_set[s];
        length = 0;
        possible_ends(cfg, start, available, ends);
        foreach (ends[e]) begin
          while (length < ends[e] - start + 1) begin
            model.add_segment(accepted[start + length]);
            length++;
          end
          if (model.records > total)
            break;
          if (model.records == total && chain_matches(model, bag, backdrop_sum, 0)) begin
            bit fresh = 1;
            foreach (next[n])
              if (next[n] == start + length)
                fresh = 0;
            if (fresh)
              next.push_back(start + length);
            if (matched_length < 0) begin
              matched = cfg;
              matched_length = length;
              best_start = start;
            end
          end
        end
      end
    end

    if (next.size() == 0) begin
      fail($sformatf("a chain of %0d passes (%0d records, %0d headers in its first pass) matches no run of the %0d pending segments",
                     chain.size(), total, chain[0].headers.size(), available - ptr_set[0]));
      opening_configs(ptr_set[0], available, candidates);
      $display("  %0d candidate configurations, %0d PASS_END writes so far", candidates.size(), pass_end_writes.size());
      foreach (candidates[c])
        $display("  candidate %s", config_text(candidates[c]));
      if (candidates.size() > 0) begin
        pass_config_t cfg = candidates[0];
        pass_model model = new(cfg);
        int ends[$];
        int start = ptr_set[0];
        int length = 0;
        possible_ends(cfg, start, available, ends);
        foreach (ends[e])
          $display("  the pass can end after segment %0d", ends[e]);
        while (start + length < available && (ends.size() == 0 || start + length <= ends[ends.size() - 1])) begin
          pass_model trial = new(cfg);
          for (int n = 0; n <= length; n++)
            trial.add_segment(accepted[start + n]);
          if (trial.records > total)
            break;
          model = trial;
          length++;
        end
        $display("  closest: the %0d segments from %0d give %0d records under %s", length, start, model.records,
                 config_text(cfg));
        for (int n = start; n < start + length && n < start + 8; n++)
          $display("  segment %0d %s", n, segment_text(accepted[n]));
        void'(chain_matches(model, bag, backdrop_sum, 1));
        ptr_set.delete();
        ptr_set.push_back(start + length);
      end
      chain_config_log.push_back(shadow_config());
      chain_length_log.push_back(-1);
    end else begin
      if (verbose)
        $display("cycle %0d: chain of %0d passes holds segments %0d to %0d under %s", cycle, chain.size(), best_start,
                 best_start + matched_length - 1, config_text(matched));
      ptr_set = next;
      chain_config_log.push_back(matched);
      chain_length_log.push_back(matched_length);
      last_config = matched;
      last_config_known = 1;
      if (chain.size() == 1) begin
        pass_model model = new(matched);
        for (int n = best_start; n < best_start + matched_length; n++)
          model.add_segment(accepted[n]);
        report_scan(pass_end_events, chain[0], model.expected(0), matched, "model");
      end

      // Headers of split passes against their own counts and backdrops
      if (chain.size() > 1)
        foreach (chain[p]) begin
          pass_config_t own = matched;
          own.base = int'(chain[p].pass_end[15:0]);
          chain[p].map.make_headers(own, p > 0);
          if (chain[p].map.headers.size() != chain[p].headers.size())
            fail($sformatf("pass %0d of a chain has %0d headers, its counts and backdrops give %0d", p,
                           chain[p].headers.size(), chain[p].map.headers.size()));
          else
            foreach (chain[p].headers[n])
              if (chain[p].headers[n] != chain[p].map.headers[n]) begin
                fail($sformatf("pass %0d of a chain, header %0d: %s, expected %s", p, n,
                               header_text(chain[p].headers[n]), header_text(chain[p].map.headers[n])));
                break;
              end
        end
      if (chain.size() > 1)
        foreach (chain[p])
          report_scan(pass_end_events - chain.size() + 1 + p, chain[p], chain[p].map, matched,
                      "its own counts and backdrops");
    end
    chain_passes_log.push_back(chain.size());
  endfunction

  function automatic void finish_pass(observed_pass p);
    bit stopped = p.pass_end[60];
    if (verbose)
      $display("cycle %0d: %s", cycle, header_text(p.pass_end));
    if (scans.size() > 0)
      p.step_edge = scans.pop_front().edges;
    take_records(p);
    check_pass(p);
    chain.push_back(p);
    passes_seen++;
    pass_end_events++;
    headers_seen_total += p.headers.size();
    last_headers_field = int'(p.pass_end[31:16]);
    last_pass_end_cycle = cycle;
    expect_cont = stopped;
    if (stopped) begin
      stopped_passes++;
    end else begin
      match_chain();
      chain.delete();
      chains_done++;
    end

    // Window in which the pass closed, for the opening of the next one
    // A continuation keeps the configuration of the pass it continues, so a stop leaves the window alone.
    if (!stopped) begin
      close_low = p.header_stalled ? open_low : cycle - 4;
      close_high = cycle + 4;
      open_low = close_low;
    end
  endfunction

  // SEGMENTS at a take edge: a segment is counted one cycle after the edge that accepts it, so the read
  // sees those accepted two or more edges before the take edge.
  function automatic int segments_counted(longint take_edge);
    int count = accepted_cycle.size();
    while (count > 0 && accepted_cycle[count - 1] > take_edge - 2)
      count--;
    return count;
  endfunction

  // Register effects at the edge that takes a request, with the pins registered at its start
  function automatic void take_request(longint edge_cycle);
    if (verbose)
      $display("cycle %0d: request %s address %0d data 0x%08h", edge_cycle, request_we ? "write" : "read",
               request_address, request_data);
    ack_address = request_address;
    ack_exact = 1;
    ack_value = 0;
    if (request_we) begin
      case (request_address)
        CTRL:      shadow_ctrl = request_data & 'h1;
        ORIGIN:    shadow_origin = request_data & 'hffff;
        SIZE:      shadow_size = request_data & 'h3f3f;
        LIST_BASE: shadow_base = request_data & 'hffff;
        PASS_END:  pass_end_writes.push_back(edge_cycle);
        default:   ;
      endcase
      if (request_address <= LIST_BASE)
        note_shadow();
    end else begin
      case (request_address)
        CTRL:      ack_value = shadow_ctrl;
        ORIGIN:    ack_value = shadow_origin;
        SIZE:      ack_value = shadow_size;
        LIST_BASE: ack_value = shadow_base;
        PASS_END:  ack_value = 0;
        SEGMENTS:  ack_value = segments_counted(edge_cycle);
        STATUS, PASSES, RECORDS, BIN_CYCLES, SCAN_CYCLES, HEADERS: ack_exact = 0;
        default:   ack_value = 0;
      endcase
    end

    // Coverage of SEGMENTS reads against the last acceptance
    if (!request_we && request_address == SEGMENTS) begin
      if (driver_enable && seg_valid && seg_ready === 1'b1)
        segments_reads[0]++;
      else if (accepted_cycle.size() > 0 && accepted_cycle[accepted_cycle.size() - 1] >= edge_cycle - 2)
        segments_reads[edge_cycle - accepted_cycle[accepted_cycle.size() - 1]]++;
    end
  endfunction

  // Scan steps as the latency bench sees them: a step pops the four input queues, whose credits show on
  // rbc_out at the next edge, and the end items pop with sts_scan_done. Netlist runs and the sign-off's
  // leave the probe out and see the design at its ports alone.
  function automatic void probe_scan();
`ifdef SCAN_PROBES
    if (dut.u_compactor.ctl_valid === 1'b1 && dut.u_compactor.ctl_cmd === 2'd1) begin
      scan_now = new();
      scans.push_back(scan_now);
      scan_running = 1;
    end else if (scan_running && dut.u_compactor.sts_scan_done === 1'b1) begin
      scan_running = 0;
    end else if (scan_running && dut.u_compactor.rbc_out === 4'hf) begin
      scan_now.edges.push_back(cycle);
    end
`endif
  endfunction

  // Monitor and drivers
  always @(posedge clk) begin
    cycle++;
    probe_scan();

    // Reset
    // The scoreboard is cleared at the edge at which the reset acts, because the design goes on until then.
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall_edge = cycle;
        reset_pending = 1;
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_rise_edge = cycle;
      seg_ready_rise_edge = -1;
      first_ack_edge = -1;
      close_low = cycle + RESET_DEPTH;
      close_high = cycle + RESET_DEPTH;
      open_low = close_low;
      history_cycle[0] = cycle;
    end

    // Reset acts RESET_DEPTH edges after rst_n is first low, and the design
    // acts again RESET_DEPTH edges after it is first high.
    if ((in_reset && cycle > reset_fall_edge + RESET_DEPTH) || (!in_reset && cycle <= reset_rise_edge + RESET_DEPTH)) begin
      if (seg_ready !== 1'b0 || reg_ack !== 1'b0 || hdr_valid !== 1'b0 || lw_valid !== 4'b0)
        fail($sformatf("in reset: seg_ready %b reg_ack %b hdr_valid %b lw_valid %b", seg_ready, reg_ack, hdr_valid,
                       lw_valid));
    end
    if (!in_reset && seg_ready === 1'b1 && seg_ready_rise_edge < 0) begin
      seg_ready_rise_edge = cycle;
      if (cycle < reset_rise_edge + CLEAR_CYCLES)
        fail($sformatf("seg_ready rose %0d cycles after reset, before the counter banks can be cleared",
                       cycle - reset_rise_edge));
    end
    design_acts = in_reset ? cycle < reset_fall_edge + RESET_DEPTH : cycle >= reset_rise_edge + RESET_DEPTH;

    // Register port
    if (!in_reset || reset_pending) begin
      case (port_stage)
        1: begin
          port_stage = 2;
          if (reg_ack === 1'b1)
            fail($sformatf("acknowledge at the edge that takes the request to address %0d, a cycle early",
                           request_address));
          else if (reg_ack !== 1'b0)
            fail("reg_ack unknown");
          if (!design_acts) begin
            port_stage = 0;
            requests_cut++;
          end else begin
            if (reg_req !== 1'b1 || reg_we !== request_we || int'(reg_addr) != request_address
                || (request_we && int'(reg_wdata) != request_data))
              fail($sformatf("the bench dropped or changed the request to address %0d before its acknowledge",
                             request_address));
            take_request(cycle);
          end
        end
        2: begin
          port_stage = 0;
          last_ack_edge = cycle;
          if (reg_ack !== 1'b1)
            fail($sformatf("no acknowledge in the cycle after the request to address %0d was taken", ack_address));
          else if (ack_exact && reg_rdata !== 32'(ack_value))
            fail($sformatf("address %0d read 0x%08h, expected 0x%08h", ack_address, reg_rdata, ack_value));
          if (in_reset)
            requests_answered_in_reset++;
          if (reg_req !== 1'b1)
            requests_dropped++;
          else if (reg_we === request_we && int'(reg_addr) == request_address)
            requests_held++;
          else
            requests_overlapped++;
        end
        default: begin
          if (reg_ack === 1'b1)
            fail("acknowledge without a request taken at the edge before");
          else if (reg_ack !== 1'b0)
            fail("reg_ack unknown");
          else if (design_acts && reg_req === 1'b1) begin
            port_stage = 1;
            request_we = reg_we;
            request_address = int'(reg_addr);
            request_data = int'(reg_wdata);
            requests_started++;
            if (!reg_we)
              requests_read++;
            if (cycle == last_ack_edge + 1)
              requests_at_once++;
            if (!in_reset && cycle == reset_rise_edge + RESET_DEPTH)
              requests_after_reset++;
          end
        end
      endcase
      if (!in_reset && reg_ack === 1'b1 && first_ack_edge < 0)
        first_ack_edge = cycle;
    end
    if (reset_pending && cycle >= reset_fall_edge + RESET_DEPTH) begin
      reset_pending = 0;
      scoreboard_reset();
    end

    // Segment input
    if (!driver_enable) begin
      presenting = 0;
    end else if (seg_valid && seg_ready === 1'b1) begin
      accepted.push_back(presented);
      accepted_cycle.push_back(cycle);
      if (verbose)
        $display("cycle %0d: segment %0d %s", cycle, accepted.size() - 1, segment_text(presented));
      segments_accepted_total++;
      presenting = 0;
    end
    if (!presenting && driver_enable && !in_reset && send_queue.size() > 0) begin
      if (gap_left < send_gap[0]) begin
        gap_left++;
      end else begin
        presented = send_queue.pop_front();
        void'(send_gap.pop_front());
        presenting = 1;
        gap_left = 0;
      end
    end
    seg_valid <= presenting;
    seg_data <= presenting ? segment_bits(presented) : 64'h0;
    seg_path_end <= presenting ? presented.path_end : 1'b0;

    // Streams hold valid and data until the beat moves
    if (!in_reset && cycle > reset_rise_edge + RESET_DEPTH + 1) begin
      if (prev_hdr_valid && !prev_hdr_ready && (hdr_valid !== 1'b1 || hdr_data !== prev_hdr_data))
        fail("hdr_valid or hdr_data changed before the beat moved");
      for (int k = 0; k < 4; k++)
        if (prev_lw_valid[k] && !prev_lw_ready[k] && (lw_valid[k] !== 1'b1 || {lw_slot[k], lw_record[k]} !== prev_lw_data[k]))
          fail($sformatf("lw%0d_valid or its data changed before the beat moved", k));
    end

    // Beats, with list-write beats held until the pass-end header of their pass
    if (!in_reset && cycle >= reset_rise_edge + RESET_DEPTH) begin
      for (int k = 0; k < 4; k++)
        if (lw_valid[k] === 1'b1 && lw_ready[k]) begin
          lw_pending_record[k].push_back(lw_record[k]);
          lw_pending_slot[k].push_back(int'(lw_slot[k]));
          lw_pending_cycle[k].push_back(cycle);
          lw_beats++;
        end
      if (hdr_valid === 1'b1 && !hdr_ready)
        current_pass.header_stalled = 1;
      if (hdr_ready !== 1'b1)
        current_pass.ready_low = 1;
      if (hdr_valid === 1'b1 && hdr_ready) begin
        if (hdr_data[63:62] == 2'd2) begin
          current_pass.pass_end = hdr_data;
          current_pass.end_cycle = cycle;
          finish_pass(current_pass);
          current_pass = new();
        end else begin
          current_pass.headers.push_back(hdr_data);
          current_pass.header_edge.push_back(cycle);
          last_header_edge = cycle;
        end
      end
    end

    // Ready for the next cycle
    prev_hdr_valid = hdr_valid === 1'b1;
    prev_hdr_ready = hdr_ready;
    prev_hdr_data = hdr_data;
    for (int k = 0; k < 4; k++) begin
      prev_lw_valid[k] = lw_valid[k] === 1'b1;
      prev_lw_ready[k] = lw_ready[k];
      prev_lw_data[k] = {lw_slot[k], lw_record[k]};
    end
    if (hdr_stall_left > 0)
      hdr_stall_left--;
    else if (stall_percent > 0 && random_range(0, 999) < stall_percent)
      hdr_stall_left = random_range(5, 40);
    hdr_ready <= hdr_stall_left == 0 && chance(hdr_ready_percent) && (!ready_waits || hdr_valid === 1'b1);
    for (int k = 0; k < 4; k++) begin
      if (lw_stall_left[k] > 0)
        lw_stall_left[k]--;
      else if (stall_percent > 0 && random_range(0, 999) < stall_percent)
        lw_stall_left[k] = random_range(5, 40);
      lw_ready[k] <= lw_stall_left[k] == 0 && chance(lw_ready_percent) && (!ready_waits || lw_valid[k] === 1'b1);
    end

    // Watchdog and early stop
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      conclude();
    end
    if (errors > 0 && cycle > first_error_cycle + 200 && !keep_going)
      conclude();
  end

  // Stimulus helpers

  function automatic int clamp16(int value);
    return (value < -32768) ? -32768 : (value > 32767) ? 32767 : value;
  endfunction

  function automatic segment_t make_segment(int x0, int y0, int x1, int y1, bit path_end = 0);
    segment_t s;
    s.x0 = clamp16(x0);
    s.y0 = clamp16(y0);
    s.x1 = clamp16(x1);
    s.y1 = clamp16(y1);
    s.path_end = path_end;
    return s;
  endfunction

  function automatic void send(segment_t s, int gap = 0);
    send_queue.push_back(s);
    send_gap.push_back(gap);
  endfunction

  // Clockwise, so the left edge runs upward
  function automatic void send_rectangle(int left, int top, int right, int bottom, int gap = 0);
    send(make_segment(left, top, right, top), gap);
    send(make_segment(right, top, right, bottom));
    send(make_segment(right, bottom, left, bottom));
    send(make_segment(left, bottom, left, top));
  endfunction

  // Present a segment in the cycle after this edge, ahead of the queue
  task automatic present_now(segment_t s);
    presented = s;
    presenting = 1;
    seg_valid <= 1'b1;
    seg_data <= segment_bits(s);
    seg_path_end <= s.path_end;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while ((send_queue.size() > 0 || presenting) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("segments still waiting for seg_ready after %0d cycles", limit));
  endtask

  // Stimulus runs on the falling edge, so it never races the design's
  // registers. A request is held through its acknowledge cycle and dropped
  // after it unless the next one follows at once. With drop_at_ack it is
  // dropped as soon as reg_ack is seen, so that a request that follows at
  // once puts its pins up in the acknowledge cycle of the one before.
  bit drop_at_ack = 0;

  task automatic reg_access(bit write, int address, int data, output int read_data, input int limit = 4);
    int waited = 0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= 5'(address);
    reg_wdata <= data;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < limit);
    read_data = int'(reg_rdata);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %0d within %0d cycles", address, limit));
    if (!drop_at_ack)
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

  task automatic set_config(pass_config_t cfg);
    reg_write(CTRL, cfg.pass_per_path);
    reg_write(ORIGIN, ((cfg.oy & 'hff) << 8) | (cfg.ox & 'hff));
    reg_write(SIZE, ((cfg.height - 1) << 8) | (cfg.width - 1));
    reg_write(LIST_BASE, cfg.base);
  endtask

  function automatic pass_config_t make_config(int ox, int oy, int width, int height, int base, bit pass_per_path);
    pass_config_t cfg;
    cfg.ox = ox;
    cfg.oy = oy;
    cfg.width = width;
    cfg.height = height;
    cfg.base = base;
    cfg.pass_per_path = pass_per_path;
    return cfg;
  endfunction

  // Pass ends
  task automatic wait_pass_end(int limit, output bit seen);
    int target = pass_end_events + 1;
    int waited = 0;
    while (pass_end_events < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    seen = pass_end_events >= target;
  endtask

  task automatic wait_chain(int limit, string what);
    int target = chains_done + 1;
    int waited = 0;
    while (chains_done < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (chains_done < target)
      fail($sformatf("%s: no pass ended within %0d cycles", what, limit));
  endtask

  // PASS_END after the segments sent so far, then every one of them binned.
  // The write stays pending through stops and continuations. In runs that set
  // scan_cycles_each_pass, SCAN_CYCLES of the last pass is then held to the
  // scan's rule where hdr_ready stayed high. Other runs leave the read out,
  // because it moves their later stimulus and its random draws.
  task automatic end_pass(string what, int limit = 16000);
    int target;
    int waited = 0;
    wait_sent();
    target = accepted.size();
    reg_write(PASS_END, 1);
    while ((pending_segments() > accepted.size() - target || chain.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: the pass never ended", what));
    cycles(4);
    if (scan_cycles_each_pass && scan_cycles_expected >= 0)
      check_scan_cycles(what, last_scan_cycles);
  endtask

  task automatic expect_no_pass_end(int quiet, string what);
    int earlier = pass_end_events;
    cycles(quiet);
    if (pass_end_events != earlier)
      fail($sformatf("%s: %0d pass-end headers arrived, none expected", what, pass_end_events - earlier));
  endtask

  function automatic int pending_segments();
    int most = 0;
    foreach (ptr_set[n])
      if (ptr_set[n] > most)
        most = ptr_set[n];
    return accepted.size() - most;
  endfunction

  // Counters and status when nothing is in flight
  task automatic check_quiet_registers(string what);
    int value;
    int records;
    cycles(40);
    reg_read(PASSES, value);
    if (value != passes_seen)
      fail($sformatf("%s: PASSES reads %0d, %0d pass-end headers were seen", what, value, passes_seen));
    // The monitor checks SEGMENTS at every read
    reg_read(SEGMENTS, value);
    reg_read(RECORDS, records);
    if (records != int'(lw_beats))
      fail($sformatf("%s: RECORDS reads %0d, %0d list-write beats were seen", what, records, lw_beats));
    reg_read(HEADERS, value);
    if (value != last_headers_field)
      fail($sformatf("%s: HEADERS reads %0d, the last pass-end header gave %0d", what, value, last_headers_field));
    reg_read(BIN_CYCLES, value);
    if (value < (records + 4 * WALKERS - 1) / (4 * WALKERS) || longint'(value) > cycle - reset_rise_edge)
      fail($sformatf("%s: BIN_CYCLES reads %0d for %0d records", what, value, records));
    reg_read(SCAN_CYCLES, value);
    if (passes_seen == 0 && value != 0)
      fail($sformatf("%s: SCAN_CYCLES reads %0d before any scan", what, value));
    if (passes_seen > 0 && scan_cycles_expected >= 0 && value != scan_cycles_expected)
      fail($sformatf("%s: SCAN_CYCLES reads %0d, the scan's rule for a queue of %0d gives %0d", what, value,
                     HEADER_QUEUE, scan_cycles_expected));
    if (passes_seen > 0 && last_config_known) begin
      int steps = last_config.width * ((last_config.height + 3) / 4);
      if (value < steps || (hdr_ready_percent == 100 && stall_percent == 0
                            && value > steps + last_headers_field + SCAN_FILL_MAX))
        fail($sformatf("%s: SCAN_CYCLES reads %0d for a scan of %0d steps and %0d headers", what, value, steps,
                       last_headers_field));
    end
    reg_read(STATUS, value);
    if (value != (32'h1 | (expect_cont << 4)))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, 32'h1 | (expect_cont << 4)));
  endtask

  // SCAN_CYCLES of the last pass against the scan's rule, where hdr_ready stayed high
  task automatic check_scan_cycles(string what, output int value);
    reg_read(SCAN_CYCLES, value);
    if (scan_cycles_expected >= 0 && value != scan_cycles_expected)
      fail($sformatf("%s: SCAN_CYCLES reads %0d, the scan's rule for a queue of %0d gives %0d", what, value,
                     HEADER_QUEUE, scan_cycles_expected));
  endtask

  // Drains all traffic, checks that every accepted segment was binned
  task automatic finish_traffic(string what);
    int tries = 0;
    wait_sent();
    while ((pending_segments() > 0 || chain.size() > 0 || expect_cont) && tries < 4) begin
      end_pass(what);
      tries++;
    end
    cycles(200);
    if (pending_segments() > 0)
      fail($sformatf("%s: %0d accepted segments were never binned", what, pending_segments()));
    if (current_pass.headers.size() > 0 || lw_pending_record[0].size() + lw_pending_record[1].size()
        + lw_pending_record[2].size() + lw_pending_record[3].size() > 0)
      fail($sformatf("%s: %0d headers and %0d list-write beats arrived after the last pass", what,
                     current_pass.headers.size(), lw_pending_record[0].size() + lw_pending_record[1].size()
                     + lw_pending_record[2].size() + lw_pending_record[3].size()));
    check_quiet_registers(what);
  endtask

  // Reset of the given length, with the traffic of the bench dropped
  task automatic apply_reset(int length);
    driver_enable = 0;
    presenting = 0;
    send_queue.delete();
    send_gap.delete();
    seg_valid <= 1'b0;
    reg_req <= 1'b0;
    rst_n <= 1'b0;
    cycles(length);
    rst_n <= 1'b1;
  endtask

  task automatic wait_seg_ready(string what);
    int waited = 0;
    while (seg_ready_rise_edge < 0 && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    if (seg_ready_rise_edge < 0)
      fail($sformatf("%s: seg_ready never rose after reset", what));
    else
      $display("%s: seg_ready rose %0d cycles after reset", what, seg_ready_rise_edge - reset_rise_edge);
  endtask

  task automatic start_run(int reset_length = 10);
    apply_reset(reset_length);
    cycles(1);
    driver_enable = 1;
    wait_seg_ready("start");
  endtask

  // Segments of the workload and the random runs

  function automatic segment_t tall_edge(int x, int dx, int top, int bottom, bit up);
    return up ? make_segment(x + dx, bottom, x, top) : make_segment(x, top, x + dx, bottom);
  endfunction

  function automatic segment_t random_segment(pass_config_t cfg);
    int left = 256 * cfg.ox;
    int top = 256 * cfg.oy;
    int width = 256 * cfg.width;
    int height = 256 * cfg.height;
    int kind = random_range(0, 99);
    int x0 = left + random_range(-512, width + 512);
    int y0 = top + random_range(-512, height + 512);
    if (kind < 35)
      return make_segment(x0, y0, x0 + random_range(-700, 700), y0 + random_range(-700, 700));
    if (kind < 55)
      return make_segment(x0, y0, left + random_range(-1024, width + 1024), top + random_range(-1024, height + 1024));
    if (kind < 68)
      return make_segment(x0, y0, x0 + random_range(-40, 40), top + random_range(-256, height + 256));
    if (kind < 73)
      return make_segment(x0, y0, x0 + random_range(-2000, 2000), y0);
    if (kind < 76)
      return make_segment(x0, y0, x0, y0);
    if (kind < 84)
      return make_segment(left - random_range(1, 3000), y0, left - random_range(1, 3000), y0 + random_range(-3000, 3000));
    if (kind < 90)
      return make_segment(256 * random_range(cfg.ox - 2, cfg.ox + cfg.width + 2), 256 * random_range(cfg.oy - 2, cfg.oy + cfg.height + 2),
                          256 * random_range(cfg.ox - 2, cfg.ox + cfg.width + 2) + random_range(-1, 1),
                          256 * random_range(cfg.oy - 2, cfg.oy + cfg.height + 2));
    if (kind < 94)
      return make_segment(left + width + random_range(0, 4000), y0, x0, y0 + random_range(-2000, 2000));
    if (kind < 97)
      return make_segment(random_range(-32768, 32767), random_range(-32768, 32767), random_range(-32768, 32767),
                          random_range(-32768, 32767));
    return make_segment(x0, top + random_range(0, height - 1), x0 + random_range(-width, width), top + random_range(0, height - 1));
  endfunction

  // Window rows of one lane, as a segment that stays in one row
  function automatic segment_t row_segment(int row, int first_col, int last_col, bit crossed);
    int y0 = 256 * row + (crossed ? 0 : 40);
    return make_segment(256 * first_col + 30, y0, 256 * last_col + 200, 256 * row + 200);
  endfunction

  // Runs

  task automatic test_workload();
    pass_config_t cfg = make_config(0, 0, 64, 64, 'h0400, 1);
    int passes = 6;
    int segment_count = 0;
    int kind_count [3] = '{0, 0, 0};
    int model_records = 0;
    int largest_lane = 0;
    int records;
    int bin_cycles;
    longint first_cycle;
    longint headers_before;
    int chains_at_start;
    real efficiency;

    set_watchdog(60000);
    start_run();
    set_config(cfg);
    headers_before = headers_seen_total;
    chains_at_start = chains_done;

    for (int p = 0; p < passes; p++) begin
      pass_model model = new(cfg);
      segment_t batch[$];

      // Tall rectangles
      for (int n = 0; n < 3; n++) begin
        int left = 256 * random_range(1, 40) + random_range(16, 240);
        int right = left + 256 * random_range(2, 20) + random_range(-100, 100);
        int top = random_range(0, 600);
        int bottom = 16384 - random_range(1, 600);
        batch.push_back(make_segment(left, top, right, top));
        batch.push_back(make_segment(right, top, right, bottom));
        batch.push_back(make_segment(right, bottom, left, bottom));
        batch.push_back(make_segment(left, bottom, left, top));
        kind_count[0] += 4;
      end

      // Steep edges
      for (int n = 0; n < 12; n++) begin
        int x = random_range(300, 16000);
        batch.push_back(tall_edge(x, random_range(-700, 700), random_range(0, 900), 16384 - random_range(1, 900),
                                  chance(50)));
        kind_count[1]++;
      end

      // Random segments
      for (int n = 0; n < 10; n++) begin
        batch.push_back(random_segment(cfg));
        kind_count[2]++;
      end

      // Shuffle, then the path end
      for (int n = batch.size() - 1; n > 0; n--) begin
        int other = random_range(0, n);
        segment_t keep = batch[n];
        batch[n] = batch[other];
        batch[other] = keep;
      end
      batch[batch.size() - 1].path_end = 1;
      foreach (batch[n]) begin
        model.add_segment(batch[n]);
        send(batch[n]);
      end
      segment_count += batch.size();
      model_records += model.records;
      for (int lane = 0; lane < 4; lane++)
        if (model.lane_records[lane] > largest_lane)
          largest_lane = model.lane_records[lane];
    end

    first_cycle = cycle;
    wait_sent();
    while (chains_done < chains_at_start + passes && cycle < first_cycle + 40000) begin
      int done = chains_done;
      @(negedge clk);
      if (chains_done != done) begin
        int value;
        check_scan_cycles($sformatf("workload, pass %0d", chains_done - chains_at_start), value);
      end
    end
    if (chains_done < chains_at_start + passes)
      fail($sformatf("workload: %0d of %0d passes ended", chains_done - chains_at_start, passes));
    $display("workload: %0d segments (%0d of rectangles, %0d steep edges, %0d random), %0d records, %.1f records a segment",
             segment_count, kind_count[0], kind_count[1], kind_count[2], model_records,
             real'(model_records) / real'(segment_count));
    $display("workload: %0d passes of 64 x 64 tiles, at most %0d records of one lane in a pass, %0d headers",
             passes, largest_lane, headers_seen_total - headers_before);
    $display("FIGURE cycles %0d", last_pass_end_cycle - first_cycle);

    reg_read(RECORDS, records);
    reg_read(BIN_CYCLES, bin_cycles);
    if (records != model_records)
      fail($sformatf("workload: RECORDS reads %0d, the model gives %0d", records, model_records));
    if (records != int'(lw_beats))
      fail($sformatf("workload: RECORDS reads %0d, %0d list-write beats were seen", records, lw_beats));
    efficiency = bin_cycles > 0 ? 100.0 * records / (4.0 * WALKERS * bin_cycles) : 0.0;
    $display("workload: RECORDS %0d BIN_CYCLES %0d", records, bin_cycles);
    $display("FIGURE bin_efficiency_pct %.1f", efficiency);
    if (efficiency < 75.0)
      fail($sformatf("workload: binning efficiency %.1f%% is below 75%%", efficiency));
    finish_traffic("workload");
  endtask

  task automatic test_random(int seed);
    int batches;
    bit heavy = seed % 3 == 0;
    pass_config_t cfg;

    set_watchdog(90000);
    hdr_ready_percent = random_range(40, 100);
    lw_ready_percent = random_range(30, 100);
    stall_percent = random_range(0, 8);
    $display("random: seed %0d, hdr ready %0d%%, lw ready %0d%%, stalls %0d per mille", seed, hdr_ready_percent,
             lw_ready_percent, stall_percent);
    start_run(random_range(8, 20));
    batches = heavy ? 14 : 22;

    for (int b = 0; b < batches; b++) begin
      int count = random_range(1, heavy ? 40 : 24);
      int action = random_range(0, 99);
      drop_at_ack = b % 2 == 1;

      // New window now and then, mostly small to keep scans short
      if (b == 0 || chance(35)) begin
        int width = chance(75) ? random_range(1, 20) : random_range(1, 64);
        int height = chance(75) ? random_range(1, 20) : random_range(1, 64);
        if (heavy) begin
          width = random_range(24, 64);
          height = random_range(8, 64);
        end
        cfg = make_config(random_range(-8, 8), random_range(-8, 8), width, height, random_word() & 'hffff, chance(40));
        if (chance(5))
          cfg.ox = chance(50) ? -128 : 127;
        set_config(cfg);
      end
      cfg = shadow_config();

      for (int n = 0; n < count; n++) begin
        segment_t s;
        if (heavy && chance(45)) begin
          int row = random_range(0, cfg.height - 1);
          s = row_segment(cfg.oy + row, cfg.ox + random_range(-2, 4), cfg.ox + cfg.width - random_range(-2, 4), chance(50));
        end else begin
          s = random_segment(cfg);
        end
        s.path_end = chance(cfg.pass_per_path ? 8 : 15);
        send(s, chance(60) ? 0 : random_range(1, 6));
      end

      if (action < 30) begin
        end_pass("random batch");
      end else if (action < 55) begin
        cycles(random_range(0, 40));
        reg_write(PASS_END, 1);
      end else if (action < 70) begin
        int value;
        reg_read(random_range(0, 31), value);
        reg_read(SEGMENTS, value);
      end
      if (chance(20))
        wait_sent();
    end
    drop_at_ack = 0;
    finish_traffic("random");
  endtask

  // A background fill larger than the window, then a 48 x 48 fill, then both
  task automatic test_fill();
    int value;
    int steps = 1024;
    set_watchdog(20000);
    start_run();

    for (int p = 0; p < 3; p++) begin
      if (p != 1)
        send_rectangle(-600, -600, 16384 + 600, 16384 + 600);
      if (p != 0)
        send_rectangle(8 * 256 + 128, 8 * 256 + 128, 56 * 256 + 128, 56 * 256 + 128);
      end_pass("fill");
      reg_read(SCAN_CYCLES, value);
      $display("fill: pass %0d, %0d headers, SCAN_CYCLES %0d", p, last_headers_field, value);
      if (value < steps || value > steps + SCAN_FILL_MAX)
        fail($sformatf("fill: SCAN_CYCLES %0d, expected %0d plus at most %0d of pipeline fill", value, steps,
                       SCAN_FILL_MAX));
      if (p == 0 && last_headers_field != 64)
        fail($sformatf("fill: background gave %0d headers, expected 64 span headers", last_headers_field));
      if (p == 0)
        $display("FIGURE fill_scan_cycles %0d", value);
    end
    finish_traffic("fill");
  endtask

  // Rectangles with vertical edges in columns 8 and 16, all in one pass
  task automatic test_banks();
    int records;
    int bin_cycles;
    real efficiency;
    set_watchdog(20000);
    start_run();

    for (int n = 0; n < 8; n++)
      send_rectangle(8 * 256 + 128, 64 + n, 16 * 256 + 128, 16384 - 64 - n);
    end_pass("banks");
    reg_read(RECORDS, records);
    reg_read(BIN_CYCLES, bin_cycles);
    efficiency = bin_cycles > 0 ? 100.0 * records / (4.0 * WALKERS * bin_cycles) : 0.0;
    $display("banks: RECORDS %0d BIN_CYCLES %0d", records, bin_cycles);
    $display("FIGURE banks_bin_efficiency_pct %.1f", efficiency);
    if (records != 1024)
      fail($sformatf("banks: RECORDS reads %0d, expected 1024", records));
    if (efficiency < 75.0)
      fail($sformatf("banks: binning efficiency %.1f%% is below 75%%", efficiency));
    finish_traffic("banks");
  endtask

  // PASS_END, then a new origin, while the lane queues are full
  task automatic test_config();
    pass_config_t old_config = make_config(0, 0, 32, 32, 'h0100, 0);
    int low_cycles = 0;
    int waited = 0;
    int first_chain;
    set_watchdog(20000);
    start_run();
    set_config(old_config);
    first_chain = chain_config_log.size();

    for (int n = 0; n < 48; n++)
      send(tall_edge(256 * random_range(0, 31) + random_range(20, 230), random_range(-300, 300), random_range(0, 200),
                     32 * 256 - random_range(1, 200), chance(50)));
    while (low_cycles < 4 && waited < 2000) begin
      @(negedge clk);
      waited++;
      low_cycles = (seg_ready === 1'b0 && presenting) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 4)
      fail("config: the input queue never filled");
    reg_write(PASS_END, 1);
    cycles(2);
    reg_write(ORIGIN, 'h0203);
    wait_chain(8000, "config first pass");
    end_pass("config second pass");

    if (chain_config_log.size() < first_chain + 2) begin
      fail("config: two passes expected");
    end else begin
      pass_config_t first = chain_config_log[first_chain];
      pass_config_t second = chain_config_log[first_chain + 1];
      $display("config: first pass %0d segments under %s", chain_length_log[first_chain], config_text(first));
      $display("config: second pass %0d segments under %s", chain_length_log[first_chain + 1], config_text(second));
      if (first.ox != 0 || first.oy != 0)
        fail("config: the first pass did not keep the old window");
      if (second.ox != 3 || second.oy != 2)
        fail("config: the second pass did not take the new origin");
      if (chain_length_log[first_chain] < 1 || chain_length_log[first_chain + 1] < 1)
        fail("config: both passes must hold segments");
    end

    // One lane at a time with its segment queue full, so its own credits stop the broadcast
    set_config(make_config(0, 0, 24, 8, 'h0200, 0));
    for (int lane = 0; lane < 4; lane++) begin
      low_cycles = 0;
      for (int n = 0; n < 32; n++)
        send(row_segment(lane + 4 * (n % 2), n % 8, n % 8 + 11, n % 3 == 0));
      while (send_queue.size() > 0 || presenting) begin
        @(negedge clk);
        if (seg_ready === 1'b0 && presenting)
          low_cycles++;
      end
      if (low_cycles < 4)
        fail($sformatf("config: the segment queue of lane %0d never held up the input", lane));
      end_pass($sformatf("config, lane %0d queue", lane));
    end
    finish_traffic("config");
  endtask

  // Hand-worked records of diagonal_records.txt against the model
  task automatic check_hand_cases();
    string path = {cases_folder, "/diagonal_records.txt"};
    int file = $fopen(path, "r");
    string line;
    string word;
    pass_config_t cfg = make_config(0, 0, 64, 64, 0, 0);
    update_t updates[$];
    int record_index = 0;
    int cross_index = 0;
    int checked = 0;
    if (file == 0) begin
      fail($sformatf("edge: %s cannot be read", path));
      return;
    end
    while ($fgets(line, file)) begin
      int a, b, c, d, e, f, g;
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "window" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        cfg = make_config(a, b, c, d, 0, 0);
      end else if (word == "segment" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        segment_t s = make_segment(a, b, c, d);
        bin_segment(s, cfg, updates);
        record_index = 0;
        cross_index = 0;
        send(s);
      end else if (word == "record" && $sscanf(line, "%s %d %d %d %d %d %d %d", word, a, b, c, d, e, f, g) == 8) begin
        longint unsigned expected = make_record(a, b, c, d, e, f, g);
        int found = -1;
        int seen = 0;
        foreach (updates[n])
          if (updates[n].tile >= 0) begin
            if (seen == record_index)
              found = n;
            seen++;
          end
        if (found < 0 || updates[found].record != expected)
          fail($sformatf("edge: model differs from the hand-worked record %s", record_text(expected)));
        record_index++;
        checked++;
      end else if (word == "crossing" && $sscanf(line, "%s %d %d %d", word, a, b, c) == 4) begin
        int seen = 0;
        bit found = 0;
        foreach (updates[n])
          if (updates[n].cross_tile >= 0) begin
            if (seen == cross_index)
              found = updates[n].cross_tile == a * 64 + b && updates[n].direction == c;
            seen++;
          end
        if (!found)
          fail($sformatf("edge: model differs from the hand-worked crossing of tile (%0d, %0d)", a, b));
        cross_index++;
        checked++;
      end else begin
        fail($sformatf("edge: unreadable line in %s: %s", path, line));
      end
    end
    $fclose(file);
    $display("edge: %0d hand-worked records and crossings agree with the model", checked);
    if (checked == 0)
      fail("edge: no hand-worked records were read");
  endtask

  // Header and list-write beats at the ports during the corner passes
  bit              corner_watch = 0;
  longint unsigned corner_headers[$];
  longint unsigned corner_records[$];

  always @(posedge clk)
    if (corner_watch && rst_n) begin
      if (hdr_valid === 1'b1 && hdr_ready && hdr_data[63:62] != 2'd2)
        corner_headers.push_back(hdr_data);
      for (int k = 0; k < 4; k++)
        if (lw_valid[k] === 1'b1 && lw_ready[k])
          corner_records.push_back(lw_record[k]);
    end

  // Backdrops and counts of one pass from its tile and span headers
  function automatic void corner_map(ref int backdrop[TILES], ref int count[TILES]);
    for (int t = 0; t < TILES; t++) begin
      backdrop[t] = 0;
      count[t] = 0;
    end
    foreach (corner_headers[n]) begin
      longint unsigned header = corner_headers[n];
      int row = int'(header[60:55]);
      int col = int'(header[54:49]);
      int value = sign16(int'(header[16:1]));
      if (header[63:62] == 2'd0) begin
        count[row * 64 + col] = int'(header[42:33]);
        for (int c = col - int'(header[48:43]); c <= col; c++)
          if (c >= 0)
            backdrop[row * 64 + c] = value;
      end else if (header[63:62] == 2'd1) begin
        for (int c = col; c < col + int'(header[48:42]) && c < 64; c++)
          backdrop[row * 64 + c] = value;
      end
    end
  endfunction

  // One corner pass: hand-worked values against the model and the ports
  function automatic void corner_compare(string label, pass_config_t cfg, pass_model model, ref int hand_backdrop[TILES],
                                         ref int hand_count[TILES], ref int hand_bag[longint unsigned]);
    tile_map expected = model.expected(0);
    int seen_backdrop[TILES];
    int seen_count[TILES];
    int seen_bag[longint unsigned];
    int model_differences = 0;
    int port_differences = 0;

    corner_map(seen_backdrop, seen_count);
    foreach (corner_records[n])
      if (seen_bag.exists(corner_records[n]))
        seen_bag[corner_records[n]]++;
      else
        seen_bag[corner_records[n]] = 1;

    // Tiles
    for (int row = 0; row < cfg.height; row++)
      for (int col = 0; col < cfg.width; col++) begin
        int t = row * 64 + col;
        if (expected.backdrop[t] != hand_backdrop[t] || expected.count[t] != hand_count[t]) begin
          fail($sformatf("corner pass%s: model gives tile (%0d, %0d) backdrop %0d count %0d, hand-worked %0d and %0d",
                         label, row, col, expected.backdrop[t], expected.count[t], hand_backdrop[t], hand_count[t]));
          model_differences++;
        end
        if (seen_backdrop[t] != hand_backdrop[t] || seen_count[t] != hand_count[t]) begin
          fail($sformatf("corner pass%s: headers give tile (%0d, %0d) backdrop %0d count %0d, hand-worked %0d and %0d",
                         label, row, col, seen_backdrop[t], seen_count[t], hand_backdrop[t], hand_count[t]));
          port_differences++;
        end
      end

    // Records
    foreach (hand_bag[record]) begin
      if (!model.bag.exists(record) || model.bag[record] != hand_bag[record]) begin
        fail($sformatf("corner pass%s: model differs on the hand-worked record %s", label, record_text(record)));
        model_differences++;
      end
      if (!seen_bag.exists(record) || seen_bag[record] != hand_bag[record]) begin
        fail($sformatf("corner pass%s: list-write beats differ on the hand-worked record %s", label,
                       record_text(record)));
        port_differences++;
      end
    end
    foreach (model.bag[record])
      if (!hand_bag.exists(record)) begin
        fail($sformatf("corner pass%s: model gives the record %s, not hand-worked", label, record_text(record)));
        model_differences++;
      end
    foreach (seen_bag[record])
      if (!hand_bag.exists(record)) begin
        fail($sformatf("corner pass%s: list-write beat with the record %s, not hand-worked", label,
                       record_text(record)));
        port_differences++;
      end

    if (verbose)
      for (int row = 0; row < cfg.height; row++) begin
        string text = "";
        int last = -1;
        for (int col = 0; col < cfg.width; col++)
          if (hand_backdrop[row * 64 + col] != 0 || seen_backdrop[row * 64 + col] != 0 || hand_count[row * 64 + col] != 0)
            last = col;
        for (int col = 0; col <= last && last >= 0; col++)
          text = {text, $sformatf(" %0d/%0d", seen_backdrop[row * 64 + col], hand_backdrop[row * 64 + col])};
        if (last >= 0)
          $display("corner pass%s: row %0d backdrops seen/hand-worked from column 0:%s", label, row, text);
      end
    $display("corner pass%s, %0d records, %0d differences from the model and %0d at the ports", label,
             corner_records.size(), model_differences, port_differences);
  endfunction

  // Hand-worked passes of a case file
  task automatic check_corner_passes(string path);
    int file = $fopen(path, "r");
    string line;
    string word;
    string name;
    string label = "";
    pass_config_t cfg = make_config(0, 0, 64, 64, 'h2000, 0);
    pass_model model = new(cfg);
    segment_t shape_segments[$];
    int shape_records[$];
    int shape_backdrops[$];
    int hand_backdrop[TILES];
    int hand_count[TILES];
    int hand_bag[longint unsigned];
    int passes = 0;
    if (file == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(line, file)) begin
      int a, b, c, d, e, f, g;
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "window" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        cfg = make_config(a, b, c, d, 'h2000, 0);
        model = new(cfg);
        label = "";
        for (int t = 0; t < TILES; t++) begin
          hand_backdrop[t] = 0;
          hand_count[t] = 0;
        end
        hand_bag.delete();
        set_config(cfg);
        corner_headers.delete();
        corner_records.delete();
        corner_watch = 1;
      end else if (word == "shape" && $sscanf(line, "%s %s", word, name) == 2) begin
        label = {label, " ", name};
        shape_segments.delete();
        shape_records.delete();
        shape_backdrops.delete();
      end else if (word == "segment" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        shape_segments.push_back(make_segment(a, b, c, d));
      end else if (word == "record" && $sscanf(line, "%s %d %d %d %d %d %d %d", word, a, b, c, d, e, f, g) == 8) begin
        shape_records.push_back(a);
        shape_records.push_back(b);
        shape_records.push_back(c);
        shape_records.push_back(d);
        shape_records.push_back(e);
        shape_records.push_back(f);
        shape_records.push_back(g);
      end else if (word == "backdrop" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        shape_backdrops.push_back(a);
        shape_backdrops.push_back(b);
        shape_backdrops.push_back(c);
        shape_backdrops.push_back(d);
      end else if (word == "copy" && $sscanf(line, "%s %d %d", word, a, b) == 3) begin
        foreach (shape_segments[n]) begin
          segment_t s = make_segment(shape_segments[n].x0 + 256 * a, shape_segments[n].y0 + 256 * b,
                                     shape_segments[n].x1 + 256 * a, shape_segments[n].y1 + 256 * b);
          send(s);
          model.add_segment(s);
        end
        for (int n = 0; n < shape_records.size(); n += 7) begin
          int row = shape_records[n] + b;
          int col = shape_records[n + 1] + a;
          longint unsigned record = make_record(row, col, shape_records[n + 2] != 0, shape_records[n + 3],
                                                shape_records[n + 4], shape_records[n + 5], shape_records[n + 6]);
          if (row < 0 || row >= cfg.height || col < 0 || col >= cfg.width) begin
            fail($sformatf("edge: hand-worked record outside the window in corner pass%s", label));
            continue;
          end
          hand_count[row * 64 + col]++;
          if (hand_bag.exists(record))
            hand_bag[record]++;
          else
            hand_bag[record] = 1;
        end
        for (int n = 0; n < shape_backdrops.size(); n += 4) begin
          int row = shape_backdrops[n] + b;
          for (int col = shape_backdrops[n + 1] + a; col <= shape_backdrops[n + 2] + a && col < cfg.width; col++)
            if (row >= 0 && row < cfg.height && col >= 0)
              hand_backdrop[row * 64 + col] += shape_backdrops[n + 3];
        end
      end else if (word == "pass") begin
        end_pass($sformatf("edge, corner pass%s", label));
        corner_watch = 0;
        corner_compare(label, cfg, model, hand_backdrop, hand_count, hand_bag);
        passes++;
      end else begin
        fail($sformatf("unreadable line in %s: %s", path, line));
      end
    end
    $fclose(file);
    if (passes == 0)
      fail("edge: no corner pass was read");
  endtask

  // Records of one segment per window row, from the model
  function automatic void row_counts(segment_t s, pass_config_t cfg, ref int counts[64]);
    update_t updates[$];
    for (int row = 0; row < 64; row++)
      counts[row] = 0;
    bin_segment(s, cfg, updates);
    foreach (updates[n])
      if (updates[n].tile >= 0)
        counts[updates[n].tile / 64]++;
  endfunction

  // One segment into an idle binner, and the records that RECORDS has counted at the take edge that
  // lies the given number of edges after the one that accepts the segment
  task automatic records_after(segment_t s, int lag, output int added);
    int earlier;
    int later;
    reg_read(RECORDS, earlier);
    cycles(2);
    fork
      begin
        cycles(1);
        present_now(s);
      end
      begin
        cycles(lag);
        reg_read(RECORDS, later);
      end
    join
    added = later - earlier;
    cycles(40);
  endtask

  // A segment that enters the window from the left 12 to 16 u below a lane-3 row must have its records
  // written in the same cycles as a twin that enters 100 u below it, because the first latency table
  // holds both to cycle 12. Every entry lies outside the latency bench's margin for the first-row
  // estimate (6 u, 1/128 of the entry's depth below the start and 1/2048 of the height, 10 u here).
  // Lane 3 writes the segment's last record, so a lane-3 walker that starts a row early shows as all
  // eight records counted one edge later than the twin's.
  task automatic entry_timing();
    pass_config_t cfg = make_config(0, 0, 64, 64, 'h3000, 0);
    int depths [3] = '{12, 14, 16};
    int twin_counts [64];
    int counts [64];
    segment_t twin;
    int total;
    int lag = -1;
    int added;
    set_config(cfg);
    twin = make_segment(-40, 624 + 100, 180, 2824 + 100);
    row_counts(twin, cfg, twin_counts);
    total = 0;
    foreach (twin_counts[row])
      total += twin_counts[row];
    for (int trial = 12; trial < 40 && lag < 0; trial++) begin
      records_after(twin, trial, added);
      if (added == total)
        lag = trial;
    end
    if (lag < 0) begin
      fail($sformatf("edge: RECORDS never counted the %0d records of %s", total, segment_text(twin)));
      return;
    end
    foreach (depths[n]) begin
      segment_t s = make_segment(-40, 624 + depths[n], 180, 2824 + depths[n]);
      int early;
      row_counts(s, cfg, counts);
      if (counts != twin_counts)
        fail($sformatf("edge: %s and its twin have records in different rows", segment_text(s)));
      records_after(s, lag - 1, early);
      records_after(s, lag, added);
      if (early == total || added != total)
        fail($sformatf("edge: %s enters %0d u below a lane-3 row, RECORDS counts %0d and %0d of its %0d records %0d and %0d edges after it is accepted, but all of its twin's after %0d",
                       segment_text(s), depths[n], early, added, total, lag - 1, lag, lag));
    end
    $display("edge: RECORDS counts the %0d records of each entering segment and of its twin %0d edges after it is accepted",
             total, lag);
    end_pass("edge, entry timing");
  endtask

  // Walker 1 walks a segment in the same cycles as walker 0. The walk leaves the window's right edge in
  // every lane with rows above its start still due, which costs a cycle without a row. The short lane-3
  // segment in front of it keeps lane 3's walker 0 busy, so lane 3 takes the walk on walker 1, and its two
  // records use bank 3, which the walk's first records do not. Lane 3 ends last as the top sees it, so
  // BIN_CYCLES must count as many cycles for the pair as for the walk alone.
  task automatic walker_timing();
    segment_t walk = make_segment(-2000, 0, 4000, 6000);
    segment_t front = make_segment(6 * 256 + 10, 3 * 256 + 100, 7 * 256 + 200, 3 * 256 + 150);
    int earlier;
    int alone;
    int pair;
    set_config(make_config(0, 0, 8, 64, 'h0e00, 0));
    reg_read(BIN_CYCLES, earlier);
    send(walk);
    wait_sent();
    cycles(150);
    reg_read(BIN_CYCLES, alone);
    alone -= earlier;
    reg_read(BIN_CYCLES, earlier);
    send(front);
    send(walk);
    wait_sent();
    cycles(150);
    reg_read(BIN_CYCLES, pair);
    pair -= earlier;
    if (pair != alone)
      fail($sformatf("edge: BIN_CYCLES counts %0d cycles for %s on lane 3's walker 1 behind %s, and %0d for it alone",
                     pair, segment_text(walk), segment_text(front), alone));
    else
      $display("edge: BIN_CYCLES counts %0d cycles for the walk on walker 0 and on walker 1", alone);
    end_pass("edge, walker timing");
  endtask

  // Edges in the last column of a full window and of a narrower one
  task automatic test_edge();
    pass_config_t narrow = make_config(2, 1, 40, 30, 'h0800, 0);
    int right;
    set_watchdog(60000);
    scan_cycles_each_pass = 1;
    start_run();

    // Full window: column 63, and column 62 whose crossing lands in 63
    send(make_segment(63 * 256 + 128, 30, 63 * 256 + 140, 16384 - 30));
    send(make_segment(63 * 256 + 200, 16384 - 700, 63 * 256 + 60, 700));
    send(make_segment(62 * 256 + 100, 40 * 256 + 10, 62 * 256 + 90, 60 * 256 + 10));
    send(make_segment(-300, 12 * 256 + 5, 64 * 256 + 300, 13 * 256 + 250));
    send(make_segment(100, 0, 63 * 256 + 255, 16383));

    // Entering from the left with a record above lane 3's first-row
    // estimate, and with the estimate a row above the first record
    send(make_segment(-2000, 117, 101, 16131));
    send(make_segment(-1000, 0, 54, 16131));
    check_hand_cases();
    set_config(narrow);
    end_pass("edge, full window");

    // Narrow window: last column, the one before, right of and left of it
    right = 256 * (narrow.ox + narrow.width - 1);
    send(make_segment(right + 128, 256 * narrow.oy - 100, right + 140, 256 * (narrow.oy + narrow.height) + 100));
    send(make_segment(right - 256 + 100, 256 * (narrow.oy + 3), right - 256 + 120, 256 * (narrow.oy + 20) + 7));
    send(make_segment(right + 6 * 256, 256 * narrow.oy + 300, right + 6 * 256 + 50, 256 * (narrow.oy + 28)));
    send(make_segment(256 * (narrow.ox - 3), 256 * (narrow.oy + 29) + 100, 256 * (narrow.ox - 2), 256 * (narrow.oy + 1)));
    send(make_segment(right + 250, 256 * (narrow.oy + 5), right + 260, 256 * (narrow.oy + 9)));
    set_config(make_config(0, 0, 16, 16, 'h1000, 0));
    end_pass("edge, narrow window");

    // Reciprocal tables
    // dy and adx from 512 to 1023 u put every index of both tables in use once, so that each table entry
    // sets the x of some row boundary and the y of some column edge.
    for (int i = 0; i < 512; i++) begin
      int x0 = 256 * ((i * 5) % 10) + (i * 91) % 256;
      int y0 = 256 * (i % 12) + (i * 37) % 256;
      int adx = 512 + (i * 211) % 512;
      int x1 = (i % 2 == 1) ? x0 - adx : x0 + adx;
      int y1 = y0 + 512 + i;
      if (i % 3 == 0) begin
        send(make_segment(x1, y1, x0, y0));
      end else begin
        send(make_segment(x0, y0, x1, y1));
      end
      if (i % 64 == 63) begin
        end_pass("edge, reciprocal tables");
      end
    end

    // Walks that leave the window's right edge going down while rows above the start are still to
    // visit, in every lane, each segment on an idle lane's first walker. The rows left of the window
    // give tile (r, 0) their crossings.
    set_config(make_config(0, 0, 8, 64, 'h0c00, 0));
    send(make_segment(-2000, 0, 4000, 6000), 100);
    send(make_segment(-2100, 1100, 3900, 7400), 100);

    // A lane-0 row crossed at its top whose first three records have no height, so that its crossing
    // goes to column 4, three columns short of the window's last one
    send(make_segment(10, 1024, 910, 1025), 100);
    end_pass("edge, right side walks");
    entry_timing();
    walker_timing();

    // Crossings at tile corners and along column edges
    check_corner_passes({cases_folder, "/corner_crossings.txt"});

    // Header load against the scan's rule
    play_header_cases("edge, headers");
    finish_traffic("edge");
  endtask

  // The single diagonals of review finding R27
  task automatic test_corner();
    set_watchdog(30000);
    start_run();
    check_corner_passes({cases_folder, "/corner_diagonals.txt"});
    finish_traffic("corner");
  endtask

  // Header load cases: each pass against the figures that its file states, then binned and checked like any
  // other pass. A file written for one queue depth states it, and the stall cycles of its passes for that
  // depth, which must be the model's.
  task automatic play_header_case(string path, string what);
    int file = $fopen(path, "r");
    string line;
    string word;
    string name;
    pass_config_t cfg = make_config(0, 0, 64, 64, 0, 0);
    pass_model model = new(cfg);
    int passes = 0;
    if (file == 0) begin
      fail($sformatf("%s: %s cannot be read", what, path));
      return;
    end
    while ($fgets(line, file)) begin
      int a, b, c, d, e, f;
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "depth" && $sscanf(line, "%s %d", word, a) == 2) begin
        if (a != HEADER_QUEUE)
          fail($sformatf("%s: %s is written for a header queue of %0d entries, the model has %0d", what, path, a,
                         HEADER_QUEUE));
      end else if (word == "window" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        cfg = make_config(a, b, c, d, 'h0100 * (passes + 1), 0);
        model = new(cfg);
        set_config(cfg);
      end else if (word == "segment" && $sscanf(line, "%s %d %d %d %d", word, a, b, c, d) == 5) begin
        segment_t s = make_segment(a, b, c, d);
        send(s);
        model.add_segment(s);
      end else if (word == "pass" && $sscanf(line, "%s %s headers %d peak %d step %d", word, name, a, b, e) == 5) begin
        bit stated = $sscanf(line, "%s %s headers %d peak %d step %d stalls %d", word, name, a, b, e, f) == 6;
        tile_map map = model.expected(0);
        int step_cycle[$];
        scan_load_t free = scan_load(map.step_headers, 0, step_cycle);
        scan_load_t load = scan_load(map.step_headers, HEADER_QUEUE, step_cycle);
        if (free.headers != a || free.peak != b || free.peak_step != e)
          fail($sformatf("%s: %s pass %s states %0d headers and a backlog peak of %0d at step %0d, the model gives %0d, %0d and %0d",
                         what, path, name, a, b, e, free.headers, free.peak, free.peak_step));
        if (stated && load.stalls != f)
          fail($sformatf("%s: %s pass %s states %0d stall cycles, the model gives %0d for a queue of %0d", what, path,
                         name, f, load.stalls, HEADER_QUEUE));
        end_pass($sformatf("%s, %s", what, name));
        if (scan_cycles_expected < 0)
          fail($sformatf("%s, %s: hdr_ready fell during the pass, so the scan's rule was not checked", what, name));
        else
          $display("%s: pass %s, %0d steps, %0d headers, SCAN_CYCLES %0d, %0d stall cycles for a queue of %0d", what,
                   name, load.steps, load.headers, last_scan_cycles, load.stalls, HEADER_QUEUE);
        passes++;
        model = new(cfg);
      end else begin
        fail($sformatf("%s: unreadable line in %s: %s", what, path, line));
      end
    end
    $fclose(file);
    $display("%s: %0d passes of %s", what, passes, path);
    if (passes == 0)
      fail($sformatf("%s: no pass in %s", what, path));
  endtask

  task automatic play_header_cases(string what);
    scan_cycles_each_pass = 1;
    play_header_case({cases_folder, "/header_r29.txt"}, what);
    play_header_case({cases_folder, "/header_shapes.txt"}, what);
    play_header_case({cases_folder, "/header_glyphs.txt"}, what);
    play_header_case({cases_folder, "/header_bound.txt"}, what);
  endtask

  task automatic test_headers();
    set_watchdog(120000);
    start_run();
    play_header_cases("headers");
    finish_traffic("headers");
  endtask

  // Stores filled one walker at a time, then a lane-3 store fills mid-segment
  task automatic prefill_stores(int lane_fill [4]);
    int left [4];
    for (int lane = 0; lane < 4; lane++)
      left[lane] = lane_fill[lane];
    for (int round = 0; round < 8; round++) begin
      bit any = 0;
      for (int lane = 0; lane < 4; lane++)
        if (left[lane] > 0) begin
          int count = (left[lane] > 64) ? 64 : left[lane];
          send(row_segment(lane + 4 * round, 0, count - 1, chance(50)));
          left[lane] -= count;
          any = 1;
        end
      if (any) begin
        wait_sent();
        cycles(110);
      end
    end
  endtask

  // Headers held at the port until the scan stops on a full header queue,
  // then one header a cycle once hdr_ready is high again (the specification,
  // Headers). The records sit in every fourth column, so the headers come
  // one at a time and the port's stages fill before the next one arrives.
  task automatic header_drain();
    pass_config_t cfg = make_config(0, 0, 64, 64, 'h0100, 0);
    int earlier_headers;
    int waited = 0;
    int wanted = 12;
    longint beat_edges[$];
    set_config(cfg);
    for (int row = 0; row < 12; row += 4)
      for (int col = 1; col < 64; col += 4)
        send(make_segment(256 * col + 50, 256 * row + 50, 256 * col + 150, 256 * row + 150));
    wait_sent();
    hdr_ready_percent = 0;
    cycles(2);
    earlier_headers = current_pass.headers.size();
    reg_write(PASS_END, 1);
    cycles(600);
    if (current_pass.headers.size() != earlier_headers)
      fail("full: a header moved while hdr_ready was low");
    hdr_ready_percent = 100;
    while (beat_edges.size() < wanted && waited < 200) begin
      @(negedge clk);
      waited++;
      if (current_pass.headers.size() > earlier_headers + beat_edges.size())
        beat_edges.push_back(last_header_edge);
    end
    if (beat_edges.size() < wanted)
      fail($sformatf("full: %0d of %0d waiting headers left within %0d cycles of the release", beat_edges.size(),
                     wanted, waited));
    foreach (beat_edges[n])
      if (beat_edges[n] != beat_edges[0] + n) begin
        fail($sformatf("full: of %0d headers waiting at the port, header %0d left %0d cycles after the first, not one a cycle",
                       wanted, n + 1, beat_edges[n] - beat_edges[0]));
        break;
      end
    $display("full: %0d headers waited at the port and left over %0d cycles", beat_edges.size(),
             beat_edges.size() > 0 ? beat_edges[beat_edges.size() - 1] - beat_edges[0] + 1 : 0);
    wait_chain(4000, "full, header drain");
  endtask

  task automatic test_full();
    int prefill [4];
    int value;
    bit seen;
    int earlier;
    set_watchdog(40000);
    start_run();

    // A full header queue, then receivers that raise ready only while valid
    // is high, as the interface allows. A sender that waits for ready before
    // it raises valid would hang the rest of the run.
    header_drain();
    set_config(make_config(0, 0, 64, 64, 0, 0));
    ready_waits = 1;
    $display("full: every ready waits for its valid from here");

    // Stop in the bin phase, continuation ended by PASS_END
    prefill = '{190, 190, 190, 200};
    prefill_stores(prefill);
    send(row_segment(43, 0, 63, 1));
    send(row_segment(40, 0, 63, 0));
    send(row_segment(41, 0, 63, 1));
    send(row_segment(42, 0, 63, 0));
    earlier = stopped_passes;
    wait_pass_end(6000, seen);
    if (!seen || stopped_passes != earlier + 1)
      fail("full: no stopped pass after the lane-3 store filled");
    cycles(150);
    reg_read(STATUS, value);
    if (value != 'h11)
      fail($sformatf("full: STATUS reads 0x%08h in the continuation, expected 0x11", value));
    end_pass("full, continuation");
    if (chain_passes_log.size() > 0)
      $display("full: first chain of %0d passes", chain_passes_log[chain_passes_log.size() - 1]);

    // Stop during the drain after PASS_END, continuation ended by the queued end command
    prefill = '{200, 196, 250, 210};
    prefill_stores(prefill);
    send(row_segment(47, 0, 63, 1));
    send(row_segment(44, 0, 63, 1));
    send(row_segment(46, 0, 63, 0));
    send(row_segment(45, 0, 63, 0));
    wait_sent();
    reg_write(PASS_END, 1);
    earlier = chains_done;
    wait_pass_end(6000, seen);
    if (!seen || !expect_cont)
      fail("full: no stopped pass during the drain");
    reg_write(PASS_END, 1);
    while (chains_done == earlier && seen)
      wait_pass_end(6000, seen);
    if (chains_done == earlier)
      fail("full: the continuation did not end behind its end command");
    else
      $display("full: second chain of %0d passes", chain_passes_log[chain_passes_log.size() - 1]);
    send(row_segment(20, 0, 10, 1));
    expect_no_pass_end(400, "full, PASS_END in a continuation whose end command was sent");
    end_pass("full, pass after the second chain");

    // Stop while every lane has segments queued behind busy walkers
    prefill = '{0, 0, 0, 250};
    prefill_stores(prefill);
    send(row_segment(51, 0, 63, 0));
    for (int n = 0; n < 32; n++)
      send(row_segment(4 * (n % 16) + n % 4, n % 8, 20 + n % 8, n % 2));
    earlier = stopped_passes;
    wait_pass_end(6000, seen);
    if (!seen || stopped_passes == earlier)
      fail("full: no stopped pass with work queued in every lane");
    end_pass("full, continuation with work queued");
    if (chain_passes_log.size() > 0)
      $display("full: third chain of %0d passes", chain_passes_log[chain_passes_log.size() - 1]);
    finish_traffic("full");
  endtask

  // A write that starts the given number of edges after rst_n is first low,
  // in a reset of the minimum length. The reset acts at edge 4, the take
  // edge of the write of start 3, so that one is lost and the host gives it up.
  task automatic reset_under_request(int start);
    int waited = 0;
    int value;
    driver_enable = 0;
    presenting = 0;
    send_queue.delete();
    send_gap.delete();
    seg_valid <= 1'b0;
    rst_n <= 1'b0;
    cycles(start);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 5'(ORIGIN);
    reg_wdata <= 'h0404 + start;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    cycles(8 - start - waited);
    rst_n <= 1'b1;

    // The write is gone with the reset, and the read starts at the first edge out of it
    cycles(RESET_DEPTH);
    reg_read(ORIGIN, value);
  endtask

  // Resets at the minimum length, alone and in mid-traffic
  task automatic test_reset();
    pass_config_t shifted = make_config(1, 2, 64, 64, 0, 0);
    int value;
    set_watchdog(40000);

    // Minimum length, a write and a segment in the cycle that reset ends
    apply_reset(8);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 5'(ORIGIN);
    reg_wdata <= 'h0201;
    driver_enable = 1;
    present_now(make_segment(-500, -300, 16000, 16200));
    begin
      int waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 20);
      if (reg_ack !== 1'b1)
        fail("reset: the write in the first cycle after reset was never acknowledged");
      @(negedge clk);
      reg_req <= 1'b0;
      $display("reset: first acknowledge %0d cycles after reset", first_ack_edge - reset_rise_edge);
      if (first_ack_edge != reset_rise_edge + RESET_DEPTH + 2)
        fail($sformatf("reset: a write held through reset was acknowledged at edge %0d after rst_n rose, expected %0d",
                       first_ack_edge - reset_rise_edge, RESET_DEPTH + 2));
    end
    reg_read(ORIGIN, value);
    reg_read(SIZE, value);
    wait_seg_ready("reset");
    end_pass("reset, first pass");
    if (chain_config_log.size() >= 1 && !same_config(chain_config_log[chain_config_log.size() - 1], shifted))
      fail("reset: the first pass did not take the write made as reset ended");
    send(make_segment(300, -100, 9000, 16500));
    end_pass("reset, second pass");
    if (chain_config_log.size() >= 1 && !same_config(chain_config_log[chain_config_log.size() - 1], shifted))
      fail("reset: the second pass did not take the write made as reset ended");
    check_quiet_registers("reset");

    // Requests as a reset arrives
    for (int start = 0; start < 4; start++)
      reset_under_request(start);
    if (requests_answered_in_reset != 3 || requests_cut != 1)
      fail($sformatf("reset: %0d writes answered and %0d lost as the reset arrived, expected 3 and 1",
                     requests_answered_in_reset, requests_cut));
    driver_enable = 1;
    wait_seg_ready("reset, requests in flight");

    // Mid-traffic in the bin phase, then a read in the first cycle after
    for (int n = 0; n < 30; n++)
      send(tall_edge(random_range(0, 16000), random_range(-500, 500), random_range(0, 500), 16384 - random_range(1, 500),
                     chance(50)));
    cycles(60);
    apply_reset(8);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 5'(SIZE);
    begin
      int waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 20);
      if (reg_ack !== 1'b1 || reg_rdata !== 32'(SIZE_RESET))
        fail($sformatf("reset: SIZE read in the first cycle after reset gave 0x%08h", reg_rdata));
      @(negedge clk);
      reg_req <= 1'b0;
      if (first_ack_edge != reset_rise_edge + RESET_DEPTH + 2)
        fail($sformatf("reset: a read held through reset was acknowledged at edge %0d after rst_n rose, expected %0d",
                       first_ack_edge - reset_rise_edge, RESET_DEPTH + 2));
    end
    for (int address = 0; address < 12; address++)
      if (address != PASS_END) begin
        reg_read(address, value);
        if (address >= PASSES && value != 0)
          fail($sformatf("reset: counter at address %0d reads %0d after reset", address, value));
        if (address == STATUS && value[3:0] != 0)
          fail($sformatf("reset: STATUS reads 0x%08h before the counter banks are cleared", value));
      end
    driver_enable = 1;
    wait_seg_ready("reset, bin phase");
    send(make_segment(2000, 100, 2600, 16000));
    end_pass("reset, after a reset in the bin phase");

    // Mid-traffic in the scatter, under backpressure
    lw_ready_percent = 25;
    for (int n = 0; n < 12; n++)
      send(tall_edge(random_range(0, 16000), random_range(-800, 800), 0, 16383, chance(50)));
    wait_sent();
    reg_write(PASS_END, 1);
    begin
      int waited = 0;
      longint beats = lw_beats;
      while (lw_beats < beats + 40 && waited < 6000) begin
        @(negedge clk);
        waited++;
      end
      if (lw_beats < beats + 40)
        fail("reset: the scatter never started");
    end
    apply_reset(8);
    lw_ready_percent = 100;
    cycles(1);
    driver_enable = 1;
    wait_seg_ready("reset, scatter");
    send(make_segment(5000, 16000, 5100, 300));
    end_pass("reset, after a reset in the scatter");

    // Mid-traffic in the scan, under header backpressure
    hdr_ready_percent = 20;
    for (int n = 0; n < 16; n++)
      send(random_segment(shadow_config()));
    end_pass("reset, pass before the scan reset");
    for (int n = 0; n < 16; n++)
      send(tall_edge(random_range(0, 16000), random_range(-800, 800), 0, 16383, chance(50)));
    wait_sent();
    reg_write(PASS_END, 1);
    begin
      int waited = 0;
      int headers = current_pass.headers.size();
      while (current_pass.headers.size() < headers + 10 && waited < 6000) begin
        @(negedge clk);
        waited++;
      end
    end
    apply_reset(8);
    hdr_ready_percent = 100;
    cycles(1);
    driver_enable = 1;
    wait_seg_ready("reset, scan");
    send(make_segment(100, 100, 16000, 15000));
    finish_traffic("reset");
  endtask

  // Every register and the rules where requests meet
  task automatic test_regs();
    pass_config_t compact = make_config(0, 0, 16, 8, 'hfff0, 0);
    int value;
    int phases[$];
    set_watchdog(40000);
    start_run();

    // Reset values
    for (int address = 0; address < 32; address++) begin
      reg_read(address, value);
      if (address == STATUS && value != 1)
        fail($sformatf("regs: STATUS reads 0x%08h after reset, expected 0x1", value));
      if (address >= PASSES && address <= HEADERS && value != 0)
        fail($sformatf("regs: counter at address %0d reads %0d after reset", address, value));
    end

    // Masks, read-only registers and unused addresses
    for (int address = 0; address < 32; address++)
      if (address != PASS_END)
        reg_write(address, -1);
    for (int address = 0; address < 32; address++) begin
      reg_read(address, value);
      if (address == STATUS && value != 1)
        fail($sformatf("regs: STATUS reads 0x%08h after writes", value));
      if (address >= PASSES && address <= HEADERS && value != 0)
        fail($sformatf("regs: counter at address %0d reads %0d after a write", address, value));
    end
    repeat (8) begin
      reg_write(random_range(0, 3), random_word());
      reg_read(random_range(0, 3), value);
    end

    // Back-to-back requests
    reg_read(SIZE, value);
    reg_read(ORIGIN, value);
    reg_write(LIST_BASE, 'h1234);
    reg_read(LIST_BASE, value);

    // Requests dropped as reg_ack is seen, the next one up in the acknowledge cycle or in the cycle after it
    drop_at_ack = 1;
    reg_write(LIST_BASE, 'h4321);
    reg_read(LIST_BASE, value);
    reg_write(ORIGIN, 'h0505);
    cycles(1);
    reg_read(ORIGIN, value);
    reg_read(CTRL, value);
    drop_at_ack = 0;
    if (requests_held == 0 || requests_dropped == 0 || requests_overlapped == 0 || requests_at_once == 0)
      fail($sformatf("regs: requests held %0d, dropped %0d and overlapped %0d at their acknowledge, %0d at once",
                     requests_held, requests_dropped, requests_overlapped, requests_at_once));
    set_config(compact);

    // PASS_END with no segment since reset does nothing
    reg_write(PASS_END, 1);
    cycles(20);
    send(make_segment(500, 300, 1000, 1900));
    expect_no_pass_end(400, "regs, PASS_END before any segment");

    // Phases of one pass as seen in STATUS
    for (int n = 0; n < 20; n++)
      send(make_segment(random_range(0, 4000), random_range(0, 2000), random_range(0, 4000), random_range(0, 2000)));
    wait_sent();
    cycles(30);
    reg_write(PASS_END, 1);
    begin
      int target = chains_done + 1;
      int waited = 0;
      while (chains_done < target && waited < 4000) begin
        reg_read(STATUS, value);
        if (phases.size() == 0 || phases[phases.size() - 1] != int'(value[3:1]))
          phases.push_back(int'(value[3:1]));
        waited++;
      end
    end
    cycles(8);
    reg_read(STATUS, value);
    if (phases[phases.size() - 1] != int'(value[3:1]))
      phases.push_back(int'(value[3:1]));
    while (phases.size() > 0 && phases[0] == 0)
      void'(phases.pop_front());
    $display("regs: STATUS phases seen after PASS_END: %p", phases);
    if (phases.size() != 4 || phases[0] != 1 || phases[1] != 2 || phases[2] != 3 || phases[3] != 0)
      fail("regs: STATUS did not go from bin through drain, scan and scatter back to bin");

    // PASS_END with no segment since the last pass ended does nothing
    reg_write(PASS_END, 1);
    cycles(5);

    // SEGMENTS read with a segment accepted at the take edge, one edge before it and two before it
    for (int lag = 0; lag < 3; lag++) begin
      cycles(4);
      fork
        begin
          cycles(1);
          present_now(make_segment(100 + 40 * lag, 100, 900, 700));
        end
        begin
          cycles(lag);
          reg_read(SEGMENTS, value);
        end
      join
      reg_read(SEGMENTS, value);
    end
    if (segments_reads[0] == 0 || segments_reads[1] == 0 || segments_reads[2] == 0)
      fail($sformatf("regs: SEGMENTS reads with an acceptance at the take edge %0d, one before %0d, two before %0d",
                     segments_reads[0], segments_reads[1], segments_reads[2]));
    expect_no_pass_end(400, "regs, PASS_END after a pass had ended");

    // PASS_END in the scan ends the next pass after the segment queued behind it
    for (int n = 0; n < 10; n++)
      send(make_segment(random_range(0, 4000), random_range(0, 2000), random_range(0, 4000), random_range(0, 2000)));
    wait_sent();
    reg_write(PASS_END, 1);
    begin
      int waited = 0;
      while (current_pass.headers.size() == 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (current_pass.headers.size() == 0)
        fail("regs: no scan after PASS_END");
    end
    begin
      int target = chains_done + 2;
      int waited = 0;
      send(make_segment(700, 300, 1200, 1900));
      wait_sent();
      reg_write(PASS_END, 1);
      while (chains_done < target && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (chains_done < target)
        fail("regs: a PASS_END written in the scan did not end the pass of the segment queued behind it");
    end
    send(make_segment(800, 200, 1300, 1800));
    expect_no_pass_end(400, "regs, PASS_END written in the scan");
    end_pass("regs, pass after a PASS_END in the scan");

    // Two writes with no segment between them end one pass, with one between them two
    for (int n = 0; n < 10; n++)
      send(make_segment(random_range(0, 4000), random_range(0, 2000), random_range(0, 4000), random_range(0, 2000)));
    wait_sent();
    reg_write(PASS_END, 1);
    reg_write(PASS_END, 1);
    wait_chain(4000, "regs, two PASS_END writes");
    send(make_segment(900, 300, 1400, 1900));
    expect_no_pass_end(400, "regs, second PASS_END write");
    for (int n = 0; n < 10; n++)
      send(make_segment(random_range(0, 4000), random_range(0, 2000), random_range(0, 4000), random_range(0, 2000)));
    wait_sent();
    reg_write(PASS_END, 1);
    send(make_segment(1100, 300, 1500, 1900));
    wait_sent();
    cycles(3);
    reg_write(PASS_END, 1);
    begin
      int target = chains_done + 2;
      int waited = 0;
      while (chains_done < target && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (chains_done < target)
        fail("regs: two PASS_END writes with a segment between them did not end two passes");
    end
    send(make_segment(1200, 300, 1600, 1900));
    expect_no_pass_end(400, "regs, after two PASS_END writes around a segment");
    end_pass("regs, pass after two PASS_END writes");

    // PASS_END around a path-end segment under pass_per_path ends its pass once. The write is taken from
    // the edge that accepts the segment to four edges after it.
    reg_write(CTRL, 1);
    for (int offset = 0; offset < 5; offset++) begin
      int waited = 0;
      cycles(3);
      fork
        begin
          cycles(1);
          present_now(make_segment(300 + 50 * offset, 100, 1000, 1500, 1));
        end
        begin
          cycles(offset);
          reg_write(PASS_END, 1);
        end
      join
      while ((pending_segments() > 0 || chain.size() > 0) && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (pending_segments() > 0)
        fail($sformatf("regs: path end with PASS_END %0d cycles apart never ended its pass", offset));
      send(make_segment(2000 + 50 * offset, 100, 2500, 1500));
      expect_no_pass_end(300, $sformatf("regs, path end with PASS_END %0d cycles apart", offset));
    end

    // pass_per_path counts as it was when the pass started
    send(make_segment(1000, 100, 1200, 1900, 1));
    wait_chain(4000, "regs, path end with pass_per_path");
    send(make_segment(600, 200, 1100, 1700));
    cycles(50);
    reg_write(CTRL, 0);
    send(make_segment(1000, 100, 1200, 1900, 1));
    wait_chain(4000, "regs, path end after CTRL was cleared");
    send(make_segment(700, 300, 900, 1100));
    cycles(50);
    send(make_segment(1500, 100, 1700, 1900, 1));
    expect_no_pass_end(300, "regs, path end without pass_per_path");
    reg_write(CTRL, 1);
    send(make_segment(1500, 300, 1800, 1700, 1));
    expect_no_pass_end(300, "regs, path end with pass_per_path set in the pass");
    reg_write(LIST_BASE, 'h0040);
    reg_read(LIST_BASE, value);
    end_pass("regs, PASS_END after path ends");
    send(make_segment(2500, 300, 2800, 1700, 1));
    wait_chain(4000, "regs, path end with pass_per_path set at the start");
    if (chain_config_log[chain_config_log.size() - 1].base != 'h0040)
      fail("regs: the pass after a LIST_BASE write did not take it");
    reg_write(CTRL, 0);
    finish_traffic("regs");
  endtask

  // Run selection
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(random_word());
    note_shadow();
    ptr_set.push_back(0);
    watchdog_given = $value$plusargs("watchdog_cycles=%d", watchdog_cycles);
    $display("test %s, clock period %.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "random":   test_random(seed);
      "fill":     test_fill();
      "banks":    test_banks();
      "config":   test_config();
      "edge":     test_edge();
      "corner":   test_corner();
      "full":     test_full();
      "reset":    test_reset();
      "regs":     test_regs();
      "headers":  test_headers();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d passes, %0d segments, %0d list-write beats, %0d cycles", test_name, pass_end_events,
             segments_accepted_total, lw_beats, cycle);
    $display("%s: register port, %0d requests (%0d reads), at reg_ack %0d held, %0d dropped, %0d with the next pins up",
             test_name, requests_started, requests_read, requests_held, requests_dropped, requests_overlapped);
    $display("%s: register port, %0d next at once, %0d at the first edge after reset, %0d answered and %0d lost as a reset arrived",
             test_name, requests_at_once, requests_after_reset, requests_answered_in_reset, requests_cut);
    $display("%s: SEGMENTS read with a segment accepted at the take edge %0d, one edge before %0d, two before %0d times",
             test_name, segments_reads[0], segments_reads[1], segments_reads[2]);
    $display("%s: scan's rule for a queue of %0d held to %0d passes with hdr_ready high, %0d of them without a stall",
             test_name, HEADER_QUEUE, rule_passes, rule_free_passes);
    conclude();
  end

endmodule
