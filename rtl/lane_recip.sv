// Reciprocal of a 16-bit value from a 512-entry table
module lane_recip (
  input  logic [15:0] value,
  output logic [3:0]  zeros,
  output logic [9:0]  recip
);

  // Entry i is 2^25 / q rounded to the nearest integer, q = 32768 + 64 i + 32
  function automatic logic [9:0] table_entry(input int index);
    int unsigned q;
    q = 32'd32768 + 32'd64 * 32'(index) + 32'd32;
    return 10'(((32'd1 << 26) + q) / (32'd2 * q));
  endfunction

  logic [8:0]  index;

  // Leading zeros
  always_comb begin
    zeros = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        zeros = 4'(15 - b);
      end
    end
  end

  assign index = 9'((16'(value << zeros)) >> 6);

  // Table
  always_comb begin
    recip = 10'd0;
    for (int i = 0; i < 512; i++) begin
      if (index == 9'(i)) begin
        recip = table_entry(i);
      end
    end
  end

endmodule
