--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -1,7 +1,7 @@
 package acq_pkg;
 
   // sizing
-  localparam int LANES = 4;
+  localparam int LANES = 3;
   localparam int BEATS = 128;
   localparam int BLOCKS = 20;
   localparam int MAX_INTERVALS = 64;
