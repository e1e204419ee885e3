// One register of the reset tree
module top_reset_tap (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic tap_n;

  always_ff @(posedge clk) begin
    tap_n <= rst_n_in;
  end

  assign rst_n_out = tap_n;

endmodule
