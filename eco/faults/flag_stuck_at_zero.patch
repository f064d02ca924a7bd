deliberate test bug: the clipped flag is stuck at 0, so no clipped pixel is forced to 4095

--- a/build/highlight/rtl/skd_top.sv
+++ b/build/highlight/rtl/skd_top.sv
@@ -399,7 +399,7 @@
   logic [PIXEL_BITS-1:0] marked_pixel;
 
   always_ff @(posedge clk)
-    clipped <= {clipped[7:1], centre_clipped};
+    clipped <= {clipped[7:1], 1'b0};
 
   // force and clamp
   // An output of 4095 marks a clipped input, so an unflagged 4095 leaves as 4094.
