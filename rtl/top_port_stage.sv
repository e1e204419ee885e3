// Two-entry output register for a valid/ready stream
//
// The output entry drives the pins from registers, and a skid entry catches the beat that arrives in the
// cycle the pin's ready drops. The ready towards the source is a register that is high while the skid
// entry is free, so no path runs from an output pin's ready back to the source. A beat marked with
// in_wait is held in the output entry, not yet valid, until release_wait is high, and once valid it
// stays valid until it moves.
module top_port_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_wait,
  input  logic             release_wait,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       entries
);

  logic             out_full;
  logic             out_wait;
  logic             out_full_next;
  logic             out_wait_next;
  logic             skid_valid;
  logic             skid_wait;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             load_out;
  logic             load_skid;
  logic             out_clk;
  logic             skid_clk;

  assign in_fire = in_valid & in_ready;
  assign out_free = !out_full | (out_valid & out_ready);
  assign load_out = out_free & (skid_valid | in_fire);
  assign load_skid = in_fire & !out_free;
  assign entries = {1'b0, out_full} + {1'b0, skid_valid};

  assign out_full_next = out_free ? (skid_valid | in_fire) : 1'b1;
  assign out_wait_next = load_out ? (skid_valid ? skid_wait : in_wait) : out_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_wait <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_wait <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_full <= out_full_next;
      out_wait <= out_wait_next;
      if (out_free) begin
        out_valid <= out_full_next & (!out_wait_next | release_wait);
      end else begin
        out_valid <= out_valid | release_wait;
      end
      if (load_skid) begin
        skid_wait <= in_wait;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (load_skid) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  // Output entry
  clock_gate u_gate_out (
    .clk    (clk),
    .en     (load_out),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  clock_gate u_gate_skid (
    .clk    (clk),
    .en     (load_skid),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
