// Reset registers at the rst_n pin
module top_reset_pin (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= rst_n_in;
    second_n <= first_n;
  end

  assign rst_n_out = second_n;

endmodule
