deliberate test bug: an unflagged result of 4095 is not clamped to 4094

--- a/build/highlight/rtl/skd_top.sv
+++ b/build/highlight/rtl/skd_top.sv
@@ -406,8 +406,6 @@
   always_comb
     if (clipped[8])
       marked_pixel = 12'd4095;
-    else if (&result_pixel[11:1])
-      marked_pixel = 12'd4094;
     else
       marked_pixel = result_pixel;
 
