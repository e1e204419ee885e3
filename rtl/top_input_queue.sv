// Segment input register and queue
//
// Every accepted segment lands in the input register, which the broadcast stage reads directly while the
// queue is empty. A segment that can't be broadcast in its first cycle moves on into a four-entry queue.
// seg_ready is a register that counts the input register as an occupied entry. It drops a cycle early,
// and a segment in the input register always finds room in the queue.
module top_input_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_path_end,
  output logic        accepted,
  output logic [2:0]  held,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_path_end,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic                   input_valid;
  logic [64:0]            input_entry;
  logic                   input_clk;
  logic [DEPTH-1:0][64:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic [3:0]             occupied_next;
  logic                   queue_empty;
  logic                   push;
  logic                   pop_entry;
  logic [64:0]            head_entry;

  assign accepted = seg_valid & seg_ready;

  // Head of the queue, or the input register when the queue is empty
  assign queue_empty = (count == 3'd0);
  assign head_entry = queue_empty ? input_entry : entry[read_pointer];
  assign head_valid = queue_empty ? input_valid : 1'b1;
  assign head_data = head_entry[63:0];
  assign head_path_end = head_entry[64];

  // Queue moves
  assign pop_entry = pop & !queue_empty;
  assign push = input_valid & !(pop & queue_empty);
  assign count_next = count + {2'b00, push} - {2'b00, pop_entry};
  assign occupied_next = {1'b0, count_next} + {3'b000, accepted};
  assign held = count + {2'b00, input_valid} + {2'b00, accepted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      seg_ready <= 1'b0;
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      input_valid <= accepted;
      seg_ready <= enable & (occupied_next < 4'(DEPTH));
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Input register
  clock_gate u_gate_input (
    .clk    (clk),
    .en     (accepted),
    .test_en(scan_en),
    .gclk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry <= {seg_path_end, seg_data};
  end

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] data;

    clock_gate u_gate (
      .clk    (clk),
      .en     (push & (write_pointer == 2'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= input_entry;
    end

    assign entry[i] = data;
  end

endmodule
