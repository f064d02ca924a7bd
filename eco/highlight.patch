diff --git a/model/skd_arith.py b/model/skd_arith.py
index e464748..8a5ac2a 100644
--- a/model/skd_arith.py
+++ b/model/skd_arith.py
@@ -7,6 +7,8 @@ TABLE = [32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
 
 CENTRE_WEIGHT = 32768
 
+CLIPPED = 4095
+
 
 def bitlen(value):
     return value.bit_length()
@@ -114,6 +116,14 @@ def pair_weight(a, b, c, dx, dy):
     return weight(a, b, c, dx, dy)
 
 
+def mark_highlight(result, centre):
+    """An output of 4,095 marks a clipped input: a clipped centre leaves as 4,095,
+    and any other result is held to 4,094."""
+    if centre == CLIPPED:
+        return CLIPPED
+    return min(result, CLIPPED - 1)
+
+
 def filter_pixel(grid, x, y, config, radius=3):
     j11, j22, j12 = tensor(grid, x, y)
     a, b, c, _ = steer(j11, j22, j12, config["strength"], config["clamp"], config["eps"])
@@ -124,7 +134,7 @@ def filter_pixel(grid, x, y, config, radius=3):
         pp = grid(x + dx, y + dy) + grid(x - dx, y - dy)
         num += w * pp
         den += 2 * w
-    return min((2 * num + den) // (2 * den), 4095)
+    return mark_highlight(min((2 * num + den) // (2 * den), 4095), grid(x, y))
 
 
 def replicated(frame):
diff --git a/model/skd_model.py b/model/skd_model.py
index 0b4e3be..96eb9d2 100644
--- a/model/skd_model.py
+++ b/model/skd_model.py
@@ -324,7 +324,9 @@ def filter_frame_fast(frame, config, radius=3, counters=None):
         den = den + 2 * w
     if counters is not None:
         counters["q_saturated"] = counters.get("q_saturated", 0) + negative
-    return np.minimum((2 * num + den) // (2 * den), 4095)
+    result = np.minimum((2 * num + den) // (2 * den), 4095)
+    clipped = skd_arith.CLIPPED
+    return np.where(frame == clipped, clipped, np.minimum(result, clipped - 1))
 
 
 def read_beats(path):
diff --git a/model/test_model.py b/model/test_model.py
index f7adb9c..8a42ec3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -162,7 +162,7 @@ def test_centre_weight():
     assert skd_arith.weight(1008, 0, 1008, 2, 0) == 0
     den = 32768 + 2 * (2 * 2138 + 2 * 139)
     assert den == 41876
-    for value, expected in ((100, 78), (4095, 3204)):
+    for value, expected in ((100, 78), (4094, 3204)):
         frame = [[0] * 16 for _ in range(16)]
         frame[8][8] = value
         config = {"strength": 63, "clamp": 48, "eps": 4095}
@@ -367,6 +367,83 @@ def test_output_never_exceeds_full_scale():
     assert release_one_frame(frame, small_config(strength=0, eps=0)) == frame
 
 
+# clipped highlights
+
+def highlight_frame(frame, config):
+    """The filtered frame of release 1.4, which filtered as release 1.0 at STRENGTH 1 and
+    above, and the model's, from both paths."""
+    before = np.array(release_one_frame(frame.tolist(), config))
+    fast = skd_model.filter_frame_fast(frame, config)
+    assert fast.tolist() == skd_arith.filter_frame(frame.tolist(), config.arith())
+    return before, fast
+
+
+def test_clipped_centre_leaves_at_full_scale():
+    # an isolated 4095 and a clipped edge against a dark area
+    frame = np.full((8, 16), 600)
+    frame[4, 5] = 4095
+    frame[:, 11:] = 4095
+    clipped = frame == 4095
+    for strength in (1, 4, 16, 63):
+        before, after = highlight_frame(frame, small_config(strength=strength))
+        assert before[4, 5] < 4095 and (before[:, 11] < 4095).all()
+        assert (after[clipped] == 4095).all()
+        assert (after[~clipped] == before[~clipped]).all()
+    assert skd_arith.mark_highlight(3204, 4095) == 4095
+    impulse = [[0] * 16 for _ in range(16)]
+    impulse[8][8] = 4095
+    config = {"strength": 63, "clamp": 48, "eps": 4095}
+    assert skd_arith.filter_pixel(skd_arith.replicated(impulse), 8, 8, config) == 4095
+
+
+def test_unclipped_centre_stays_below_full_scale():
+    # 4092 to 4094 inside a flat clipped area, two of them in the frame's corners
+    frame = np.full((8, 16), 4095)
+    centres = {(2, 3): 4094, (6, 4): 4093, (10, 3): 4092, (13, 5): 4094, (0, 0): 4094, (15, 7): 4093}
+    for (x, y), value in centres.items():
+        frame[y, x] = value
+    clipped = frame == 4095
+    raised = {}
+    for strength in (1, 2, 16, 63):
+        before, after = highlight_frame(frame, small_config(strength=strength))
+        assert (after[clipped] == 4095).all()
+        assert (after[~clipped] <= 4094).all()
+        assert (after[~clipped] == np.minimum(before[~clipped], 4094)).all()
+        raised[strength] = int(np.count_nonzero(before[~clipped] == 4095))
+    # release 1.4 marked these as clipped, most of all at a low STRENGTH
+    assert raised == {1: 5, 2: 5, 16: 3, 63: 0}
+    assert skd_arith.mark_highlight(4095, 4094) == 4094
+    assert skd_arith.mark_highlight(4094, 4093) == 4094
+    assert skd_arith.mark_highlight(4093, 4094) == 4093
+
+
+def test_highlight_rule_keeps_every_other_result():
+    rng = np.random.default_rng(27)
+    textured = np.clip(rng.normal(3700, 500, size=(12, 20)), 0, 4095).astype(np.int64)
+    near = 4095 - rng.integers(0, 4, size=(10, 18)) * rng.integers(0, 2, size=(10, 18))
+    scattered = rng.integers(0, 4096, size=(8, 16))
+    scattered[::3, ::5] = 4095
+    changed = 0
+    for frame in (textured, near, scattered):
+        clipped = frame == 4095
+        for strength in (1, 5, 16, 40, 63):
+            before, after = highlight_frame(frame, small_config(strength=strength))
+            assert (after == np.where(clipped, 4095, np.minimum(before, 4094))).all()
+            changed += int(np.count_nonzero(after != before))
+    assert changed > 0
+
+
+def test_strength_zero_passes_highlights_through():
+    frame = np.full((8, 16), 4095)
+    frame[:, :5] = 300
+    frame[2, 9] = 4094
+    frame[5, 12] = 4092
+    frame[3, 4] = 4095
+    config = small_config(strength=0)
+    assert (skd_model.filter_frame_fast(frame, config) == frame).all()
+    assert skd_arith.filter_frame(frame.tolist(), config.arith()) == frame.tolist()
+
+
 # configuration
 
 def test_config_word_clamps():
diff --git a/rtl/skd_accumulate.sv b/rtl/skd_accumulate.sv
index bd22d73..798d737 100644
--- a/rtl/skd_accumulate.sv
+++ b/rtl/skd_accumulate.sv
@@ -11,7 +11,8 @@ module skd_accumulate #(
   input  logic [PAIRS*23-1:0] in_pair_products_low,
   output logic out_valid,
   output logic [32:0] num,
-  output logic [20:0] den
+  output logic [20:0] den,
+  output logic centre_clipped
 );
 
   localparam int LATENCY = 2;
@@ -67,6 +68,8 @@ module skd_accumulate #(
     if (valid[0])
       centre_1 <= in_centre_pixel;
 
+  assign centre_clipped = &centre_1;
+
   // stage 2: totals, with the centre weight of 32768
   logic [32:0] num_total;
   logic [19:0] weight_total;
diff --git a/rtl/skd_top.sv b/rtl/skd_top.sv
index 090157e..7ed4283 100644
--- a/rtl/skd_top.sv
+++ b/rtl/skd_top.sv
@@ -328,6 +328,7 @@ module skd_top (
   logic [20:0] den;
   logic result_valid;
   logic [PIXEL_BITS-1:0] result_pixel;
+  logic centre_clipped;
 
   skd_weights u_weights (
     .clk(clk),
@@ -354,7 +355,8 @@ module skd_top (
     .in_pair_products_low(pair_products_low),
     .out_valid(sums_valid),
     .num(num),
-    .den(den)
+    .den(den),
+    .centre_clipped(centre_clipped)
   );
 
   skd_normalize u_normalize (
@@ -389,6 +391,26 @@ module skd_top (
   // is unknown until the first edge.
   assert property (@(posedge clk) disable iff (core_reset !== 1'b0) result_side_valid == result_valid);
 
+  // clipped centre flag
+  // The flag has neither enable nor reset, because the pipeline from the
+  // centre register to the result register never stalls and only a valid
+  // result reads it. Its eighth stage is aligned with the result register.
+  logic [8:1] clipped;
+  logic [PIXEL_BITS-1:0] marked_pixel;
+
+  always_ff @(posedge clk)
+    clipped <= {clipped[7:1], centre_clipped};
+
+  // force and clamp
+  // An output of 4095 marks a clipped input, so an unflagged 4095 leaves as 4094.
+  always_comb
+    if (clipped[8])
+      marked_pixel = 12'd4095;
+    else if (&result_pixel[11:1])
+      marked_pixel = 12'd4094;
+    else
+      marked_pixel = result_pixel;
+
   // output
   skd_axis_out u_axis_out (
     .clk(clk),
@@ -396,7 +418,7 @@ module skd_top (
     .port_reset(output_port_reset),
     .scan_en(scan_en),
     .in_valid(result_valid),
-    .in_pixel(result_pixel),
+    .in_pixel(marked_pixel),
     .in_tuser(result_tuser),
     .in_tlast(result_tlast),
     .credit_take(step_valid && step_produce),
diff --git a/tests/cases/arith_out.hex b/tests/cases/arith_out.hex
index 513c588..6f7d74c 100644
--- a/tests/cases/arith_out.hex
+++ b/tests/cases/arith_out.hex
@@ -1071,8 +1071,8 @@
 0007
 0095
 03c5
-08e6
-08e3
+0fff
+0fff
 03be
 0095
 0007
@@ -1102,10 +1102,10 @@
 0007
 00a2
 0456
-0a96
-0e23
-0e25
-0a8a
+0fff
+0fff
+0fff
+0fff
 0456
 00a2
 0007
@@ -1133,12 +1133,12 @@
 0007
 00a2
 0476
-0b62
-0eee
-0fc6
-0fc6
-0eeb
-0b6e
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1164,14 +1164,14 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0fdd
-0ff4
-0ff4
-0fdd
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1195,16 +1195,16 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
-0fe4
-0fe4
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1226,18 +1226,18 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1257,9 +1257,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1268,9 +1265,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1288,9 +1288,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1301,9 +1298,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1319,9 +1319,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1334,9 +1331,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1350,9 +1350,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1367,9 +1364,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1381,9 +1381,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1400,9 +1397,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0476
 00a2
 0007
@@ -1412,9 +1412,6 @@
 0007
 00a2
 0476
-0b89
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1433,9 +1430,12 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0b89
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0491
 00df
 1025
@@ -1443,9 +1443,6 @@
 0006
 0095
 0456
-0b62
-0f5d
-0ff8
 0fff
 0fff
 0fff
@@ -1466,17 +1463,17 @@
 0fff
 0fff
 0fff
-0ff8
-0f5d
-0ba9
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0587
 11fa
 0002
 0056
 0371
-0a7e
-0f20
-0ff8
 0fff
 0fff
 0fff
@@ -1499,15 +1496,15 @@
 0fff
 0fff
 0fff
-0ff8
-0f6a
-0c98
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 186e
 0008
 0155
-07a1
-0e07
-0fda
 0fff
 0fff
 0fff
@@ -1532,9 +1529,12 @@
 0fff
 0fff
 0fff
-0ff9
-0faa
-1ea9
+0fff
+0fff
+0fff
+0fff
+0fff
+1fff
 2000
 0000
 0000
@@ -1583,8 +1583,8 @@
 0000
 0000
 01ab
-0df2
-0df2
+0fff
+0fff
 01ab
 0000
 0000
@@ -1614,10 +1614,10 @@
 0000
 0000
 0107
-0e5d
-0ffa
-0ffa
-0e5c
+0fff
+0fff
+0fff
+0fff
 0101
 0000
 0000
@@ -1645,12 +1645,12 @@
 0000
 0000
 00e0
-0e06
 0fff
 0fff
 0fff
 0fff
-0de8
+0fff
+0fff
 00dd
 0000
 0000
@@ -1676,14 +1676,14 @@
 0000
 0000
 00e0
-0f1f
 0fff
-0f7b
 0fff
 0fff
-0f75
 0fff
-0f22
+0fff
+0fff
+0fff
+0fff
 00dd
 0000
 0000
@@ -1707,16 +1707,16 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
 0fff
-0ffe
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
+0fff
 00dd
 0000
 0000
@@ -1738,7 +1738,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1749,7 +1748,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1769,7 +1769,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1782,7 +1781,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1800,7 +1800,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1815,7 +1814,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1831,7 +1831,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1848,7 +1847,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1862,7 +1862,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1881,7 +1880,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1893,7 +1893,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1914,7 +1913,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 00dd
 0000
 0000
@@ -1924,7 +1924,6 @@
 0000
 0000
 00e0
-0f1f
 0fff
 0fff
 0fff
@@ -1947,7 +1946,8 @@
 0fff
 0fff
 0fff
-0f22
+0fff
+0fff
 0217
 0004
 1000
@@ -1955,7 +1955,6 @@
 0000
 0000
 0103
-0e05
 0fff
 0fff
 0fff
@@ -1980,14 +1979,13 @@
 0fff
 0fff
 0fff
-0efe
+0fff
+0fff
 01f1
 100a
 0000
 0000
 017f
-0e1b
-0ffc
 0fff
 0fff
 0fff
@@ -2013,12 +2011,12 @@
 0fff
 0fff
 0fff
-0e85
+0fff
+0fff
+0fff
 1400
 0000
 0021
-0c0a
-0ff5
 0fff
 0fff
 0fff
@@ -2046,7 +2044,9 @@
 0fff
 0fff
 0fff
-1fde
+0fff
+0fff
+1fff
 262d
 06d7
 0740
@@ -3148,13 +3148,13 @@
 0241
 03ac
 055f
-0707
-083b
-0913
-097e
-0913
-083b
-0700
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0557
 03aa
 0233
@@ -3179,15 +3179,15 @@
 01f9
 03ac
 05c2
-07df
-09e7
-0b1c
-0bf2
-0c5b
-0bf1
-0b1e
-09e7
-07d7
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 05b4
 03aa
 01ef
@@ -3210,17 +3210,17 @@
 018b
 0327
 055f
-07df
-0a53
-0c91
-0d8f
-0e3e
-0e90
-0e40
-0d91
-0c92
-0a56
-07d7
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0557
 031f
 0183
@@ -3241,19 +3241,19 @@
 00cf
 022d
 0447
-0707
-09e7
-0c91
-0eed
-0f99
-0fe6
-0fff
-0fe8
-0f9d
-0ef7
-0c92
-09e7
-0700
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0440
 0222
 00c8
@@ -3273,19 +3273,19 @@
 0106
 02c8
 0561
-083b
-0b1c
-0d8f
-0f99
-0fe6
 0fff
 0fff
 0fff
-0fe8
-0f9d
-0d91
-0b1e
-083b
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 055a
 02c4
 0102
@@ -3305,19 +3305,19 @@
 013c
 0357
 0614
-0913
-0bf2
-0e3e
-0fe6
 0fff
 0fff
 0fff
 0fff
 0fff
-0fe8
-0e40
-0bf1
-0913
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0615
 0355
 013b
@@ -3337,9 +3337,6 @@
 016f
 03a4
 0681
-097e
-0c5b
-0e90
 0fff
 0fff
 0fff
@@ -3347,9 +3344,12 @@
 0fff
 0fff
 0fff
-0e90
-0c5b
-097e
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0681
 03a4
 016f
@@ -3369,19 +3369,19 @@
 013b
 0355
 0615
-0913
-0bf1
-0e40
-0fe8
 0fff
 0fff
 0fff
 0fff
 0fff
-0fe6
-0e3e
-0bf2
-0913
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0614
 0357
 013c
@@ -3401,19 +3401,19 @@
 0102
 02c4
 055a
-083b
-0b1e
-0d91
-0f9d
-0fe8
 0fff
 0fff
 0fff
-0fe6
-0f99
-0d8f
-0b1c
-083b
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0561
 02c8
 0106
@@ -3433,19 +3433,19 @@
 00c8
 0222
 0440
-0700
-09e7
-0c92
-0ef7
-0f9d
-0fe8
-0fff
-0fe6
-0f99
-0eed
-0c91
-09e7
-0707
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0447
 022d
 00cf
@@ -3466,17 +3466,17 @@
 0183
 031f
 0557
-07d7
-0a56
-0c92
-0d91
-0e40
-0e90
-0e3e
-0d8f
-0c91
-0a53
-07df
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 055f
 0327
 018b
@@ -3499,15 +3499,15 @@
 01ef
 03aa
 05b4
-07d7
-09e7
-0b1e
-0bf1
-0c5b
-0bf2
-0b1c
-09e7
-07df
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 05c2
 03ac
 01f9
@@ -3532,13 +3532,13 @@
 0233
 03aa
 0557
-0700
-083b
-0913
-097e
-0913
-083b
-0707
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 055f
 03ac
 0241
@@ -4623,22 +4623,22 @@
 0000
 000d
 0233
-0906
-0c35
-0d0b
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-0df3
-1df3
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+1fff
 0000
 0000
 0000
@@ -4655,22 +4655,22 @@
 0000
 000e
 02d4
-0b7c
-0ef7
-0faf
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-0ff7
-1ff7
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+1fff
 0000
 0000
 0000
@@ -4687,9 +4687,9 @@
 0000
 000c
 02bb
-0c5d
-0f82
-0fef
+0fff
+0fff
+0fff
 0fff
 0fff
 0fff
@@ -4719,8 +4719,8 @@
 0000
 000b
 02ba
-0d45
-0ff4
+0fff
+0fff
 0fff
 0fff
 0fff
@@ -4751,8 +4751,8 @@
 0000
 000b
 02ba
-0d45
-0ff4
+0fff
+0fff
 0fff
 0fff
 0fff
@@ -4783,8 +4783,8 @@
 0000
 000b
 02ba
-0d45
-0ff4
+0fff
+0fff
 0fff
 0fff
 0fff
@@ -4815,8 +4815,8 @@
 0000
 000b
 02ba
-0d45
-0ff4
+0fff
+0fff
 0fff
 0fff
 0fff
@@ -4847,8 +4847,8 @@
 0000
 000b
 02ba
-0d45
-0ff4
+0fff
+0fff
 0fff
 0fff
 0fff
diff --git a/tests/cases/config_out.hex b/tests/cases/config_out.hex
index aa50160..eec5b22 100644
--- a/tests/cases/config_out.hex
+++ b/tests/cases/config_out.hex
@@ -8458,7 +8458,7 @@
 0f07
 0f55
 0fc2
-1fef
+1fff
 05ba
 0655
 065b
@@ -8477,5 +8477,5 @@
 0f3a
 0f59
 0fb3
-0ff0
-1ffe
+0fff
+1fff
diff --git a/tests/cases/gaps_out.hex b/tests/cases/gaps_out.hex
index 5269e26..37e1a0d 100644
--- a/tests/cases/gaps_out.hex
+++ b/tests/cases/gaps_out.hex
@@ -2718,7 +2718,7 @@
 0c78
 0d4a
 0e79
-1f49
+1fff
 0596
 05c2
 05f9
@@ -2766,7 +2766,7 @@
 0cbf
 0d51
 0e31
-1ed1
+1fff
 05e7
 0602
 0623
@@ -3453,7 +3453,7 @@
 0f41
 0f88
 0fb1
-0fc6
+0fff
 1d38
 0501
 0571
@@ -3516,8 +3516,8 @@
 0edc
 0f48
 0fa5
-0fd2
-0fe1
+0fff
+0fff
 1d3e
 050a
 05bd
@@ -3580,8 +3580,8 @@
 0ef3
 0f54
 0faf
-0fdf
-0fef
+0fff
+0fff
 1d3e
 0533
 0592
@@ -3644,8 +3644,8 @@
 0ef7
 0f40
 0fd2
-0ff4
-0ff1
+0fff
+0fff
 1d48
 05d0
 0597
@@ -3709,7 +3709,7 @@
 0f86
 0fa9
 0fc3
-0fd7
+0fff
 1d55
 05b2
 05d6
@@ -3772,8 +3772,8 @@
 0f70
 0f86
 0f8b
-0fd1
-0f9e
+0fff
+0fff
 1d27
 05ad
 05f5
diff --git a/tests/cases/malformed_out.hex b/tests/cases/malformed_out.hex
index 0cb1b7e..0dcbe6d 100644
--- a/tests/cases/malformed_out.hex
+++ b/tests/cases/malformed_out.hex
@@ -762,9 +762,9 @@
 0e94
 0ef5
 0f48
-0f9d
+0fff
 0fbc
-0fac
+0fff
 0f30
 1d53
 24aa
@@ -1318,7 +1318,7 @@
 0cae
 0ed5
 0f98
-1fb6
+1fff
 0729
 0777
 07bb
@@ -1341,8 +1341,8 @@
 0bfa
 0ce7
 0f26
-0fda
-1feb
+0fff
+1fff
 26a5
 068d
 066e
diff --git a/tests/cases/reset_core_out.hex b/tests/cases/reset_core_out.hex
index e39ce5b..9b7b153 100644
--- a/tests/cases/reset_core_out.hex
+++ b/tests/cases/reset_core_out.hex
@@ -494,7 +494,7 @@
 0dea
 0eed
 0f59
-1f97
+1fff
 089b
 08b7
 08df
@@ -509,8 +509,8 @@
 0bf1
 0e21
 0f41
-0fab
-1fed
+0fff
+1fff
 24d0
 054b
 0609
@@ -638,7 +638,7 @@
 0c66
 0cc2
 0db1
-1f4e
+1fff
 259a
 0620
 06e9
@@ -1981,7 +1981,7 @@
 0e71
 0ebf
 0ed2
-0e93
+0fff
 1e18
 256b
 057b
@@ -2110,7 +2110,7 @@
 0e6e
 0ee8
 0f58
-1fa4
+1fff
 24dc
 050b
 0582
@@ -2270,7 +2270,7 @@
 0f68
 0f99
 0fb3
-1fc5
+1fff
 252e
 05b7
 067c
@@ -2397,8 +2397,8 @@
 0be7
 0c57
 0d4b
-0f17
-1fd0
+0fff
+1fff
 2633
 0694
 0703
@@ -3838,7 +3838,7 @@
 0e5a
 0ea2
 0f6a
-1feb
+1fff
 24c9
 04db
 0543
@@ -3978,7 +3978,7 @@
 0f08
 0f71
 0fa6
-1fe6
+1fff
 0813
 0877
 08cc
@@ -3996,8 +3996,8 @@
 0f01
 0f37
 0f8b
-0fde
-0ffc
+0fff
+0fff
 1fff
 24eb
 04fa
@@ -4110,7 +4110,7 @@
 0e92
 0f27
 0fa6
-1fe8
+1fff
 0849
 0884
 08b1
@@ -4125,7 +4125,7 @@
 0eba
 0f03
 0fd1
-0ffc
+0fff
 1fff
 2528
 060c
@@ -4254,7 +4254,7 @@
 0c8d
 0f7f
 0fc0
-1ff8
+1fff
 25f9
 0676
 074a
@@ -5534,7 +5534,7 @@
 0e85
 0ef4
 0f84
-1ff1
+1fff
 24d4
 050a
 0572
@@ -5646,7 +5646,7 @@
 0ee5
 0efc
 0f93
-1fe5
+1fff
 085f
 08cc
 091d
@@ -5661,7 +5661,7 @@
 0e3f
 0edc
 0f71
-0ff0
+0fff
 1fff
 24bf
 057e
@@ -5789,8 +5789,8 @@
 0ec1
 0f6b
 0fd7
-0ff4
-1ffb
+0fff
+1fff
 25ce
 0678
 0727
diff --git a/tests/cases/reset_ring_out.hex b/tests/cases/reset_ring_out.hex
index 8ece2d5..9b91c8e 100644
--- a/tests/cases/reset_ring_out.hex
+++ b/tests/cases/reset_ring_out.hex
@@ -317,8 +317,8 @@
 0e57
 0ecb
 0f2e
-0fca
-1ff1
+0fff
+1fff
 26bd
 06ee
 072e
@@ -4542,7 +4542,7 @@
 0e73
 0e97
 0f63
-1ff1
+1fff
 24d5
 04c9
 0568
@@ -4699,10 +4699,10 @@
 0ec8
 0eee
 0f89
-0fe9
+0fff
 0fee
 0fd3
-1ff4
+1fff
 2489
 0516
 05c8
@@ -4814,7 +4814,7 @@
 0c37
 0c6c
 0d0d
-1fba
+1fff
 0869
 088e
 0886
@@ -4830,7 +4830,7 @@
 0c95
 0cfe
 0daf
-1fdd
+1fff
 257d
 05ed
 06bd
diff --git a/tests/cases/sizes_out.hex b/tests/cases/sizes_out.hex
index a3b5738..9589feb 100644
--- a/tests/cases/sizes_out.hex
+++ b/tests/cases/sizes_out.hex
@@ -28513,7 +28513,7 @@
 0f0e
 0f41
 0f76
-0f8f
+0fff
 0f8d
 0f4d
 0eb1
@@ -28556,7 +28556,7 @@
 0f18
 0f38
 0f66
-0edf
+0fff
 0d76
 0ced
 0cf3
@@ -28632,7 +28632,7 @@
 0fb9
 0fc6
 0fc6
-0fb5
+0fff
 0f9a
 0f5e
 0f4e
@@ -28674,8 +28674,8 @@
 0f91
 0faa
 0fbb
-0faf
-0f88
+0fff
+0fff
 0eee
 0d44
 0c95
@@ -28746,9 +28746,9 @@
 0efd
 0f90
 0fad
-0fd4
-0fd3
-0fc8
+0fff
+0fff
+0fff
 0fb6
 0f90
 0f5a
@@ -28787,11 +28787,11 @@
 0f63
 0f86
 0fb1
-0fc9
-0fd7
+0fff
+0fff
 0fd9
 0fd5
-0fca
+0fff
 0fba
 0fa2
 0f78
@@ -32407,9 +32407,9 @@
 0f0d
 0f59
 0f9e
-0fc1
-0fcc
-0fc1
+0fff
+0fff
+0fff
 0f87
 0f60
 0e81
@@ -32479,10 +32479,10 @@
 0c6d
 0ca0
 0d59
-0f0f
-0f9a
-0fab
-0fb2
+0fff
+0fff
+0fff
+0fff
 0f8a
 0f44
 0f0a
@@ -32522,10 +32522,10 @@
 0e94
 0f33
 0f6f
-0fb4
-0fce
-0fd6
-0fca
+0fff
+0fff
+0fff
+0fff
 0fa8
 0f6a
 0f24
@@ -32566,10 +32566,10 @@
 0f61
 0fa5
 0fc8
-0fd8
-0fde
+0fff
+0fff
 0fdb
-0fce
+0fff
 0f9d
 0f75
 0ec0
@@ -32610,9 +32610,9 @@
 0f8c
 0fbb
 0fcd
-0fcc
+0fff
 0fa0
-0f11
+0fff
 0d8e
 0cd2
 0c7b
@@ -32639,9 +32639,9 @@
 0cb5
 0cff
 0dad
-0f37
-0fbf
-0fc6
+0fff
+0fff
+0fff
 0fb6
 0f89
 0f5f
@@ -32680,12 +32680,12 @@
 0c6e
 0d27
 0ef6
-0f9d
-0fbc
-0fe5
-0fe4
-0fda
-0fc1
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0f98
 0f7d
 0f64
@@ -32723,12 +32723,12 @@
 0f16
 0f47
 0f97
-0fd0
-0fe8
-0ff6
-0ff8
-0ff5
-0fe9
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0fd1
 0f8b
 0f6b
@@ -32768,10 +32768,10 @@
 0f82
 0f9d
 0fbb
-0fd7
-0fe9
-0fdb
-0fce
+0fff
+0fff
+0fff
+0fff
 0f39
 0d7d
 0cbe
@@ -32799,10 +32799,10 @@
 0d63
 0d6f
 0ddf
-0f44
-0fbf
-0fbd
-0fcd
+0fff
+0fff
+0fff
+0fff
 0fa3
 0f5e
 0f38
@@ -32810,9 +32810,9 @@
 0f55
 0f85
 0fb5
-0fc2
-0fbf
-0f4a
+0fff
+0fff
+0fff
 0e38
 0d79
 0d33
@@ -32839,13 +32839,13 @@
 0c9f
 0cc9
 0d7c
-0f3e
-0fce
-0fdb
-0ffc
-0ffb
-0ff6
-0fe7
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0fb3
 0f5d
 0f4a
@@ -32882,14 +32882,14 @@
 0ee6
 0f87
 0fb4
-0fe7
-0ff3
-0ffa
-0ffc
-0ffb
-0ff6
-0fee
-0fd8
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
+0fff
 0f9d
 0f5c
 0ec8
diff --git a/tests/cases/workload_out.hex b/tests/cases/workload_out.hex
index af2d37c..e98476d 100644
--- a/tests/cases/workload_out.hex
+++ b/tests/cases/workload_out.hex
@@ -3453,8 +3453,8 @@
 0f73
 0fa1
 0fc4
-0fda
-1fe6
+0fff
+1fff
 0863
 0814
 07c0
@@ -3580,9 +3580,9 @@
 0f4c
 0f83
 0fc2
-0fea
-0ff5
-1ffc
+0fff
+0fff
+1fff
 086a
 081a
 07b6
@@ -3707,9 +3707,9 @@
 0efa
 0f53
 0f9f
-0fde
-0ff8
-0ffe
+0fff
+0fff
+0fff
 1fff
 0876
 0827
@@ -3835,8 +3835,8 @@
 0f09
 0f64
 0fb8
-0ff0
-0ffe
+0fff
+0fff
 0fff
 1fff
 0881
@@ -3963,7 +3963,7 @@
 0f24
 0f73
 0fc7
-0ff7
+0fff
 0fff
 0fff
 1fff
@@ -4091,7 +4091,7 @@
 0f3b
 0f7a
 0fce
-0ffa
+0fff
 0fff
 0fff
 1fff
@@ -7547,9 +7547,9 @@
 0caf
 0d78
 0f19
-0fcc
-0feb
-0fe1
+0fff
+0fff
+0fff
 1fd7
 04f1
 04f4
@@ -7674,11 +7674,11 @@
 0c7a
 0cd0
 0da5
-0f5c
-0fe9
-0ff1
-0ff8
-1ff7
+0fff
+0fff
+0fff
+0fff
+1fff
 04e4
 04e4
 0574
@@ -7802,9 +7802,9 @@
 0c82
 0ced
 0dcc
-0f77
-0ff7
-0ffd
+0fff
+0fff
+0fff
 0fff
 1fff
 04ea
@@ -7930,8 +7930,8 @@
 0c91
 0d09
 0de8
-0f83
-0ffb
+0fff
+0fff
 0fff
 0fff
 1fff
@@ -8058,8 +8058,8 @@
 0ca4
 0d20
 0df8
-0f88
-0ffc
+0fff
+0fff
 0fff
 0fff
 1fff
@@ -8186,8 +8186,8 @@
 0cb7
 0d2e
 0e01
-0f8a
-0ffc
+0fff
+0fff
 0fff
 0fff
 1fff
