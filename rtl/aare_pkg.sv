package aare_pkg;

  // Broadcast commands
  localparam logic [2:0] CMD_SEGMENT = 3'd0;
  localparam logic [2:0] CMD_CONFIG  = 3'd1;
  localparam logic [2:0] CMD_END     = 3'd2;
  localparam logic [2:0] CMD_STOP    = 3'd3;
  localparam logic [2:0] CMD_SCAN    = 3'd4;
  localparam logic [2:0] CMD_SCATTER = 3'd5;
  localparam logic [2:0] CMD_RESUME  = 3'd6;

  // Record bus item kinds
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_TILE   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  // Header kinds
  localparam logic [1:0] HDR_TILE     = 2'd0;
  localparam logic [1:0] HDR_SPAN     = 2'd1;
  localparam logic [1:0] HDR_PASS_END = 2'd2;

  // Status slot bits
  localparam int STS_CREDIT  = 0;
  localparam int STS_ENDED   = 1;
  localparam int STS_STOPPED = 2;
  localparam int STS_FULL    = 3;
  localparam int STS_BUSY    = 4;
  localparam int STS_RECORDS = 5;
  localparam int STS_READY   = 7;

  localparam int SLOT_BITS    = 67;
  localparam int RB_BITS      = 4 * SLOT_BITS;
  localparam int STATUS_BITS  = 8;
  localparam int SBC_BITS     = 4 * STATUS_BITS;

  localparam int SEG_QUEUE_DEPTH = 16;
  localparam int RB_QUEUE_DEPTH  = 16;
  localparam int DRAIN_CYCLES    = 16;

endpackage
