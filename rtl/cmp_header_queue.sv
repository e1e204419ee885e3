// Header queue of the compactor.
// Up to four headers a cycle enter in lane order and one leaves through the output register. The 16 entries
// form four banks by the low bits of their position, so that the headers of one cycle always land in
// different banks. The pass-end header goes straight to the output register once the entries are empty.
module cmp_header_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       push_valid,
  input  logic [3:0][60:0] push_data,
  output logic [4:0]       count,

  input  logic             cont,
  input  logic             final_valid,
  input  logic [63:0]      final_data,
  output logic             final_taken,

  output logic             hdr_valid,
  input  logic             hdr_ready,
  output logic [63:0]      hdr_data
);

  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic [2:0]       pushed;
  logic [3:0][1:0]  target;
  logic [3:0]       bank_write;
  logic [3:0][1:0]  bank_row;
  logic [3:0][60:0] bank_data;
  logic [60:0]      entry [16];
  logic [60:0]      head;
  logic             head_free;
  logic             store_read;
  logic             out_clk;

  // Bank of each pushed header
  always_comb begin
    logic [1:0] position;
    position = write_ptr[1:0];
    for (int k = 0; k < 4; k++) begin
      target[k] = position;
      position = position + 2'(push_valid[k]);
    end
  end

  assign pushed = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) + 3'(push_valid[3]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (push_valid[k] && (target[k] == 2'(b))) begin
          bank_write[b] = 1'b1;
          bank_data[b] = bank_data[b] | push_data[k];
        end
      end
      bank_row[b] = write_ptr[3:2] + 2'(2'(b) < write_ptr[1:0]);
    end
  end

  // Entries
  // They leave out the upper kind bit, the continuation bit and bit 0, which are the same for every tile and
  // span header of a pass.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic entry_clk;
      logic [60:0] value;

      clock_gate u_gate (
        .clk    (clk),
        .en     (bank_write[b] && (bank_row[b] == 2'(r))),
        .test_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        value <= bank_data[b];

      assign entry[4 * r + b] = value;
    end
  end

  // Pointers and fill
  assign head_free = !hdr_valid || hdr_ready;
  assign store_read = head_free && (count != 5'd0);
  assign final_taken = head_free && (count == 5'd0) && final_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
      hdr_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 4'(pushed);
      if (store_read)
        read_ptr <= read_ptr + 4'd1;
      count <= count + 5'(pushed) - 5'(store_read);
      if (head_free)
        hdr_valid <= store_read || final_valid;
    end
  end

  // Output register
  assign head = entry[read_ptr];

  clock_gate u_out_gate (
    .clk    (clk),
    .en     (store_read || final_taken),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (store_read)
      hdr_data <= {1'b0, head[60], cont, head[59:0], 1'b0};
    else
      hdr_data <= final_data;
  end

endmodule
