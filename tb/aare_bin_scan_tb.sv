`timescale 1ns/1ps
// Scan shift through every chain of the final netlist

module aare_bin_scan_tb;

  localparam int CHAINS = 12;
  localparam int MATCH_SPAN = 256;

  logic        clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        seg_ready;
  logic        hdr_valid;
  logic [63:0] hdr_data;
  logic [3:0]  lw_valid;
  logic [15:0] lw_slot [4];
  logic [63:0] lw_record [4];
  logic        reg_ack;
  logic [31:0] reg_rdata;

  aare_bin dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .seg_valid   (1'b0),
    .seg_ready   (seg_ready),
    .seg_data    (64'd0),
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
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_we      (1'b0),
    .reg_addr    (5'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clock
  always #5 clk = ~clk;

  // Expected chains, counted from the netlist
  int expected_length [CHAINS];
  int expected_inverts [CHAINS];

  // Bits driven before each rising edge and seen after it
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  // Smallest delay at which scan_out repeats scan_in, straight or inverted,
  // for every remaining cycle and at least MATCH_SPAN of them
  function automatic int measured_delay(int chain, output int inverts);
    int cycles = seen[chain].size();
    for (int delay = 1; delay + MATCH_SPAN <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit follows = 1'b1;
        for (int t = delay; t < cycles && follows; t++)
          follows = (seen[chain][t] === (sent[chain][t - delay] ^ logic'(polarity)));
        if (follows) begin
          inverts = polarity;
          return delay;
        end
      end
    end
    inverts = -1;
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int cycles;
    int errors;
    int delay;
    int inverts;

    longest = 0;
    errors = 0;

    foreach (expected_length[chain]) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain]))
        expected_length[chain] = 0;
      if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), expected_inverts[chain]))
        expected_inverts[chain] = -1;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
    end
    cycles = (longest > 0) ? longest + 2 * MATCH_SPAN : 8192;

    // Shift from the unknown start, sampling and driving on the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      foreach (state[chain]) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    foreach (expected_length[chain]) begin
      delay = measured_delay(chain, inverts);
      if (delay < 0) begin
        $display("ERROR: chain %0d: scan_out never follows scan_in in %0d cycles", chain, cycles);
        errors++;
        continue;
      end
      $display("chain %0d: %0d flops, %0s", chain, delay, inverts ? "inverting" : "not inverting");
      $display("FIGURE scan_chain_%0d_flops %0d", chain, delay);
      if (delay != expected_length[chain]) begin
        $display("ERROR: chain %0d: %0d flops shifted, %0d in the netlist", chain, delay, expected_length[chain]);
        errors++;
      end
      if (inverts != expected_inverts[chain]) begin
        $display("ERROR: chain %0d: inversion %0d, the netlist's cells give %0d", chain, inverts, expected_inverts[chain]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
