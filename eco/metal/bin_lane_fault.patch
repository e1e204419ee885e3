--- a/rtl/bin_lane.sv
+++ b/rtl/bin_lane.sv
@@ -141,12 +141,14 @@
   logic scan_now;
   logic scatter_now;
   logic resume_now;
+  logic undefined_now;
 
   assign in_order = station_valid && (station_cmd == CMD_SEGMENT || station_cmd == CMD_CONFIG || station_cmd == CMD_END);
   assign stop_now = station_valid && station_cmd == CMD_STOP;
   assign scan_now = station_valid && station_cmd == CMD_SCAN;
   assign scatter_now = station_valid && station_cmd == CMD_SCATTER;
   assign resume_now = station_valid && station_cmd == CMD_RESUME;
+  assign undefined_now = station_valid && station_cmd == 3'd7;
 
   // A stop holds the queue, setup and walkers from the cycle in which it arrives
   logic stop_flag;
@@ -562,6 +564,8 @@
     .scan_start     (scan_now),
     .scatter_start  (scatter_now),
     .credit_return  (credit_station[0]),
+    .fault          (undefined_now || ((scan_now || scatter_now) && !cleared)),
+    .fault_clear    (config_pop),
     .store_full     (store_full),
     .store_ptr      (store_ptr),
     .store_read     (store_read),
--- a/rtl/lane_readout.sv
+++ b/rtl/lane_readout.sv
@@ -16,6 +16,8 @@
   input  logic                     scan_start,
   input  logic                     scatter_start,
   input  logic                     credit_return,
+  input  logic                     fault,
+  input  logic                     fault_clear,
 
   input  logic [WALKERS-1:0]       store_full,
   input  logic [WALKERS-1:0][7:0]  store_ptr,
@@ -173,6 +175,26 @@
     end
   end
 
+  // Protocol faults since the last configuration
+  // A credit beyond the queue's depth, or a scan or scatter command while the readout still runs, is
+  // counted with the lane's own faults; every end item carries the flag in bit 0.
+  logic fault_seen;
+  logic credit_fault;
+  logic start_fault;
+
+  assign credit_fault = credit_return && (credits == 5'(RB_QUEUE_DEPTH));
+  assign start_fault = (scan_start || scatter_start) && (scan_on || scatter_on);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fault_seen <= 1'b0;
+    end else if (fault || credit_fault || start_fault) begin
+      fault_seen <= 1'b1;
+    end else if (fault_clear) begin
+      fault_seen <= 1'b0;
+    end
+  end
+
   // Item descriptor, two cycles to the macro's read data
   logic                  issued_valid;
   logic [1:0]            issued_kind;
@@ -241,6 +263,8 @@
       item_data = store_word;
     end else if (read_kind == KIND_TILE && !read_zero) begin
       item_data = {32'd0, read_half ? bank_word[63:32] : bank_word[31:0]};
+    end else if (read_kind == KIND_END) begin
+      item_data = {63'd0, fault_seen};
     end else begin
       item_data = 64'd0;
     end
