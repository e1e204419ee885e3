--- a/rtl/bin_compactor.sv
+++ b/rtl/bin_compactor.sv
@@ -70,7 +70,7 @@
   logic [3:0]       slice_done;
   logic [3:0]       slice_idle;
 
-  logic [4:0]       header_count;
+  logic [5:0]       header_count;
   logic [3:0]       header_valid;
   logic [3:0][60:0] header_data;
   logic [15:0]      header_total;
--- a/rtl/cmp_header_queue.sv
+++ b/rtl/cmp_header_queue.sv
@@ -1,6 +1,6 @@
 // Header queue of the compactor.
-// Up to four headers a cycle enter in lane order and one leaves through the output register. The 16 entries
-// form four banks by the low bits of their position, so that the headers of one cycle always land in
+// Up to four headers a cycle enter in lane order and one leaves through the output register. The 32 entries
+// form four banks of eight by the low bits of their position, so that the headers of one cycle always land in
 // different banks. The pass-end header goes straight to the output register once the entries are empty.
 module cmp_header_queue (
   input  logic             clk,
@@ -9,7 +9,7 @@
 
   input  logic [3:0]       push_valid,
   input  logic [3:0][60:0] push_data,
-  output logic [4:0]       count,
+  output logic [5:0]       count,
 
   input  logic             cont,
   input  logic             final_valid,
@@ -21,14 +21,16 @@
   output logic [63:0]      hdr_data
 );
 
-  logic [3:0]       write_ptr;
-  logic [3:0]       read_ptr;
+  logic [4:0]       write_ptr;
+  logic [4:0]       read_ptr;
   logic [2:0]       pushed;
   logic [3:0][1:0]  target;
   logic [3:0]       bank_write;
-  logic [3:0][1:0]  bank_row;
+  logic [3:0][2:0]  bank_row;
   logic [3:0][60:0] bank_data;
-  logic [60:0]      entry [16];
+  logic [60:0]      entry [32];
+  logic [60:0]      head_low;
+  logic [60:0]      head_high;
   logic [60:0]      head;
   logic             head_free;
   logic             store_read;
@@ -56,7 +58,7 @@
           bank_data[b] = bank_data[b] | push_data[k];
         end
       end
-      bank_row[b] = write_ptr[3:2] + 2'(2'(b) < write_ptr[1:0]);
+      bank_row[b] = write_ptr[4:2] + 3'(2'(b) < write_ptr[1:0]);
     end
   end
 
@@ -64,13 +66,13 @@
   // They leave out the upper kind bit, the continuation bit and bit 0, which are the same for every tile and
   // span header of a pass.
   for (genvar b = 0; b < 4; b++) begin : g_bank
-    for (genvar r = 0; r < 4; r++) begin : g_row
+    for (genvar r = 0; r < 8; r++) begin : g_row
       logic entry_clk;
       logic [60:0] value;
 
       clock_gate u_gate (
         .clk    (clk),
-        .en     (bank_write[b] && (bank_row[b] == 2'(r))),
+        .en     (bank_write[b] && (bank_row[b] == 3'(r))),
         .test_en(scan_en),
         .gclk   (entry_clk)
       );
@@ -84,27 +86,31 @@
 
   // Pointers and fill
   assign head_free = !hdr_valid || hdr_ready;
-  assign store_read = head_free && (count != 5'd0);
-  assign final_taken = head_free && (count == 5'd0) && final_valid;
+  assign store_read = head_free && (count != 6'd0);
+  assign final_taken = head_free && (count == 6'd0) && final_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      write_ptr <= 4'd0;
-      read_ptr <= 4'd0;
-      count <= 5'd0;
+      write_ptr <= 5'd0;
+      read_ptr <= 5'd0;
+      count <= 6'd0;
       hdr_valid <= 1'b0;
     end else begin
-      write_ptr <= write_ptr + 4'(pushed);
+      write_ptr <= write_ptr + 5'(pushed);
       if (store_read)
-        read_ptr <= read_ptr + 4'd1;
-      count <= count + 5'(pushed) - 5'(store_read);
+        read_ptr <= read_ptr + 5'd1;
+      count <= count + 6'(pushed) - 6'(store_read);
       if (head_free)
         hdr_valid <= store_read || final_valid;
     end
   end
 
   // Output register
-  assign head = entry[read_ptr];
+  // Rows 0 to 3 and rows 4 to 7 are chosen apart before the last choice by the pointer's top bit, so that
+  // each half's multiplexer can stand beside its own entries.
+  assign head_low = entry[{1'b0, read_ptr[3:0]}];
+  assign head_high = entry[{1'b1, read_ptr[3:0]}];
+  assign head = read_ptr[4] ? head_high : head_low;
 
   clock_gate u_out_gate (
     .clk    (clk),
--- a/rtl/cmp_pass_control.sv
+++ b/rtl/cmp_pass_control.sv
@@ -23,7 +23,7 @@
   input  logic [3:0]  slice_done,
   input  logic [3:0]  slice_idle,
   input  logic [3:0]  record_pop,
-  input  logic [4:0]  header_count,
+  input  logic [5:0]  header_count,
   input  logic [15:0] header_total,
 
   output logic        final_valid,
@@ -109,7 +109,7 @@
   // Pass-end header
   // It waits until every slice has taken its end item and every record has left on its channel, so that it
   // follows the last list-write beat of the pass.
-  assign final_valid = scatter_active && (slice_done == 4'hf) && (slice_idle == 4'hf) && (header_count == 5'd0);
+  assign final_valid = scatter_active && (slice_done == 4'hf) && (slice_idle == 4'hf) && (header_count == 6'd0);
   assign final_data = {HDR_PASS_END, cont, stopped, 12'd0, records, header_total, base};
 
 endmodule
--- a/rtl/cmp_scan.sv
+++ b/rtl/cmp_scan.sv
@@ -20,7 +20,7 @@
   input  logic [3:0][31:0] head_tile,
   output logic             pop,
 
-  input  logic [4:0]       header_count,
+  input  logic [5:0]       header_count,
   output logic [3:0]       header_valid,
   output logic [3:0][60:0] header_data,
   output logic [15:0]      header_total,
@@ -85,7 +85,7 @@
   end
 
   // The headers of the step in the second stage are not yet in the queue, so they count as taken.
-  assign room = ({1'b0, header_count} + {3'b0, write_headers}) <= 6'd12;
+  assign room = ({1'b0, header_count} + {4'b0, write_headers}) <= 7'd28;
   assign step = active && tiles_ready && room;
   assign finish = active && ends_ready;
   assign pop = step || finish;
