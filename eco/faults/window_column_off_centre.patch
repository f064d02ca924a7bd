deliberate test bug: the filter window holds KERNEL columns in place of RADIUS + 4, so at R = 2 its centre is one column (one cycle) off the centre of its coefficients

--- a/build/highlight/rtl/skd_top.sv
+++ b/build/highlight/rtl/skd_top.sv
@@ -30,7 +30,7 @@
 
   import skd_pkg::*;
 
-  localparam int FILTER_COLUMNS = RADIUS + 4;
+  localparam int FILTER_COLUMNS = KERNEL;
   localparam int COLUMN_DELAY = TENSOR_LATENCY + STEER_LATENCY;
   localparam int SIDE_DELAY = WEIGHTS_LATENCY + ACCUMULATE_LATENCY + NORMALIZE_LATENCY;
 
