--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -21,7 +21,8 @@
   output logic [511:0] symbols,
   input  logic         busy,
   input  logic         accepting,
-  input  logic         reporting
+  input  logic         reporting,
+  input  logic         report_done
 );
 
   import acq_pkg::*;
@@ -44,6 +45,7 @@
   logic [127:0] pilot_b_padded;
   logic config_clk;
   logic tag_clk;
+  logic done;
 
   acq_sync u_request_sync (
     .clk (clk),
@@ -81,7 +83,7 @@
   always_comb begin
     read_value = '0;
     if (is_status) begin
-      read_value = {29'd0, reporting, accepting, busy};
+      read_value = {28'd0, done, reporting, accepting, busy};
     end else if (is_config) begin
       read_value = {8'd0, diff_shift, coh_shift, 1'b0, intervals, 1'b0, phase0};
     end else if (is_tag) begin
@@ -119,6 +121,15 @@
     end
   end
 
+  // pass completed with its whole report
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      done <= 1'b0;
+    end else if (report_done) begin
+      done <= 1'b1;
+    end
+  end
+
   // configuration
   acq_icg u_config_gate (
     .clk     (clk),
--- a/rtl/e5acq.sv
+++ b/rtl/e5acq.sv
@@ -133,7 +133,8 @@
     .symbols     (symbols),
     .busy        (busy),
     .accepting   (ready),
-    .reporting   (reporting)
+    .reporting   (reporting),
+    .report_done (report_done)
   );
 
   // pass control and signs
