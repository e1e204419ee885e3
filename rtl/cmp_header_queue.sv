// Header queue of the compactor.
// Up to four headers a cycle enter in lane order and one leaves through the output register. The 32 entries
// form four banks of eight by the low bits of their position, so that the headers of one cycle always land in
// different banks. The pass-end header goes straight to the output register once the entries are empty.
module cmp_header_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       push_valid,
  input  logic [3:0][60:0] push_data,
  output logic [5:0]       count,

  input  logic             cont,
  input  logic             final_valid,
  input  logic [63:0]      final_data,
  output logic             final_taken,

  output logic             hdr_valid,
  input  logic             hdr_ready,
  output logic [63:0]      hdr_data
);

  logic [4:0]       write_ptr;
  logic [4:0]       read_ptr;
  logic [2:0]       pushed;
  logic [3:0][1:0]  target;
  logic [3:0]       bank_write;
  logic [3:0][2:0]  bank_row;
  logic [3:0][60:0] bank_data;
  logic [60:0]      entry [32];
  logic [60:0]      head_low;
  logic [60:0]      head_high;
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
      bank_row[b] = write_ptr[4:2] + 3'(2'(b) < write_ptr[1:0]);
    end
  end

  // Entries
  // They leave out the upper kind bit, the continuation bit and bit 0, which are the same for every tile and
  // span header of a pass.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic entry_clk;
      logic [60:0] value;

      clock_gate u_gate (
        .clk    (clk),
        .en     (bank_write[b] && (bank_row[b] == 3'(r))),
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
  assign store_read = head_free && (count != 6'd0);
  assign final_taken = head_free && (count == 6'd0) && final_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 6'd0;
      hdr_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 5'(pushed);
      if (store_read)
        read_ptr <= read_ptr + 5'd1;
      count <= count + 6'(pushed) - 6'(store_read);
      if (head_free)
        hdr_valid <= store_read || final_valid;
    end
  end

  // Output register
  // Rows 0 to 3 and rows 4 to 7 are chosen apart before the last choice by the pointer's top bit, so that
  // each half's multiplexer can stand beside its own entries.
  assign head_low = entry[{1'b0, read_ptr[3:0]}];
  assign head_high = entry[{1'b1, read_ptr[3:0]}];
  assign head = read_ptr[4] ? head_high : head_low;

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
