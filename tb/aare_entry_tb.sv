`timescale 1ns/1ps
// Record timing of segments that enter the window from a side, seen through RECORDS
module aare_entry_tb;
  import aare_ref_pkg::*;

  localparam int PASS_END = 4;
  localparam int RECORDS  = 8;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = '0;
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
    .seg_path_end(1'b0),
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

  // Verdict
  string  test_name = "entry_steps";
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
      $error("aare_entry_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Pass ends and list-write beats, counted at the edge
  int pass_ends = 0;
  int pass_records = 0;
  int beats = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int k = 0; k < 4; k++)
        if (lw_valid[k] === 1'b1)
          beats++;
      if (hdr_valid === 1'b1 && hdr_data[63:62] == 2'd2) begin
        pass_ends++;
        pass_records = int'(hdr_data[47:32]);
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

  function automatic segment_t make_segment(int x0, int y0, int x1, int y1);
    segment_t s;
    s.x0 = x0;
    s.y0 = y0;
    s.x1 = x1;
    s.y1 = y1;
    s.path_end = 0;
    return s;
  endfunction

  // One segment into the idle binner, accepted at the next edge
  task automatic present(segment_t s);
    if (seg_ready !== 1'b1)
      fail($sformatf("seg_ready is low for %s into an idle binner", segment_text(s)));
    seg_valid <= 1'b1;
    seg_data <= segment_bits(s);
    @(negedge clk);
    seg_valid <= 1'b0;
  endtask

  // RECORDS counted at the take edge that lies lag edges after the one that accepts the segment, then rest
  // cycles, which must cover the rest of the walk so that the next read starts from an idle binner
  task automatic records_after(segment_t s, int lag, int rest, output int added);
    int earlier;
    int later;
    reg_read(RECORDS, earlier);
    cycles(2);
    fork
      present(s);
      begin
        cycles(lag - 1);
        reg_read(RECORDS, later);
      end
    join
    added = later - earlier;
    cycles(rest);
  endtask

  // PASS_END, then the pass-end header, whose record count must match the list-write beats
  task automatic end_pass(int expected_records, string what);
    int target = pass_ends + 1;
    int earlier_beats = beats;
    int waited = 0;
    reg_write(PASS_END, 1);
    while (pass_ends < target && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (pass_ends < target) begin
      fail($sformatf("%s: the pass never ended", what));
      return;
    end
    if (pass_records != expected_records || beats - earlier_beats != expected_records)
      fail($sformatf("%s: the pass-end header counts %0d records and %0d list-write beats left, the model gives %0d",
                     what, pass_records, beats - earlier_beats, expected_records));
  endtask

  // Store write cycles of one lane for a segment accepted by an idle binner, counted as first_write_cycle
  // counts them and on through every row that the walker visits
  function automatic void visit_row(int records, ref int cycle_now, ref int when[$]);
    if (records == 0)
      cycle_now++;
    repeat (records) begin
      when.push_back(cycle_now);
      cycle_now++;
    end
  endfunction

  function automatic void write_cycles(segment_t s, pass_config_t cfg, int lane, ref int when[$]);
    update_t updates[$];
    int records [64];
    segment_t d = downward(s);
    bit moves_left = d.x1 < d.x0;
    bit moves_right = d.x1 > d.x0;
    int first;
    int last;
    int start;
    int cycle_now = 9 + lane;
    when.delete();
    foreach (records[row])
      records[row] = 0;
    bin_segment(s, cfg, updates);
    foreach (updates[n])
      if (updates[n].tile >= 0)
        records[updates[n].tile / 64]++;
    lane_rows(s, cfg, lane, first, last);
    start = start_row(s, cfg, lane);
    if (start < 0)
      return;

    // Down from the start row, ending at a row right of the window that the segment does not leave
    for (int j = start; j <= last; j++) begin
      visit_row(records[4 * j + lane], cycle_now, when);
      if (j != last && !moves_left && right_of_window(s, cfg, 4 * j + lane)) begin
        if (start > first)
          cycle_now++;
        break;
      end
    end

    // Up through the rows above the start
    for (int j = start - 1; j >= first; j--) begin
      visit_row(records[4 * j + lane], cycle_now, when);
      if (!moves_right && right_of_window(s, cfg, 4 * j + lane))
        break;
    end
  endfunction

  // Entries decided by one step of the first-row estimate's fraction, in a 64 x 64 window at the origin:
  // x0, y0, x1, y1. Each lane has two from the left, then two from the right, one on either side of a step.
  // The first entry is an ordinary one from the left, 100 u below a lane-3 row.
  int entries [17][4] = '{
    '{-40, 724, 180, 2924},
    '{240, 8306, -467, 5740},     '{548, 3525, -685, 798},
    '{1872, 11053, -241, 9562},   '{1052, 12508, -30, 10705},
    '{774, 4665, -883, 2913},     '{-26, 4245, 59, 6288},
    '{139, 4866, -39, 3885},      '{-457, 3593, 1733, 6024},
    '{16420, 9279, 16072, 11132}, '{16218, 13530, 16616, 11175},
    '{16307, 5735, 16411, 2801},  '{17306, 11686, 15061, 14414},
    '{14623, 11099, 17011, 8207}, '{16610, 2149, 16075, 3735},
    '{16317, 7640, 16438, 4915},  '{15697, 13960, 16432, 11076}};

  // RECORDS read at every take edge while an entering segment is binned must count the store writes of
  // each lane in the cycles that the walk and the first row's estimate give. A lane's writes reach RECORDS
  // a fixed number of edges later, taken first from a one-record segment in each lane.
  task automatic entry_steps();
    pass_config_t cfg = config_from_registers(0, 0, 'h3f3f, 'h5000);
    int delay [4];
    int when [4][$];
    int lane_when[$];
    int stored [4] = '{0, 0, 0, 0};
    int pass_total = 0;
    int off_walk = 0;
    int samples = 0;
    int added;

    // Delay of each lane's writes to RECORDS
    for (int lane = 0; lane < 4; lane++) begin
      segment_t single = make_segment(100, 256 * lane + 10, 200, 256 * lane + 200);
      delay[lane] = -1;
      for (int lag = 9 + lane; lag < 60 && delay[lane] < 0; lag++) begin
        records_after(single, lag, 20, added);
        pass_total++;
        if (added > 1)
          fail($sformatf("RECORDS counts %0d records of %s", added, segment_text(single)));
        if (added == 1)
          delay[lane] = lag - (9 + lane);
      end
      if (delay[lane] < 0) begin
        fail($sformatf("RECORDS never counted the record of %s", segment_text(single)));
        return;
      end
    end
    end_pass(pass_total, "delays");
    pass_total = 0;

    // Every take edge from the first write's to the last one's
    foreach (entries[n]) begin
      segment_t s = make_segment(entries[n][0], entries[n][1], entries[n][2], entries[n][3]);
      int earliest = 1000;
      int latest = 0;
      int missed = 0;
      string firsts = "";
      for (int lane = 0; lane < 4; lane++) begin
        write_cycles(s, cfg, lane, lane_when);
        when[lane] = lane_when;
        firsts = {firsts, (lane == 0) ? "" : ", ", (lane_when.size() > 0) ? $sformatf("%0d", lane_when[0]) : "none"};
        foreach (lane_when[i]) begin
          if (lane_when[i] + delay[lane] < earliest)
            earliest = lane_when[i] + delay[lane];
          if (lane_when[i] + delay[lane] > latest)
            latest = lane_when[i] + delay[lane];
        end
      end
      for (int lag = earliest - 1; lag <= latest; lag++) begin
        int expected = 0;
        for (int lane = 0; lane < 4; lane++)
          foreach (when[lane][i])
            if (when[lane][i] + delay[lane] <= lag)
              expected++;

        // A walker's store holds 256 records
        for (int lane = 0; lane < 4; lane++) begin
          if (stored[lane] + when[lane].size() >= STORE_DEPTH) begin
            end_pass(pass_total, "entries");
            stored = '{0, 0, 0, 0};
            pass_total = 0;
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          stored[lane] += when[lane].size();
          pass_total += when[lane].size();
        end

        records_after(s, lag, (latest - lag > 0) ? latest - lag + 20 : 20, added);
        samples++;
        if (added != expected) begin
          missed++;
          if (missed == 1)
            fail($sformatf("%s: RECORDS counts %0d records %0d edges after it is accepted, the walk gives %0d (first writes of lanes 0 to 3 in cycles %s)",
                           segment_text(s), added, lag, expected, firsts));
        end
      end
      if (missed > 0)
        off_walk++;
    end
    end_pass(pass_total, "entries");
    $display("entry steps: RECORDS held at %0d take edges of %0d entering segments, %0d of them off the walk",
             samples, $size(entries), off_walk);
    $display("entry steps: each lane's writes reach RECORDS %0d, %0d, %0d and %0d edges later", delay[0], delay[1],
             delay[2], delay[3]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clock period %.3f ns", test_name, period_ns);

    // Reset, then the counter banks' sweep
    cycles(10);
    rst_n <= 1'b1;
    while (seg_ready !== 1'b1 && cycle < 1000)
      @(negedge clk);
    cycles(20);
    reg_write(1, 0);
    reg_write(2, 'h3f3f);
    reg_write(3, 'h5000);

    if (test_name == "entry_steps")
      entry_steps();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("%s: %0d passes, %0d list-write beats, %0d cycles", test_name, pass_ends, beats, cycle);
    conclude();
  end

endmodule
