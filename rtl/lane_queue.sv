// Segment queue of the lane, in order, one push and one pop a cycle
module lane_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic [WIDTH-1:0]    entry [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign head_data = entry[read_ptr];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk    (clk),
      .en     (push && (write_ptr == PTR_BITS'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

`ifndef SYNTHESIS
  // Checks judge only the cycles after this lane's own reset, since before it the state is unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The sender's credits keep the queue from overflowing
  overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count == (PTR_BITS + 1)'(DEPTH)));
  underflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty));
`endif

endmodule
