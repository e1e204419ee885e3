// Commands and pass state of the compactor, the pass-end header and the done pulse
module cmp_pass_control
  import aare_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ctl_valid,
  input  logic [1:0]  ctl_cmd,
  input  logic [5:0]  ctl_width_m1,
  input  logic [15:0] ctl_base,
  input  logic        ctl_cont,
  input  logic        ctl_stopped,
  output logic        command,
  output logic        scan_start,
  output logic        scatter_start,
  output logic [5:0]  width_m1,
  output logic [15:0] base,
  output logic        cont,
  output logic        scatter_active,

  input  logic [3:0]  slice_done,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  record_pop,
  input  logic [5:0]  header_count,
  input  logic [15:0] header_total,

  output logic        final_valid,
  output logic [63:0] final_data,
  input  logic        final_taken,

  input  logic        hdr_valid,
  input  logic        hdr_ready,
  input  logic [1:0]  hdr_kind,
  output logic        sts_pass_done
);

  logic        pass_clk;
  logic        stopped;
  logic        record_clk;
  logic [15:0] records;
  logic [2:0]  popped;

  // Command register
  // The controller's commands reach the west edge late in the cycle, so they are taken into registers first
  // and act one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      command <= 1'b0;
      scan_start <= 1'b0;
      scatter_start <= 1'b0;
    end else begin
      command <= ctl_valid;
      scan_start <= ctl_valid && (ctl_cmd == 2'd1);
      scatter_start <= ctl_valid && (ctl_cmd == 2'd2);
    end
  end

  clock_gate u_pass_gate (
    .clk    (clk),
    .en     (ctl_valid),
    .test_en(scan_en),
    .gclk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    // A continuation's list starts behind the records of the pass it continues
    if (ctl_cmd == 2'd1) begin
      width_m1 <= ctl_width_m1;
      base <= ctl_cont ? base + records : ctl_base;
      cont <= ctl_cont;
    end
    if (ctl_cmd == 2'd2)
      stopped <= ctl_stopped;
  end

  // Scatter state
  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_active <= 1'b0;
      sts_pass_done <= 1'b0;
    end else begin
      if (scatter_start)
        scatter_active <= 1'b1;
      else if (final_taken)
        scatter_active <= 1'b0;
      sts_pass_done <= hdr_valid && hdr_ready && (hdr_kind == HDR_PASS_END);
    end
  end

  // Records scattered
  assign popped = 3'(record_pop[0]) + 3'(record_pop[1]) + 3'(record_pop[2]) + 3'(record_pop[3]);

  clock_gate u_record_gate (
    .clk    (clk),
    .en     (scatter_start || (record_pop != 4'd0)),
    .test_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (scatter_start)
      records <= 16'd0;
    else
      records <= records + 16'(popped);
  end

  // Pass-end header
  // It waits until every slice has taken its end item and every record has left on its channel, so that it
  // follows the last list-write beat of the pass.
  assign final_valid = scatter_active && (slice_done == 4'hf) && (slice_idle == 4'hf) && (header_count == 6'd0);
  assign final_data = {HDR_PASS_END, cont, stopped, 12'd0, records, header_total, base};

endmodule
