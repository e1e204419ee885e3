// Scan and scatter readout of the lane onto its record-bus slot. The scan
// sends every tile of the lane's rows in the window, one a cycle, and clears
// each counter word once its last tile in the window is read. The scatter
// sends the records of store 0, then store 1 and so on. Both end with an end
// item and send only while the compactor's input queue has given a credit.
module lane_readout
  import aare_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               lane_id,
  input  logic [5:0]               width_m1,
  input  logic [5:0]               height_m1,
  input  logic                     scan_start,
  input  logic                     scatter_start,
  input  logic                     credit_return,

  input  logic [WALKERS-1:0]       store_full,
  input  logic [WALKERS-1:0][7:0]  store_ptr,
  output logic [WALKERS-1:0]       store_read,
  output logic [7:0]               store_read_addr,
  output logic [WALKERS-1:0]       store_release,
  input  logic [WALKERS-1:0][63:0] store_rdata,

  output logic [3:0]               bank_read,
  output logic [6:0]               bank_read_addr,
  output logic [3:0]               bank_clear,
  output logic [6:0]               bank_clear_addr,
  input  logic [3:0][63:0]         bank_rdata,

  output logic                     item_valid,
  output logic [1:0]               item_kind,
  output logic [63:0]              item_data
);

  localparam int STORE_BITS = 2;

  // Credits of the compactor's input queue
  logic [4:0] credits;
  logic       credit_ok;
  logic       issue;

  assign credit_ok = (credits != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(RB_QUEUE_DEPTH);
    end else begin
      credits <= credits + {4'd0, credit_return} - {4'd0, issue};
    end
  end

  // Scan and scatter state
  logic                  scan_on;
  logic                  scan_tail;
  logic [3:0]            scan_j;
  logic [5:0]            scan_c;
  logic                  scatter_on;
  logic [STORE_BITS-1:0] scatter_store;
  logic [8:0]            scatter_addr;
  logic [8:0]            scatter_count;
  logic                  scatter_done;
  logic                  row_ok;
  logic                  last_col;

  assign row_ok = ({scan_j, lane_id} <= height_m1);
  assign last_col = (scan_c == width_m1);
  assign scatter_done = (32'(scatter_store) >= WALKERS);

  always_comb begin
    scatter_count = 9'd0;
    for (int w = 0; w < WALKERS; w++) begin
      if (scatter_store == STORE_BITS'(w)) begin
        scatter_count = {store_full[w], store_ptr[w]};
      end
    end
  end

  // Stores that hold records. The scatter skips an empty store, and moves on in the cycle that reads a
  // store's last record, so that records leave one a cycle across a change of store.
  logic [WALKERS-1:0]    store_used;
  logic [STORE_BITS-1:0] first_store;
  logic [STORE_BITS-1:0] next_store;
  logic                  scatter_last;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      store_used[w] = store_full[w] || (store_ptr[w] != 8'd0);
    end
    first_store = STORE_BITS'(WALKERS);
    next_store = STORE_BITS'(WALKERS);
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (store_used[w]) begin
        first_store = STORE_BITS'(w);
        if (STORE_BITS'(w) > scatter_store) begin
          next_store = STORE_BITS'(w);
        end
      end
    end
  end

  assign scatter_last = (scatter_addr + 9'd1 == scatter_count);

  // One item a cycle
  logic       next_valid;
  logic [1:0] next_kind;
  logic       next_zero;
  logic [1:0] next_bank;
  logic       next_half;
  logic       scatter_move;

  assign scatter_move = issue && !scan_on && !scatter_done && scatter_last;

  always_comb begin
    next_valid = 1'b0;
    next_kind = KIND_END;
    next_zero = 1'b1;
    next_bank = scan_c[2:1] + scan_j[1:0];
    next_half = scan_c[0];
    if (scan_on) begin
      next_valid = credit_ok;
      if (!scan_tail) begin
        next_kind = KIND_TILE;
        next_zero = !row_ok;
      end
    end else if (scatter_on) begin
      next_valid = credit_ok;
      if (!scatter_done) begin
        next_kind = KIND_RECORD;
        next_zero = 1'b0;
      end
    end
  end

  assign issue = next_valid;

  // Memory requests of the item
  assign bank_read_addr = {scan_j, scan_c[5:3]};
  assign bank_clear_addr = {scan_j, scan_c[5:3]};
  assign store_read_addr = scatter_addr[7:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = issue && next_kind == KIND_TILE && row_ok && next_bank == 2'(b);
      bank_clear[b] = bank_read[b] && (scan_c[0] || last_col);
    end
    for (int w = 0; w < WALKERS; w++) begin
      store_read[w] = issue && next_kind == KIND_RECORD && scatter_store == STORE_BITS'(w);
    end
  end

  // A store is released in the cycle after its last read, as the store's macro takes that read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_release <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        store_release[w] <= scatter_move && scatter_store == STORE_BITS'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_on <= 1'b0;
      scatter_on <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_on <= 1'b1;
      end else if (issue && scan_on && scan_tail) begin
        scan_on <= 1'b0;
      end
      if (scatter_start) begin
        scatter_on <= 1'b1;
      end else if (issue && !scan_on && scatter_done) begin
        scatter_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_tail <= 1'b0;
      scan_j <= 4'd0;
      scan_c <= 6'd0;
    end else if (issue && scan_on && !scan_tail) begin
      if (last_col) begin
        scan_c <= 6'd0;
        scan_j <= scan_j + 4'd1;
        scan_tail <= (scan_j == height_m1[5:2]);
      end else begin
        scan_c <= scan_c + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_start) begin
      scatter_store <= first_store;
      scatter_addr <= 9'd0;
    end else if (scatter_move) begin
      scatter_store <= next_store;
      scatter_addr <= 9'd0;
    end else if (issue && !scan_on && !scatter_done) begin
      scatter_addr <= scatter_addr + 9'd1;
    end
  end

  // Item descriptor, two cycles to the macro's read data
  logic                  issued_valid;
  logic [1:0]            issued_kind;
  logic                  issued_zero;
  logic [1:0]            issued_bank;
  logic                  issued_half;
  logic [STORE_BITS-1:0] issued_store;
  logic                  read_valid;
  logic [1:0]            read_kind;
  logic                  read_zero;
  logic [1:0]            read_bank;
  logic                  read_half;
  logic [STORE_BITS-1:0] read_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      read_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_kind <= next_kind;
      issued_zero <= next_zero;
      issued_bank <= next_bank;
      issued_half <= next_half;
      issued_store <= scatter_store;
    end
    if (issued_valid) begin
      read_kind <= issued_kind;
      read_zero <= issued_zero;
      read_bank <= issued_bank;
      read_half <= issued_half;
      read_store <= issued_store;
    end
  end

  // Item
  logic [63:0] bank_word;
  logic [63:0] store_word;

  always_comb begin
    bank_word = bank_rdata[0];
    for (int b = 1; b < 4; b++) begin
      if (read_bank == 2'(b)) begin
        bank_word = bank_rdata[b];
      end
    end
    store_word = store_rdata[0];
    for (int w = 1; w < WALKERS; w++) begin
      if (read_store == STORE_BITS'(w)) begin
        store_word = store_rdata[w];
      end
    end
  end

  assign item_valid = read_valid;
  assign item_kind = read_kind;

  always_comb begin
    if (read_kind == KIND_RECORD) begin
      item_data = store_word;
    end else if (read_kind == KIND_TILE && !read_zero) begin
      item_data = {32'd0, read_half ? bank_word[63:32] : bank_word[31:0]};
    end else begin
      item_data = 64'd0;
    end
  end

endmodule
