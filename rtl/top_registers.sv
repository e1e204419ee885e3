// Register port, shadow configuration and counters
//
// The request pins are registered first, so that the read multiplexer starts from flops rather than from
// the pins. A registered request is taken when no acknowledge is pending, and reg_ack follows in the next
// cycle with the read data. Writes land in the shadow copies at once, and the pass controller moves them
// into its active configuration when a pass starts. Counters read the value they held in the cycle in
// which the request was taken, and the segment counter counts each segment one cycle after it is accepted.
module top_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Shadow configuration
  output logic        pass_per_path,
  output logic [7:0]  origin_x,
  output logic [7:0]  origin_y,
  output logic [5:0]  width_m1,
  output logic [5:0]  height_m1,
  output logic [15:0] list_base,
  output logic        pass_end_write,

  // Status
  input  logic        lanes_ready,
  input  logic [1:0]  phase,
  input  logic        continuation,

  // Counter events
  input  logic        segment_accepted,
  input  logic [3:0]  records_added,
  input  logic        bin_busy,
  input  logic        scanning,
  input  logic        scan_finish,
  input  logic        header_sent,
  input  logic        pass_end_sent
);

  localparam logic [4:0] ADDR_CTRL = 5'd0;
  localparam logic [4:0] ADDR_ORIGIN = 5'd1;
  localparam logic [4:0] ADDR_SIZE = 5'd2;
  localparam logic [4:0] ADDR_LIST_BASE = 5'd3;
  localparam logic [4:0] ADDR_PASS_END = 5'd4;
  localparam logic [4:0] ADDR_STATUS = 5'd5;
  localparam logic [4:0] ADDR_PASSES = 5'd6;
  localparam logic [4:0] ADDR_SEGMENTS = 5'd7;
  localparam logic [4:0] ADDR_RECORDS = 5'd8;
  localparam logic [4:0] ADDR_BIN_CYCLES = 5'd9;
  localparam logic [4:0] ADDR_SCAN_CYCLES = 5'd10;
  localparam logic [4:0] ADDR_HEADERS = 5'd11;

  logic        request;
  logic        request_we;
  logic [4:0]  request_addr;
  logic [15:0] request_wdata;
  logic        ack_last;
  logic        segment_counted;

  logic        take;
  logic        write;
  logic        read;
  logic [31:0] read_value;

  logic [31:0] passes;
  logic [31:0] segments;
  logic [31:0] records;
  logic [31:0] bin_cycles;
  logic [31:0] scan_cycles;
  logic [31:0] headers;
  logic [31:0] scan_count;
  logic [31:0] header_count;

  // Request stage
  // A request is held through its acknowledge cycle and is still registered in the cycle after it, so
  // both of those cycles are closed to a new take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      request <= reg_req;
      ack_last <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  assign take = request & !reg_ack & !ack_last;
  assign write = take & request_we;
  assign read = take & !request_we;
  assign pass_end_write = write & (request_addr == ADDR_PASS_END);

  // Read data
  always_comb begin
    case (request_addr)
      ADDR_CTRL: read_value = {31'd0, pass_per_path};
      ADDR_ORIGIN: read_value = {16'd0, origin_y, origin_x};
      ADDR_SIZE: read_value = {18'd0, height_m1, 2'b00, width_m1};
      ADDR_LIST_BASE: read_value = {16'd0, list_base};
      ADDR_STATUS: read_value = {27'd0, continuation, 1'b0, phase, lanes_ready};
      ADDR_PASSES: read_value = passes;
      ADDR_SEGMENTS: read_value = segments;
      ADDR_RECORDS: read_value = records;
      ADDR_BIN_CYCLES: read_value = bin_cycles;
      ADDR_SCAN_CYCLES: read_value = scan_cycles;
      ADDR_HEADERS: read_value = headers;
      default: read_value = 32'd0;
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= take;
      reg_rdata <= read ? read_value : 32'd0;
    end
  end

  // Shadow configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_per_path <= 1'b0;
      origin_x <= 8'd0;
      origin_y <= 8'd0;
      width_m1 <= 6'd63;
      height_m1 <= 6'd63;
      list_base <= 16'd0;
    end else if (write) begin
      if (request_addr == ADDR_CTRL) begin
        pass_per_path <= request_wdata[0];
      end
      if (request_addr == ADDR_ORIGIN) begin
        origin_x <= request_wdata[7:0];
        origin_y <= request_wdata[15:8];
      end
      if (request_addr == ADDR_SIZE) begin
        width_m1 <= request_wdata[5:0];
        height_m1 <= request_wdata[13:8];
      end
      if (request_addr == ADDR_LIST_BASE) begin
        list_base <= request_wdata[15:0];
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes <= 32'd0;
      segments <= 32'd0;
      records <= 32'd0;
      bin_cycles <= 32'd0;
      scan_cycles <= 32'd0;
      headers <= 32'd0;
      scan_count <= 32'd0;
      header_count <= 32'd0;
      segment_counted <= 1'b0;
    end else begin
      segment_counted <= segment_accepted;
      if (segment_counted) begin
        segments <= segments + 32'd1;
      end
      records <= records + {28'd0, records_added};
      if (bin_busy) begin
        bin_cycles <= bin_cycles + 32'd1;
      end

      if (scan_finish) begin
        scan_cycles <= scan_count;
        scan_count <= 32'd0;
      end else if (scanning) begin
        scan_count <= scan_count + 32'd1;
      end

      if (pass_end_sent) begin
        passes <= passes + 32'd1;
        headers <= header_count;
        header_count <= 32'd0;
      end else if (header_sent) begin
        header_count <= header_count + 32'd1;
      end
    end
  end

endmodule
