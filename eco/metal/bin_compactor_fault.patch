--- a/rtl/bin_compactor.sv
+++ b/rtl/bin_compactor.sv
@@ -84,6 +84,8 @@
   logic [1:0]       offset_field;
   logic [3:0][15:0] offset_slot;
 
+  logic [3:0]       lane_fault;
+
   // Chains are stitched after synthesis, and the window height is not needed because lanes send zero tiles
   // for rows outside the window.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -115,6 +117,9 @@
       .out_data (head_item[k])
     );
 
+    // A lane flags its protocol faults in bit 0 of its end items, read at the queue's head register.
+    assign lane_fault[k] = head_valid[k] && (head_kind[k] == KIND_END) && head_item[k][0];
+
     assign head_kind[k] = head_item[k][65:64];
     assign head_tile[k] = head_item[k][31:0];
     assign queue_pop[k] = scan_pop || slice_pop[k];
@@ -273,6 +278,7 @@
     .ctl_base      (ctl_base),
     .ctl_cont      (ctl_cont),
     .ctl_stopped   (ctl_stopped),
+    .lane_fault    (lane_fault),
     .command       (command),
     .scan_start    (scan_start),
     .scatter_start (scatter_start),
--- a/rtl/cmp_pass_control.sv
+++ b/rtl/cmp_pass_control.sv
@@ -12,6 +12,7 @@
   input  logic [15:0] ctl_base,
   input  logic        ctl_cont,
   input  logic        ctl_stopped,
+  input  logic [3:0]  lane_fault,
   output logic        command,
   output logic        scan_start,
   output logic        scatter_start,
@@ -106,10 +107,24 @@
       records <= records + 16'(popped);
   end
 
+  // Faults since the last pass-end header
+  // A lane's flagged end item, or a scan command while the scatter still runs, sets the flag, and the
+  // pass-end header takes it as it leaves.
+  logic fault;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      fault <= 1'b0;
+    else if ((lane_fault != 4'd0) || (scan_start && scatter_active))
+      fault <= 1'b1;
+    else if (final_taken)
+      fault <= 1'b0;
+  end
+
   // Pass-end header
   // It waits until every slice has taken its end item and every record has left on its channel, so that it
   // follows the last list-write beat of the pass.
   assign final_valid = scatter_active && (slice_done == 4'hf) && (slice_idle == 4'hf) && (header_count == 6'd0);
-  assign final_data = {HDR_PASS_END, cont, stopped, 12'd0, records, header_total, base};
+  assign final_data = {HDR_PASS_END, cont, stopped, fault, 11'd0, records, header_total, base};
 
 endmodule
