deliberate test bug: the pair (1, 0) is left out of both sums, its products from num and its weight from den

--- a/build/highlight/rtl/skd_accumulate.sv
+++ b/build/highlight/rtl/skd_accumulate.sv
@@ -41,7 +41,7 @@
 
     always_comb begin
       sum = '0;
-      for (int p = g * PRODUCT_GROUP; p < (g + 1) * PRODUCT_GROUP && p < PAIRS; p++)
+      for (int p = g * PRODUCT_GROUP + (g == 0); p < (g + 1) * PRODUCT_GROUP && p < PAIRS; p++)
         sum += {1'b0, in_pair_products_high[p*22+:22], 7'd0} + 30'(in_pair_products_low[p*23+:23]);
     end
 
@@ -55,7 +55,7 @@
 
     always_comb begin
       sum = '0;
-      for (int p = g * WEIGHT_GROUP; p < (g + 1) * WEIGHT_GROUP && p < PAIRS; p++)
+      for (int p = g * WEIGHT_GROUP + (g == 0); p < (g + 1) * WEIGHT_GROUP && p < PAIRS; p++)
         sum += 18'(in_pair_weights[p*16+:16]);
     end
 
