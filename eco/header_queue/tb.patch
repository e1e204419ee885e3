Bench of the header queue ECO: the model's queue of 32 entries and the cases written for it.
Written by make header-queue-patch from tb/ and tests/. Apply it with patch -p1 in a copy of both.
diff -ru a/tb/aare_ref_pkg.sv b/tb/aare_ref_pkg.sv
--- a/tb/aare_ref_pkg.sv
+++ b/tb/aare_ref_pkg.sv
@@ -6,7 +6,7 @@
   localparam int TILES       = 4096;
 
   // Header queue of the compactor and the rule of its scan
-  localparam int HEADER_QUEUE = 16;
+  localparam int HEADER_QUEUE = 32;
   localparam int SCAN_HEADROOM = 4;
 
   // SCAN_CYCLES of a scan with hdr_ready high is its steps, its stall cycles and this fill
diff -ru a/tests/cases/header_bound.txt b/tests/cases/header_bound.txt
--- a/tests/cases/header_bound.txt
+++ b/tests/cases/header_bound.txt
@@ -1,7 +1,7 @@
-# Passes at the scan's bound for a header queue of 16 entries. A step waits while the queue
+# Passes at the scan's bound for a header queue of 32 entries. A step waits while the queue
 # holds more than depth - 4 headers with those still in the scan's second stage, and the queue
 # sends one a cycle, so with hdr_ready high the scan never stalls while every run of n >= 2
-# steps followed by another step issues at most n + depth - 6 = n + 10 headers. A run one
+# steps followed by another step issues at most n + depth - 6 = n + 26 headers. A run one
 # header over stalls the steps after it by one cycle. Each header is a tile with one record
 # well inside it. For another queue, write the file with make header-cases DEPTH=N.
 #
@@ -14,16 +14,16 @@
 # segment x0 y0 x1 y1                 in u
 # pass name headers H peak P step S stalls C   ends the pass; the model must give these
 #
-# bound: 10 steps of two headers in band 5 from column 2 (20 headers), and 3 steps of four headers and one of 2 in band 10 from column 20 (14 headers)
-# 34 segments, 34 records (at most 14 in one lane), 1024 steps, 34 headers, backlog peak 12 at step 331, stall cycles 0/0/0/0/0 for depths 16/24/32/48/64
+# bound: 26 steps of two headers in band 5 from column 2 (52 headers), and 8 steps of four headers and one of 3 in band 10 from column 20 (35 headers)
+# 87 segments, 87 records (at most 35 in one lane), 1024 steps, 87 headers, backlog peak 28 at step 347, stall cycles 32/16/0/0/0 for depths 16/24/32/48/64
 #
-# over_run: 10 steps of two headers in band 5 from column 2 (20 headers), with a third header in its last step
-# 21 segments, 21 records (at most 10 in one lane), 1024 steps, 21 headers, backlog peak 13 at step 331, stall cycles 1/0/0/0/0 for depths 16/24/32/48/64
+# over_run: 26 steps of two headers in band 5 from column 2 (52 headers), with a third header in its last step
+# 53 segments, 53 records (at most 26 in one lane), 1024 steps, 53 headers, backlog peak 29 at step 347, stall cycles 17/9/1/0/0 for depths 16/24/32/48/64
 #
-# over_burst: 3 steps of four headers and one of 2 in band 10 from column 20 (14 headers), with one more header in its last step
-# 15 segments, 15 records (at most 4 in one lane), 1024 steps, 15 headers, backlog peak 13 at step 663, stall cycles 1/0/0/0/0 for depths 16/24/32/48/64
+# over_burst: 8 steps of four headers and one of 3 in band 10 from column 20 (35 headers), with one more header in its last step
+# 36 segments, 36 records (at most 9 in one lane), 1024 steps, 36 headers, backlog peak 29 at step 668, stall cycles 17/9/1/0/0 for depths 16/24/32/48/64
 
-depth 16
+depth 32
 
 window 0 0 64 64
 segment 572 5190 692 5270
@@ -46,6 +46,38 @@
 segment 2620 5446 2740 5526
 segment 2876 5190 2996 5270
 segment 2876 5446 2996 5526
+segment 3132 5190 3252 5270
+segment 3132 5446 3252 5526
+segment 3388 5190 3508 5270
+segment 3388 5446 3508 5526
+segment 3644 5190 3764 5270
+segment 3644 5446 3764 5526
+segment 3900 5190 4020 5270
+segment 3900 5446 4020 5526
+segment 4156 5190 4276 5270
+segment 4156 5446 4276 5526
+segment 4412 5190 4532 5270
+segment 4412 5446 4532 5526
+segment 4668 5190 4788 5270
+segment 4668 5446 4788 5526
+segment 4924 5190 5044 5270
+segment 4924 5446 5044 5526
+segment 5180 5190 5300 5270
+segment 5180 5446 5300 5526
+segment 5436 5190 5556 5270
+segment 5436 5446 5556 5526
+segment 5692 5190 5812 5270
+segment 5692 5446 5812 5526
+segment 5948 5190 6068 5270
+segment 5948 5446 6068 5526
+segment 6204 5190 6324 5270
+segment 6204 5446 6324 5526
+segment 6460 5190 6580 5270
+segment 6460 5446 6580 5526
+segment 6716 5190 6836 5270
+segment 6716 5446 6836 5526
+segment 6972 5190 7092 5270
+segment 6972 5446 7092 5526
 segment 5180 10310 5300 10390
 segment 5180 10566 5300 10646
 segment 5180 10822 5300 10902
@@ -60,7 +92,28 @@
 segment 5692 11078 5812 11158
 segment 5948 10310 6068 10390
 segment 5948 10566 6068 10646
-pass bound headers 34 peak 12 step 331 stalls 0
+segment 5948 10822 6068 10902
+segment 5948 11078 6068 11158
+segment 6204 10310 6324 10390
+segment 6204 10566 6324 10646
+segment 6204 10822 6324 10902
+segment 6204 11078 6324 11158
+segment 6460 10310 6580 10390
+segment 6460 10566 6580 10646
+segment 6460 10822 6580 10902
+segment 6460 11078 6580 11158
+segment 6716 10310 6836 10390
+segment 6716 10566 6836 10646
+segment 6716 10822 6836 10902
+segment 6716 11078 6836 11158
+segment 6972 10310 7092 10390
+segment 6972 10566 7092 10646
+segment 6972 10822 7092 10902
+segment 6972 11078 7092 11158
+segment 7228 10310 7348 10390
+segment 7228 10566 7348 10646
+segment 7228 10822 7348 10902
+pass bound headers 87 peak 28 step 347 stalls 0
 
 window 0 0 64 64
 segment 572 5190 692 5270
@@ -83,8 +136,40 @@
 segment 2620 5446 2740 5526
 segment 2876 5190 2996 5270
 segment 2876 5446 2996 5526
-segment 2876 5702 2996 5782
-pass over_run headers 21 peak 13 step 331 stalls 1
+segment 3132 5190 3252 5270
+segment 3132 5446 3252 5526
+segment 3388 5190 3508 5270
+segment 3388 5446 3508 5526
+segment 3644 5190 3764 5270
+segment 3644 5446 3764 5526
+segment 3900 5190 4020 5270
+segment 3900 5446 4020 5526
+segment 4156 5190 4276 5270
+segment 4156 5446 4276 5526
+segment 4412 5190 4532 5270
+segment 4412 5446 4532 5526
+segment 4668 5190 4788 5270
+segment 4668 5446 4788 5526
+segment 4924 5190 5044 5270
+segment 4924 5446 5044 5526
+segment 5180 5190 5300 5270
+segment 5180 5446 5300 5526
+segment 5436 5190 5556 5270
+segment 5436 5446 5556 5526
+segment 5692 5190 5812 5270
+segment 5692 5446 5812 5526
+segment 5948 5190 6068 5270
+segment 5948 5446 6068 5526
+segment 6204 5190 6324 5270
+segment 6204 5446 6324 5526
+segment 6460 5190 6580 5270
+segment 6460 5446 6580 5526
+segment 6716 5190 6836 5270
+segment 6716 5446 6836 5526
+segment 6972 5190 7092 5270
+segment 6972 5446 7092 5526
+segment 6972 5702 7092 5782
+pass over_run headers 53 peak 29 step 347 stalls 1
 
 window 0 0 64 64
 segment 5180 10310 5300 10390
@@ -102,4 +187,25 @@
 segment 5948 10310 6068 10390
 segment 5948 10566 6068 10646
 segment 5948 10822 6068 10902
-pass over_burst headers 15 peak 13 step 663 stalls 1
+segment 5948 11078 6068 11158
+segment 6204 10310 6324 10390
+segment 6204 10566 6324 10646
+segment 6204 10822 6324 10902
+segment 6204 11078 6324 11158
+segment 6460 10310 6580 10390
+segment 6460 10566 6580 10646
+segment 6460 10822 6580 10902
+segment 6460 11078 6580 11158
+segment 6716 10310 6836 10390
+segment 6716 10566 6836 10646
+segment 6716 10822 6836 10902
+segment 6716 11078 6836 11158
+segment 6972 10310 7092 10390
+segment 6972 10566 7092 10646
+segment 6972 10822 7092 10902
+segment 6972 11078 7092 11158
+segment 7228 10310 7348 10390
+segment 7228 10566 7348 10646
+segment 7228 10822 7348 10902
+segment 7228 11078 7348 11158
+pass over_burst headers 36 peak 29 step 668 stalls 1
