deliberate test bug: the flag detects a centre of 4094 (bits 11 to 1 set, bit 0 clear) instead of 4095

--- a/build/highlight/rtl/skd_accumulate.sv
+++ b/build/highlight/rtl/skd_accumulate.sv
@@ -68,7 +68,7 @@
     if (valid[0])
       centre_1 <= in_centre_pixel;
 
-  assign centre_clipped = &centre_1;
+  assign centre_clipped = &{centre_1[11:1], ~centre_1[0]};
 
   // stage 2: totals, with the centre weight of 32768
   logic [32:0] num_total;
