diff --git a/design.json b/design.json
index 7136551..8485a6e 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=sizes",
       "+test=arith",
       "+test=reset_core",
-      "+test=reset_ring"
+      "+test=reset_ring",
+      "+test=bypass"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/skd_arith.py b/model/skd_arith.py
index f8b55bf..e464748 100644
--- a/model/skd_arith.py
+++ b/model/skd_arith.py
@@ -92,7 +92,11 @@ def pair_offsets(radius):
 
 
 def weight(a, b, c, dx, dy):
-    q = max(a * dx * dx + 2 * b * dx * dy + c * dy * dy, 0)
+    return weight_of_q(a * dx * dx + 2 * b * dx * dy + c * dy * dy)
+
+
+def weight_of_q(q):
+    q = max(q, 0)
     q4 = q >> 4
     n = q4 >> 4
     f = q4 & 15
@@ -101,13 +105,22 @@ def weight(a, b, c, dx, dy):
     return TABLE[f] >> n
 
 
+def pair_weight(a, b, c, dx, dy):
+    """Weight of a pixel pair. A step with a = c = 0, which holds exactly at STRENGTH = 0,
+    has bit 12 of its a k^2 and c k^2 terms set, so with b = 0 every q is at least 4,096
+    and every weight is 0, and the frame passes through."""
+    if a == 0 and c == 0:
+        return weight_of_q(4096 * (dx != 0) + 4096 * (dy != 0) + 2 * b * dx * dy)
+    return weight(a, b, c, dx, dy)
+
+
 def filter_pixel(grid, x, y, config, radius=3):
     j11, j22, j12 = tensor(grid, x, y)
     a, b, c, _ = steer(j11, j22, j12, config["strength"], config["clamp"], config["eps"])
     num = CENTRE_WEIGHT * grid(x, y)
     den = CENTRE_WEIGHT
     for dx, dy in pair_offsets(radius):
-        w = weight(a, b, c, dx, dy)
+        w = pair_weight(a, b, c, dx, dy)
         pp = grid(x + dx, y + dy) + grid(x - dx, y - dy)
         num += w * pp
         den += 2 * w
diff --git a/model/skd_model.py b/model/skd_model.py
index d9b9963..0b4e3be 100644
--- a/model/skd_model.py
+++ b/model/skd_model.py
@@ -287,8 +287,11 @@ def steer_fast(j11, j22, j12, config):
     return a, b, c
 
 
-def weight_fast(a, b, c, dx, dy):
+def weight_fast(a, b, c, dx, dy, passed=None):
     q = a * dx * dx + 2 * b * dx * dy + c * dy * dy
+    if passed is not None:
+        # bit 12 of the a and c terms of a pass-through step
+        q = q + passed * (4096 * (dx != 0) + 4096 * (dy != 0))
     negative = int(np.count_nonzero(q < 0))
     q = np.maximum(q, 0)
     q4 = q >> 4
@@ -311,9 +314,11 @@ def filter_frame_fast(frame, config, radius=3, counters=None):
 
     num = skd_arith.CENTRE_WEIGHT * frame
     den = np.full_like(frame, skd_arith.CENTRE_WEIGHT)
+    # pass-through at STRENGTH = 0
+    passed = (a == 0) & (c == 0)
     negative = 0
     for dx, dy in skd_arith.pair_offsets(radius):
-        w, count = weight_fast(a, b, c, dx, dy)
+        w, count = weight_fast(a, b, c, dx, dy, passed)
         negative += count
         num = num + w * (at(dx, dy) + at(-dx, -dy))
         den = den + 2 * w
diff --git a/model/test_model.py b/model/test_model.py
index 1c4b7e4..f7adb9c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -186,15 +186,120 @@ def test_q_saturates_at_zero():
     assert w.tolist() == [32768] and negative == 1
 
 
-def test_strength_zero_is_box_filter():
+def release_one_frame(frame, config, radius=3):
+    """The filter as release 1.0 computed it, with every pair weight taken from q."""
+    grid = skd_arith.replicated(frame)
+    out = []
+    for y in range(len(frame)):
+        row = []
+        for x in range(len(frame[0])):
+            j11, j22, j12 = skd_arith.tensor(grid, x, y)
+            a, b, c, _ = skd_arith.steer(j11, j22, j12, config.strength, config.clamp, config.eps)
+            num = skd_arith.CENTRE_WEIGHT * grid(x, y)
+            den = skd_arith.CENTRE_WEIGHT
+            for dx, dy in skd_arith.pair_offsets(radius):
+                w = skd_arith.weight(a, b, c, dx, dy)
+                num += w * (grid(x + dx, y + dy) + grid(x - dx, y - dy))
+                den += 2 * w
+            row.append(min((2 * num + den) // (2 * den), 4095))
+        out.append(row)
+    return out
+
+
+def test_release_one_strength_zero_was_box_mean():
     rng = np.random.default_rng(5)
     frame = rng.integers(0, 4096, size=(8, 16))
-    out = skd_model.filter_frame_fast(frame, small_config(strength=0))
+    out = np.array(release_one_frame(frame.tolist(), small_config(strength=0)))
     padded = np.pad(frame, 3, mode="edge")
     box = sum(padded[3 + dy:11 + dy, 3 + dx:19 + dx] for dy in range(-3, 4) for dx in range(-3, 4))
     assert (out == (2 * box + 49) // 98).all()
 
 
+def test_strength_zero_passes_through():
+    rng = np.random.default_rng(21)
+    frames = [np.full((8, 16), value) for value in (0, 100, 4095)]
+    frames += [rng.integers(0, 4096, size=(8, 16)), rng.integers(0, 4096, size=(11, 19)),
+               (rng.integers(0, 2, size=(9, 17)) * 4095)]
+    configs = [small_config(strength=0), small_config(strength=0, clamp=63, eps=0),
+               small_config(strength=0, clamp=0, eps=4095)]
+    for frame in frames:
+        for config in configs:
+            for radius in (3, 2):
+                # every position, the borders included
+                assert (skd_model.filter_frame_fast(frame, config, radius) == frame).all()
+                assert skd_arith.filter_frame(frame.tolist(), config.arith(), radius) == frame.tolist()
+    # q saturated at zero still gives no pair weight
+    a, b, c = 0, -15, 0
+    assert a * 9 + 2 * b * 6 + c * 4 < 0
+    assert skd_arith.pair_weight(a, b, c, 3, 2) == 0
+
+
+def test_strength_one_keeps_a_or_c_at_sixteen():
+    # every anisotropy up to the largest clamp against every cos2t
+    an = np.arange(0, 63 * 16 + 1, dtype=np.int64)[:, None]
+    cos2t = np.arange(-1024, 1025, dtype=np.int64)[None, :]
+    an_cos = (an * cos2t) >> 10
+    assert an_cos.min() == -1008 and an_cos.max() == 1008
+    for strength in range(0, 64):
+        a = (strength * (1024 + an_cos)) >> 6
+        c = (strength * (1024 - an_cos)) >> 6
+        if strength == 0:
+            assert (a == 0).all() and (c == 0).all()
+        else:
+            assert np.maximum(a, c).min() >= 16
+    # at the clamp one of the two vanishes at STRENGTH = 1, so both are decoded
+    j = 25 * 16380 * 16380
+    for j11, j22, j12 in ((j, 0, 0), (0, j, 0), (j, j, 0), (j, j, j), (j, j, -j)):
+        for clamp_field, eps_field in ((63, 0), (48, 16), (0, 4095)):
+            a, b, c, _ = skd_arith.steer(j11, j22, j12, 1, clamp_field, eps_field)
+            assert max(a, c) >= 16
+            a, b, c, _ = skd_arith.steer(j11, j22, j12, 0, clamp_field, eps_field)
+            assert (a, b, c) == (0, 0, 0)
+    a, _, c, _ = skd_arith.steer(j, 0, 0, 1, 63, 0)
+    assert (a, c) == (31, 0)
+    a, _, c, _ = skd_arith.steer(0, j, 0, 1, 63, 0)
+    assert (a, c) == (0, 31)
+
+
+def test_strength_one_filters_as_release_one():
+    rng = np.random.default_rng(23)
+    config = small_config(strength=1, clamp=63, eps=0)
+    vertical = np.where(np.arange(16) >= 8, 3900, 100)[None, :] + rng.integers(0, 196, size=(12, 16))
+    horizontal = np.where(np.arange(12) >= 6, 3900, 100)[:, None] + rng.integers(0, 196, size=(12, 16))
+    for frame in (rng.integers(0, 4096, size=(8, 16)), vertical, horizontal):
+        out = skd_model.filter_frame_fast(frame, config)
+        expected = release_one_frame(frame.tolist(), config)
+        assert out.tolist() == expected
+        assert skd_arith.filter_frame(frame.tolist(), config.arith()) == expected
+        assert (out != frame).any()
+    # steps at the edges with one of a and c at 0 are filtered
+    for frame, first, second in ((vertical, 0, 2), (horizontal, 2, 0)):
+        coefficients = skd_model.steer_fast(*skd_model.tensor_fast(frame), config)
+        one_sided = (coefficients[first] > 0) & (coefficients[second] == 0)
+        assert one_sided.any()
+        out = skd_model.filter_frame_fast(frame, config)
+        assert (out[one_sided] != frame[one_sided]).any()
+
+
+def test_pass_through_follows_each_frame():
+    rng = np.random.default_rng(25)
+    pictures = [rng.integers(0, 4096, size=(8, 16)) for _ in range(3)]
+    stream = Stream(small_config())
+    for picture, strength in zip(pictures, (16, 0, 16)):
+        stream.update(small_config(strength=strength))
+        for data, tuser, tlast in frame_beats(picture.tolist()):
+            stream.beat(data, tuser, tlast)
+    frames = stream.frames
+    assert [frame.config.strength for frame in frames] == [16, 0, 16]
+    outputs = [frame.filtered() for frame in frames]
+    assert (outputs[1] == pictures[1]).all()
+    for number in (0, 2):
+        assert outputs[number].tolist() == release_one_frame(pictures[number].tolist(), frames[number].config)
+        # the first and the last pixel, next to the pass-through frame, are filtered
+        assert outputs[number][0, 0] != pictures[number][0, 0]
+        assert outputs[number][-1, -1] != pictures[number][-1, -1]
+
+
 def test_fast_path_matches_arithmetic():
     rng = np.random.default_rng(11)
     configs = [
@@ -257,8 +362,9 @@ def test_output_never_exceeds_full_scale():
     assert (2 * num) // den == 8190
     assert (2 * num + den) // (2 * den) == 4095
     frame = [[4095] * 16 for _ in range(8)]
-    config = small_config(strength=0, eps=0)
+    config = small_config(strength=1, eps=0)
     assert (skd_model.filter_frame_fast(frame, config) == 4095).all()
+    assert release_one_frame(frame, small_config(strength=0, eps=0)) == frame
 
 
 # configuration
diff --git a/rtl/skd_weights.sv b/rtl/skd_weights.sv
index 2e1a710..24bfcc4 100644
--- a/rtl/skd_weights.sv
+++ b/rtl/skd_weights.sv
@@ -88,11 +88,21 @@ module skd_weights #(
   logic [12:0] pair_sum_1 [PAIRS];
   logic [11:0] centre [1:LATENCY];
 
+  // A step whose a and c are both 0 belongs to a frame with STRENGTH = 0,
+  // since for STRENGTH of 1 or more the larger of a and c is at least 16, and
+  // its b is 0. Bit 12 of its a and c terms is set, which puts q at 4,096 or
+  // more for every pair, so every pair weight is 0 and so is each part of the
+  // products formed from it. The frame is passed through, and the decision
+  // travels with the step.
+  logic pass_through;
+
+  assign pass_through = a == '0 && c == '0;
+
   for (genvar k = 1; k <= RADIUS; k++) begin : g_square_term
     always_ff @(posedge clk)
       if (valid[0]) begin
-        a_term[k] <= a * 15'(k * k);
-        c_term[k] <= c * 15'(k * k);
+        a_term[k] <= a * 15'(k * k) | 15'(pass_through) << 12;
+        c_term[k] <= c * 15'(k * k) | 15'(pass_through) << 12;
       end
   end
 
diff --git a/tb/skd_tb.sv b/tb/skd_tb.sv
index 7af2e52..ab56302 100644
--- a/tb/skd_tb.sv
+++ b/tb/skd_tb.sv
@@ -1,5 +1,12 @@
 `timescale 1ns/1ps
 
+// case folder
+// The bench runs from the project's root, so a copy of the project that
+// carries its own cases names their folder here.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 module skd_tb;
 
   localparam int MAX_BEATS = 40960;
@@ -21,6 +28,7 @@ module skd_tb;
   localparam int FLAG_WAIT = 4;
   localparam int FLAG_STATUS_BEFORE = 8;
   localparam int FLAG_STATUS_AFTER = 16;
+  localparam int FLAG_PASS_THROUGH = 32;
 
   localparam logic [48:0] DEFAULT_HOLDING = {12'd16, 6'd48, 6'd16, 12'd2160, 13'd4096};
 
@@ -170,15 +178,20 @@ module skd_tb;
       frame_done[i] = 1'b0;
       frame_skipped[i] = 1'b0;
     end
-    $readmemh($sformatf("tests/cases/%s_beats.hex", name), beat_mem);
-    $readmemh($sformatf("tests/cases/%s_out.hex", name), out_mem);
-    $readmemh($sformatf("tests/cases/%s_frames.hex", name), frame_mem);
+    $readmemh($sformatf("%s/%s_beats.hex", `CASE_FOLDER, name), beat_mem);
+    $readmemh($sformatf("%s/%s_out.hex", `CASE_FOLDER, name), out_mem);
+    $readmemh($sformatf("%s/%s_frames.hex", `CASE_FOLDER, name), frame_mem);
     frame_count = int'(frame_mem[0][19:0]);
     beat_count = int'(frame_mem[0][39:20]);
     output_count = int'(frame_mem[0][59:40]);
     if (frame_count == 0 || frame_count > MAX_FRAMES || beat_count > MAX_BEATS || output_count > MAX_OUTPUTS)
       fail($sformatf("case %s could not be read (%0d frames)", name, frame_count));
-    $display("case %s: %0d frames, %0d beats, %0d outputs", name, frame_count, beat_count, output_count);
+    $display("case %s in %s: %0d frames, %0d beats, %0d outputs", name, `CASE_FOLDER, frame_count, beat_count,
+             output_count);
+    for (int f = 0; f < frame_count; f++)
+      if ((frame_flags(f) & FLAG_PASS_THROUGH) && frame_beats(f) != frame_outputs(f))
+        fail($sformatf("frame %0d is passed through but has %0d beats for %0d outputs", f, frame_beats(f),
+                       frame_outputs(f)));
     case_loaded = 1'b1;
   endtask
 
@@ -190,9 +203,11 @@ module skd_tb;
   int outputs_checked = 0;
   int frames_checked = 0;
   int ring_reads = 0;
+  int inputs_compared = 0;
 
   task automatic finish_run();
     $display("checked %0d output beats in %0d frames, and %0d ring reads", outputs_checked, frames_checked, ring_reads);
+    $display("compared %0d outputs of pass-through frames with their input beats", inputs_compared);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -263,6 +278,8 @@ module skd_tb;
     bit in_transfer;
     bit out_transfer;
     logic [15:0] expected;
+    logic [35:0] input_beat;
+    int position;
     in_transfer = s_axis_tvalid && s_axis_tready === 1'b1;
     out_transfer = m_axis_tvalid === 1'b1 && m_axis_tready;
     if (rst_n && (!known(s_axis_tready) || !known(m_axis_tvalid)))
@@ -304,6 +321,18 @@ module skd_tb;
       fail($sformatf("output %0d (frame %0d, pixel %0d): got data %h tuser %b tlast %b, expected %h tuser %b tlast %b",
                      out_next, out_frame, out_next - frame_first_output(out_frame), m_axis_tdata, m_axis_tuser,
                      m_axis_tlast, expected[11:0], expected[13], expected[12]));
+
+    // A pass-through frame must return its input pixels at every position,
+    // whatever the model expects.
+    if (frame_flags(out_frame) & FLAG_PASS_THROUGH) begin
+      position = out_next - frame_first_output(out_frame);
+      input_beat = beat_mem[frame_first_beat(out_frame) + position];
+      if (m_axis_tdata[11:0] !== input_beat[11:0])
+        fail($sformatf("frame %0d, pixel %0d (%0d, %0d) is passed through: got %h, input %h", out_frame, position,
+                       position % frame_width(out_frame), position / frame_width(out_frame), m_axis_tdata[11:0],
+                       input_beat[11:0]));
+      inputs_compared++;
+    end
     out_cycle[out_next] = cycle;
     outputs_checked++;
     out_next++;
@@ -1137,6 +1166,32 @@ module skd_tb;
       fail($sformatf("latency is %0d cycles over three line times, more than 72", worst));
   endtask
 
+  // Each frame sent without vertical blanking must have its TUSER beat taken
+  // before the frame ahead is flushed, so the beat waits at the head of the
+  // input FIFO, and the outputs of pass-through frames must all be compared.
+  task automatic check_bypass();
+    int first;
+    int compared;
+    compared = 0;
+    for (int f = 0; f < frame_count; f++) begin
+      first = frame_first_beat(f);
+      if (frame_flags(f) & FLAG_PASS_THROUGH)
+        compared += frame_outputs(f);
+      if (f > 0 && beat_mem[first][35:20] == 0) begin
+        $display("frame %0d: TUSER beat taken %0d cycles after the last beat of the frame before", f,
+                 accept_cycle[first] - accept_cycle[first - 1]);
+        if (accept_cycle[first] - accept_cycle[first - 1] >= 3 * (frame_width(f - 1) + 6))
+          fail($sformatf("frame %0d: the TUSER beat was taken after the frame before was flushed", f));
+      end
+    end
+    $display("input stalled for %0d cycles", stall_cycles);
+    if (stall_cycles == 0)
+      fail("no TUSER beat waited at the input FIFO");
+    if (compared == 0 || inputs_compared != compared)
+      fail($sformatf("%0d outputs of pass-through frames compared with their input, expected %0d", inputs_compared,
+                     compared));
+  endtask
+
   // with the sink ready and at least the minimum blanking, no beat waits
   task automatic check_no_backpressure();
     if (refused_cycles > 0)
@@ -1220,6 +1275,14 @@ module skd_tb;
         check_no_backpressure();
         final_status(frame_count - 1);
       end
+      "bypass": begin
+        load_case("bypass");
+        initial_resets();
+        run_frames(0, frame_count - 1);
+        wait_outputs(frame_count - 1);
+        check_bypass();
+        final_status(frame_count - 1);
+      end
       "reset_core": begin
         load_case("reset_core");
         reset_core();
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 70f9c96..aa79814 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -42,6 +42,7 @@ FLAG_HOLDING = 2
 FLAG_WAIT = 4
 FLAG_STATUS_BEFORE = 8
 FLAG_STATUS_AFTER = 16
+FLAG_PASS_THROUGH = 32
 
 
 def frame_blanking(width):
@@ -134,6 +135,8 @@ class Case:
         if reset:
             self.stream.core_reset()
         written = config.word() if written is None else written
+        if config.strength == 0:
+            flags |= FLAG_PASS_THROUGH
         self.stream.update(Config.from_word(written))
         started = len(self.stream.frames)
         first_beat = len(self.beats)
@@ -180,6 +183,12 @@ class Case:
                 assert frame.complete, f"{self.name}: frame {number} is not complete"
                 words = skd_model.output_words(frame)
                 status = frame.status.word()
+            if record["flags"] & FLAG_PASS_THROUGH:
+                # the testbench compares these outputs with the input beats one by one
+                assert record["limit"] is None and status & 15 == 0, f"{self.name}: frame {number} is malformed"
+                assert record["beats"] == len(words), f"{self.name}: frame {number} has extra beats"
+                inputs = [self.beats[record["first_beat"] + k][3] & 0xFFF for k in range(len(words))]
+                assert [word & 0xFFF for word in words] == inputs, f"{self.name}: frame {number} is filtered"
             record["status"] = status
             record["first_output"] = len(self.outputs)
             record["outputs"] = len(words)
@@ -227,6 +236,10 @@ def whole(pixels):
     return lambda case: case.image(pixels)
 
 
+def unblanked(pixels):
+    return lambda case: case.image(pixels, gap=0)
+
+
 # cases
 
 def workload():
@@ -470,6 +483,42 @@ def reset_ring():
     return case
 
 
+def bypass():
+    case = Case("bypass", 9)
+    case.frame(config(16, 8, 0), whole(np.full((8, 16), 100)), note="flat field")
+    case.frame(config(16, 8, 0, 63, 0), whole(noise(8, 16, 900)), note="random pixels")
+    # Without vertical blanking each TUSER waits at the head of the input FIFO
+    # while the frame before is flushed, so a pass-through decision that is
+    # taken at the frame marker, or one step early, shows at a frame's first or
+    # last pixel.
+    run = [config(48, 24, 16), config(48, 24, 0), config(48, 24, 16)]
+    for number, setting in enumerate(run):
+        pixels = textured(24, 48, 910 + number, number)
+        if number == 0:
+            case.frame(setting, whole(pixels), note="filtered, written before the run")
+        else:
+            case.frame(setting, unblanked(pixels), action=ACTION_WRITE_DURING,
+                       note="no vertical blanking before it")
+        # the wrong decision changes both corners
+        if setting.strength == 0:
+            wrong = box_mean(pixels)
+        else:
+            wrong = pixels
+        expected = skd_model.filter_frame_fast(pixels, setting)
+        for x, y in ((0, 0), (47, 23)):
+            assert expected[y, x] != wrong[y, x], f"bypass: frame {number} pixel ({x}, {y})"
+    return case
+
+
+def box_mean(pixels):
+    """The 7 x 7 mean rounded half up, which release 1.0 gave at STRENGTH = 0."""
+    height, width = pixels.shape
+    padded = np.pad(pixels, 3, mode="edge")
+    total = sum(padded[3 + dy:3 + dy + height, 3 + dx:3 + dx + width]
+                for dy in range(-3, 4) for dx in range(-3, 4))
+    return (2 * total + 49) // 98
+
+
 def whole_head(pixels):
     """Lines 0 to 3 of a tall frame; the output line 0 depends on them alone."""
     def source(case):
@@ -479,7 +528,7 @@ def whole_head(pixels):
 
 
 def main():
-    builders = [workload, gaps, malformed, settings_case, sizes, arith, reset_core, reset_ring]
+    builders = [workload, gaps, malformed, settings_case, sizes, arith, reset_core, reset_ring, bypass]
     total = 0
     for builder in builders:
         case = builder()
diff --git a/tests/unit/gen_vectors.py b/tests/unit/gen_vectors.py
index 7929124..6216d74 100644
--- a/tests/unit/gen_vectors.py
+++ b/tests/unit/gen_vectors.py
@@ -302,8 +302,10 @@ def weights_vectors(folder, rng, count, strip):
         accumulate_out = []
         saturated = 0
         vanished = 0
+        passed = 0
         for _ in range(count):
             a, b, c = random_coefficients(rng, strip)
+            passed += a == 0 and c == 0
             window = random_window(rng, kernel)
             pixel = lambda dx, dy: window[dx + radius][dy + radius]  # noqa: E731
             fields = [(gap_choice(rng), 8), (a, 11), (b, 11), (c, 11)]
@@ -314,7 +316,7 @@ def weights_vectors(folder, rng, count, strip):
             weights = []
             products = []
             for dx, dy in pairs:
-                w = skd_arith.weight(a, b, c, dx, dy)
+                w = skd_arith.pair_weight(a, b, c, dx, dy)
                 pp = pixel(dx, dy) + pixel(-dx, -dy)
                 weights.append(w)
                 products.append(w * pp)
@@ -344,6 +346,7 @@ def weights_vectors(folder, rng, count, strip):
         write_records(folder, f"accumulate_out_k{kernel}", accumulate_out)
         counts[f"k{kernel}_saturated_offsets"] = saturated
         counts[f"k{kernel}_zero_weights"] = vanished
+        counts[f"k{kernel}_pass_through"] = passed
     return counts
 
 
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
index 295143a..4df8144 100755
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -7,6 +7,7 @@ rtl=$root/rtl
 jobs=${JOBS:-2}
 
 python3 "$root/tests/unit/gen_vectors.py" --out "$out/vectors" "$@"
+mkdir -p "$out/sim"
 
 steer_files="$rtl/skd_sqrt.sv $rtl/skd_recip.sv $rtl/skd_steer.sv"
 chain_files="$rtl/skd_tensor.sv $steer_files $rtl/skd_weights.sv $rtl/skd_accumulate.sv $rtl/skd_normalize.sv"
