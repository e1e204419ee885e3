// Pass controller, lane credits and the segment broadcast register
//
// A new pass opens with a configuration command once its first segment stands at the head of the input
// queue, and a pass that continues a stopped one opens with a resume command. Segments are broadcast until
// an end or stop command closes the pass. After a fixed drain count the controller waits for the lanes'
// ended or stopped flags, then runs the compactor's scan and scatter. Every in-order command takes one
// credit from each lane's segment queue, and the lanes' status slots come back through one register at
// the output of lane 0.
module top_pass_control
  import aare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Shadow configuration and host requests
  input  logic        pass_per_path,
  input  logic [7:0]  origin_x,
  input  logic [7:0]  origin_y,
  input  logic [5:0]  width_m1,
  input  logic [5:0]  height_m1,
  input  logic [15:0] list_base,
  input  logic        pass_end_write,

  // Input queue
  input  logic [2:0]  held,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_path_end,
  output logic        pop,

  // Lane buses
  output logic        sb_valid,
  output logic [2:0]  sb_cmd,
  output logic [63:0] sb_data,
  input  logic [SBC_BITS-1:0] sbc,

  // Compactor control
  output logic        ctl_valid,
  output logic [1:0]  ctl_cmd,
  output logic [5:0]  ctl_width_m1,
  output logic [5:0]  ctl_height_m1,
  output logic [15:0] ctl_base,
  output logic        ctl_cont,
  output logic        ctl_stopped,
  input  logic        sts_scan_done,
  input  logic        sts_pass_done,

  // Status and counter events
  output logic        lanes_ready,
  output logic [1:0]  phase,
  output logic        continuation,
  output logic [3:0]  records_added,
  output logic        bin_busy,
  output logic        scanning,
  output logic        scan_finish
);

  typedef enum logic [2:0] {
    STATE_START,
    STATE_BIN,
    STATE_DRAIN,
    STATE_SCAN,
    STATE_SCATTER
  } state_t;

  localparam logic [4:0] CREDITS_RESET = 5'(SEG_QUEUE_DEPTH);
  localparam logic [4:0] DRAIN_RESET = 5'(DRAIN_CYCLES);

  state_t      state;
  state_t      state_next;
  logic [31:0] lane_status;
  logic        scan_done;
  logic        pass_done;

  logic [3:0]  lane_credit;
  logic [3:0]  lane_ended;
  logic [3:0]  lane_stopped;
  logic [3:0]  lane_full;
  logic [3:0]  lane_busy;
  logic [3:0]  lane_ready;
  logic [3:0][1:0] lane_records;

  logic [3:0][4:0] credit;
  logic [3:0]  credit_available;
  logic        credit_ok;

  logic [4:0]  end_mark;
  logic [4:0]  write_mark;
  logic [4:0]  marked;
  logic        unended;
  logic        end_sent;
  logic        stopped;
  logic [4:0]  drain_count;
  logic        drain_done;
  logic        any_full;
  logic        all_ended;
  logic        all_stopped;
  logic        drain_flags;

  logic        active_pass_per_path;
  logic [5:0]  active_width_m1;
  logic [5:0]  active_height_m1;
  logic [15:0] active_list_base;

  logic        issue_config;
  logic        issue_segment;
  logic        issue_end;
  logic        issue_stop;
  logic        issue_scan;
  logic        issue_scatter;
  logic        issue_resume;
  logic        issue_any;
  logic        take_credit;
  logic [2:0]  command;
  logic        path_end_hit;
  logic        pass_complete;
  logic        load_data;
  logic [63:0] config_word;
  logic        data_clk;

  // Lane status slots, slot k from lane k
  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign lane_credit[k] = lane_status[STATUS_BITS * k + STS_CREDIT];
    assign lane_ended[k] = lane_status[STATUS_BITS * k + STS_ENDED];
    assign lane_stopped[k] = lane_status[STATUS_BITS * k + STS_STOPPED];
    assign lane_full[k] = lane_status[STATUS_BITS * k + STS_FULL];
    assign lane_busy[k] = lane_status[STATUS_BITS * k + STS_BUSY];
    assign lane_records[k] = lane_status[STATUS_BITS * k + STS_RECORDS +: 2];
    assign lane_ready[k] = lane_status[STATUS_BITS * k + STS_READY];
    assign credit_available[k] = (credit[k] != 5'd0);
  end

  assign credit_ok = &credit_available;
  assign any_full = |lane_full;
  assign all_stopped = &lane_stopped;
  assign all_ended = &lane_ended;
  assign drain_done = (drain_count == 5'd0);
  assign drain_flags = stopped ? all_stopped : all_ended;

  // Command choice
  always_comb begin
    issue_config = 1'b0;
    issue_segment = 1'b0;
    issue_end = 1'b0;
    issue_stop = 1'b0;
    issue_scan = 1'b0;
    issue_scatter = 1'b0;
    issue_resume = 1'b0;
    state_next = state;
    case (state)
      // A new pass needs no credit check, because every lane has taken the end command of the pass
      // before, so all credits are back. The configuration leaves at the edge that accepts the pass's
      // first segment, which then follows it from the input register without losing a cycle.
      STATE_START: begin
        if (continuation) begin
          issue_resume = 1'b1;
          state_next = end_sent ? STATE_DRAIN : STATE_BIN;
        end else if (held != 3'd0) begin
          issue_config = 1'b1;
          state_next = STATE_BIN;
        end
      end
      STATE_BIN: begin
        if (any_full) begin
          issue_stop = 1'b1;
          state_next = STATE_DRAIN;
        end else if (end_mark[0]) begin
          if (credit_ok) begin
            issue_end = 1'b1;
            state_next = STATE_DRAIN;
          end
        end else begin
          issue_segment = head_valid & credit_ok;
        end
      end
      STATE_DRAIN: begin
        if (drain_done & drain_flags) begin
          issue_scan = 1'b1;
          state_next = STATE_SCAN;
        end else if (!stopped & any_full) begin
          issue_stop = 1'b1;
        end
      end
      STATE_SCAN: begin
        if (scan_done) begin
          issue_scatter = 1'b1;
          state_next = STATE_SCATTER;
        end
      end
      STATE_SCATTER: begin
        if (pass_done) begin
          state_next = STATE_START;
        end
      end
      default: begin
        state_next = STATE_START;
      end
    endcase
  end

  always_comb begin
    command = CMD_SEGMENT;
    if (issue_config) begin
      command = CMD_CONFIG;
    end else if (issue_end) begin
      command = CMD_END;
    end else if (issue_stop) begin
      command = CMD_STOP;
    end else if (issue_scan) begin
      command = CMD_SCAN;
    end else if (issue_scatter) begin
      command = CMD_SCATTER;
    end else if (issue_resume) begin
      command = CMD_RESUME;
    end
  end

  assign issue_any = issue_config | issue_segment | issue_end | issue_stop | issue_scan | issue_scatter | issue_resume;
  assign take_credit = issue_config | issue_segment | issue_end;
  assign pop = issue_segment;
  assign pass_complete = (state == STATE_SCATTER) & pass_done;

  // End marks
  // Bit 0 owes an end command behind the last broadcast segment, and bit i one behind the i-th of the up to
  // four segments held in the input queue. A PASS_END write marks the youngest segment accepted up to its
  // edge, and the marks move with the queue, so they hold across stops and continuations. unended is low
  // once an end command covers the last broadcast segment, and a write then marks nothing.
  for (genvar i = 0; i < 5; i++) begin : g_write_mark
    assign write_mark[i] = pass_end_write & (held == 3'(i));
  end

  assign marked = end_mark | (write_mark & {4'b1111, unended});
  assign path_end_hit = issue_segment & head_path_end & active_pass_per_path;

  // Controller state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_START;
      lane_status <= '0;
      scan_done <= 1'b0;
      pass_done <= 1'b0;
      lanes_ready <= 1'b0;
      end_mark <= 5'b00000;
      unended <= 1'b0;
      end_sent <= 1'b0;
      stopped <= 1'b0;
      continuation <= 1'b0;
      drain_count <= 5'd0;
    end else begin
      state <= state_next;
      lane_status <= sbc;
      scan_done <= sts_scan_done;
      pass_done <= sts_pass_done;
      if (&lane_ready) begin
        lanes_ready <= 1'b1;
      end

      if (pop) begin
        end_mark <= {1'b0, marked[4:2], marked[1] | path_end_hit};
      end else begin
        end_mark <= {marked[4:1], marked[0] & !issue_end};
      end

      if (issue_segment) begin
        unended <= 1'b1;
      end else if (issue_end) begin
        unended <= 1'b0;
      end

      if (issue_end) begin
        end_sent <= 1'b1;
      end else if (pass_complete & !stopped) begin
        end_sent <= 1'b0;
      end

      if (issue_stop) begin
        stopped <= 1'b1;
      end else if (pass_complete) begin
        stopped <= 1'b0;
      end

      if (pass_complete) begin
        continuation <= stopped;
      end

      if (issue_end | issue_stop | (issue_resume & end_sent)) begin
        drain_count <= DRAIN_RESET;
      end else if (!drain_done) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  // Credits
  for (genvar k = 0; k < 4; k++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[k] <= CREDITS_RESET;
      end else begin
        credit[k] <= credit[k] + {4'b0000, lane_credit[k]} - {4'b0000, take_credit};
      end
    end
  end

  // Active configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_pass_per_path <= 1'b0;
      active_width_m1 <= 6'd63;
      active_height_m1 <= 6'd63;
      active_list_base <= 16'd0;
    end else if (issue_config) begin
      active_pass_per_path <= pass_per_path;
      active_width_m1 <= width_m1;
      active_height_m1 <= height_m1;
      active_list_base <= list_base;
    end
  end

  // Broadcast register
  assign config_word = {34'd0, height_m1, 2'b00, width_m1, origin_y, origin_x};
  assign load_data = issue_config | issue_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_cmd <= CMD_SEGMENT;
    end else begin
      sb_valid <= issue_any;
      sb_cmd <= command;
    end
  end

  clock_gate u_gate_broadcast (
    .clk    (clk),
    .en     (load_data),
    .test_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sb_data <= issue_config ? config_word : head_data;
  end

  // Compactor commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_cmd <= 2'b00;
    end else begin
      ctl_valid <= issue_scan | issue_scatter;
      ctl_cmd <= {issue_scatter, issue_scan};
    end
  end

  assign ctl_width_m1 = active_width_m1;
  assign ctl_height_m1 = active_height_m1;
  assign ctl_base = active_list_base;
  assign ctl_cont = continuation;
  assign ctl_stopped = stopped;

  // Status and counter events
  always_comb begin
    case (state)
      STATE_DRAIN: phase = 2'd1;
      STATE_SCAN: phase = 2'd2;
      STATE_SCATTER: phase = 2'd3;
      default: phase = 2'd0;
    endcase
  end

  // Register the records sum to keep it off the counter's carry path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_added <= 4'd0;
    end else begin
      records_added <= {2'b00, lane_records[0]} + {2'b00, lane_records[1]} + {2'b00, lane_records[2]} + {2'b00, lane_records[3]};
    end
  end

  assign bin_busy = (|lane_busy) & !phase[1];
  assign scanning = (state == STATE_SCAN) & !scan_done;
  assign scan_finish = issue_scatter;

endmodule
