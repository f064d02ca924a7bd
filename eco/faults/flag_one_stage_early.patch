deliberate test bug: the clipped flag has seven flip-flops, so it meets the result one cycle early

--- a/build/highlight/rtl/skd_top.sv
+++ b/build/highlight/rtl/skd_top.sv
@@ -395,16 +395,16 @@
   // The flag has neither enable nor reset, because the pipeline from the
   // centre register to the result register never stalls and only a valid
   // result reads it. Its eighth stage is aligned with the result register.
-  logic [8:1] clipped;
+  logic [7:1] clipped;
   logic [PIXEL_BITS-1:0] marked_pixel;
 
   always_ff @(posedge clk)
-    clipped <= {clipped[7:1], centre_clipped};
+    clipped <= {clipped[6:1], centre_clipped};
 
   // force and clamp
   // An output of 4095 marks a clipped input, so an unflagged 4095 leaves as 4094.
   always_comb
-    if (clipped[8])
+    if (clipped[7])
       marked_pixel = 12'd4095;
     else if (&result_pixel[11:1])
       marked_pixel = 12'd4094;
