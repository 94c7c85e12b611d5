--- a/rtl/acq_lane.sv
+++ b/rtl/acq_lane.sv
@@ -36,6 +36,7 @@
   logic input_clk;
   logic slice_clk;
   logic tag_clk;
+  logic cur_clk;
   logic prev_clk;
   logic diff_clk;
 
@@ -139,8 +140,15 @@
   end
 
   // current banks
+  acq_icg u_cur_gate (
+    .clk     (clk),
+    .enable  (cur_read | valid[4] | rst),
+    .scan_en (scan_en),
+    .gclk    (cur_clk)
+  );
+
   acq_ram u_cur0 (
-    .clk        (clk),
+    .clk        (cur_clk),
     .read_en    (cur_read),
     .read_addr  (slice_flags.beat),
     .read_data  (cur_data0),
@@ -150,7 +158,7 @@
   );
 
   acq_ram u_cur1 (
-    .clk        (clk),
+    .clk        (cur_clk),
     .read_en    (cur_read),
     .read_addr  (slice_flags.beat),
     .read_data  (cur_data1),
