// Queue of 2**PTR_BITS items whose head register is loaded straight from the input when the queue is empty
module cmp_queue #(
  parameter int WIDTH    = 64,
  parameter int PTR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The head register holds one item, so the storage holds one less than a power of two.
  localparam int DEPTH = 2 ** PTR_BITS - 1;
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] stored;
  logic                head_free;
  logic                stored_empty;
  logic                bypass;
  logic                store_read;
  logic                store_write;
  logic                head_load;
  logic                head_clk;
  logic [WIDTH-1:0]    entry [DEPTH];
  logic [WIDTH-1:0]    stored_head;

  assign head_free = !out_valid || out_ready;
  assign stored_empty = (stored == '0);
  assign bypass = head_free && stored_empty;
  assign store_read = head_free && !stored_empty;
  assign store_write = in_valid && !bypass;
  assign head_load = store_read || (bypass && in_valid);

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      if (store_write)
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      if (store_read)
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      if (store_write && !store_read)
        stored <= stored + 1'b1;
      else if (store_read && !store_write)
        stored <= stored - 1'b1;
      if (head_free)
        out_valid <= store_read || in_valid;
    end
  end

  // Storage entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .en     (store_write && (write_ptr == PTR_BITS'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= in_data;

    assign entry[i] = value;
  end

  // Oldest stored item, by an AND-OR over the entries since the pointer has unused codes
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++)
      stored_head = stored_head | ({WIDTH{read_ptr == PTR_BITS'(i)}} & entry[i]);
  end

  // Head register
  clock_gate u_head_gate (
    .clk    (clk),
    .en     (head_load),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= stored_empty ? in_data : stored_head;

endmodule
