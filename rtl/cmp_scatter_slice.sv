// Scatter slice of one lane, with the lane's two offset banks.
// Each record from the queue head reads its tile's slot, leaves with that slot through the list-write queue
// and writes the slot plus one back. A bank read of a word that is written in the same cycle returns the old
// word, so the slot is forwarded from the two writes that the read can't see yet.
module cmp_scatter_slice
  import aare_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        active,
  output logic        done,
  output logic        idle,

  input  logic        head_valid,
  input  logic [65:0] head_item,
  output logic        pop,
  output logic        record_pop,

  input  logic        scan_write,
  input  logic        scan_half,
  input  logic [6:0]  scan_word,
  input  logic [1:0]  scan_field,
  input  logic [15:0] scan_slot,

  output logic        lw_valid,
  input  logic        lw_ready,
  output logic [15:0] lw_slot,
  output logic [63:0] lw_record
);

  logic [1:0]  head_kind;
  logic [63:0] head_record;
  logic        end_pop;
  logic [2:0]  held;
  logic        beat;

  logic        fetch_clk;
  logic        fetch_valid;
  logic [63:0] fetch_record;
  logic [9:0]  fetch_tile;
  logic [63:0] read_word;
  logic [63:0] read_data [2];
  logic [15:0] stored_slot;
  logic [15:0] fetch_slot;

  logic        slot_clk;
  logic        slot_valid;
  logic [63:0] slot_record;
  logic [15:0] slot_value;
  logic [9:0]  slot_tile;
  logic [15:0] slot_next;

  logic        written_clk;
  logic        written_valid;
  logic [9:0]  written_tile;
  logic [15:0] written_next;

  logic        write_enable;
  logic        write_half;
  logic [6:0]  write_word;
  logic [1:0]  write_field;
  logic [15:0] write_value;
  logic [63:0] write_mask;

  // Queue head
  // Records in flight and in the list-write queue are held to its four places, so backpressure never
  // overfills it.
  assign head_kind = head_item[65:64];
  assign head_record = head_item[63:0];
  assign record_pop = active && !done && head_valid && (head_kind == KIND_RECORD) && !held[2];
  assign end_pop = active && !done && head_valid && (head_kind == KIND_END);
  assign pop = record_pop || end_pop;
  assign beat = lw_valid && lw_ready;
  assign idle = (held == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      held <= 3'd0;
    end else begin
      if (start)
        done <= 1'b0;
      else if (end_pop)
        done <= 1'b1;
      held <= held + 3'(record_pop) - 3'(beat);
    end
  end

  // Offset read
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      slot_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      fetch_valid <= record_pop;
      slot_valid <= fetch_valid;
      written_valid <= slot_valid;
    end
  end

  clock_gate u_fetch_gate (
    .clk    (clk),
    .en     (record_pop),
    .test_en(scan_en),
    .gclk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk)
    fetch_record <= head_record;

  // Tile within the slice: lane row from the row field, then the column
  assign fetch_tile = {fetch_record[63:60], fetch_record[57:52]};
  assign read_word = fetch_record[63] ? read_data[1] : read_data[0];
  assign stored_slot = read_word[16 * fetch_record[53:52] +: 16];

  always_comb begin
    if (slot_valid && (slot_tile == fetch_tile))
      fetch_slot = slot_next;
    else if (written_valid && (written_tile == fetch_tile))
      fetch_slot = written_next;
    else
      fetch_slot = stored_slot;
  end

  // Slot register
  clock_gate u_slot_gate (
    .clk    (clk),
    .en     (fetch_valid),
    .test_en(scan_en),
    .gclk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_record <= fetch_record;
    slot_value <= fetch_slot;
  end

  assign slot_tile = {slot_record[63:60], slot_record[57:52]};
  assign slot_next = slot_value + 16'd1;

  clock_gate u_written_gate (
    .clk    (clk),
    .en     (slot_valid),
    .test_en(scan_en),
    .gclk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_tile <= slot_tile;
    written_next <= slot_next;
  end

  // Offset banks, written by the scan or by the slot register
  assign write_enable = scan_write || slot_valid;
  assign write_half = scan_write ? scan_half : slot_record[63];
  assign write_word = scan_write ? scan_word : {slot_record[62:60], slot_record[57:54]};
  assign write_field = scan_write ? scan_field : slot_record[53:52];
  assign write_value = scan_write ? scan_slot : slot_next;

  always_comb begin
    for (int f = 0; f < 4; f++)
      write_mask[16 * f +: 16] = {16{write_field == 2'(f)}};
  end

  sram_1r1w_128x64 u_offset_bank0 (
    .clk  (clk),
    .ren  (record_pop && !head_record[63]),
    .raddr({head_record[62:60], head_record[57:54]}),
    .rdata(read_data[0]),
    .wen  (write_enable && !write_half),
    .waddr(write_word),
    .wdata({4{write_value}}),
    .wmask(write_mask)
  );

  sram_1r1w_128x64 u_offset_bank1 (
    .clk  (clk),
    .ren  (record_pop && head_record[63]),
    .raddr({head_record[62:60], head_record[57:54]}),
    .rdata(read_data[1]),
    .wen  (write_enable && write_half),
    .waddr(write_word),
    .wdata({4{write_value}}),
    .wmask(write_mask)
  );

  // List-write queue
  cmp_queue #(
    .WIDTH   (80),
    .PTR_BITS(2)
  ) u_list_queue (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (slot_valid),
    .in_data  ({slot_value, slot_record}),
    .out_valid(lw_valid),
    .out_ready(lw_ready),
    .out_data ({lw_slot, lw_record})
  );

endmodule
