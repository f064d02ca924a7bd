deliberate test bug: the filter window takes its rows one row off centre, the column's rows 2 to 6 at R = 2 in place of 1 to 5

--- a/build/highlight/rtl/skd_top.sv
+++ b/build/highlight/rtl/skd_top.sv
@@ -294,7 +294,7 @@
     .reset(core_reset),
     .scan_en(scan_en),
     .in_valid(step_valid),
-    .in_data({step_tlast, step_tuser, step_produce, column[(3-RADIUS)*PIXEL_BITS +: KERNEL*PIXEL_BITS]}),
+    .in_data({step_tlast, step_tuser, step_produce, column[(4-RADIUS)*PIXEL_BITS +: KERNEL*PIXEL_BITS]}),
     .out_valid(delayed_valid),
     .out_data({delayed_tlast, delayed_tuser, delayed_produce, delayed_column})
   );
