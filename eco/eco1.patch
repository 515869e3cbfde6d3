diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/design.json b/design.json
--- a/design.json	2026-12-25 10:56:49.105184638 +0000
+++ b/design.json	2026-12-25 10:56:53.002110786 +0000
@@ -75,7 +75,8 @@
       "+test=hold",
       "+test=snapshot",
       "+test=regmap",
-      "+test=idle_gates"
+      "+test=idle_gates",
+      "+test=notch"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/model/pmon_model.py b/model/pmon_model.py
--- a/model/pmon_model.py	2026-12-25 10:56:49.096118811 +0000
+++ b/model/pmon_model.py	2026-12-25 10:56:53.002439166 +0000
@@ -205,7 +205,13 @@
 
 # Weight
 
+NOTCH_SHIFTS = 2
+
+
 def weight(p, q, shift_a, shift_b, window_log2):
+    # drop a pair whose shifts differ by more than two
+    if abs(shift_a - shift_b) > NOTCH_SHIFTS:
+        return 0
     reference = 2 * max(0, 12 - window_log2)
     total = max(0, shift_a + shift_b - reference)
     if total >= 16:
@@ -235,10 +241,10 @@
         sy += w * y
         sxy += w * x * y
 
-    # close mean and slope
-    mean_dgd = sy // s0 if s0 > 0 else 0
+    # close mean and slope, with no result unless two pairs at different x keep a weight
     den = s0 * s2 - s1 * s1
     num = s0 * sxy - s1 * sy
+    mean_dgd = sy // s0 if den > 0 else 0
     slope = 0
     if den > 0:
         magnitude = (256 * abs(num)) // den
@@ -252,7 +258,7 @@
         peak_pdl = min(4095, max(powered) >> 4)
 
     return dict(mean_dgd=mean_dgd, slope=slope, mean_pdl=mean_pdl,
-                peak_pdl=peak_pdl, no_result=(s0 == 0))
+                peak_pdl=peak_pdl, no_result=(den == 0))
 
 
 def record(fields, frame_error, overrun, saturation, sequence):
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 10:56:49.096163802 +0000
+++ b/model/test_model.py	2026-12-25 10:56:53.002665919 +0000
@@ -461,3 +461,60 @@
                             capture_output=True, text=True)
     print(result.stdout)
     assert result.returncode == 0
+
+
+# Filter-edge notch
+
+@pytest.mark.parametrize("shift_a, shift_b, kept", [
+    (10, 12, True), (12, 10, True), (11, 11, True), (10, 13, False), (13, 10, False),
+    (5, 7, True), (7, 5, True), (18, 2, False), (2, 18, False), (23, 0, False), (0, 24, False)])
+def test_notch_weight(shift_a, shift_b, kept):
+    # In a window of one frame the reference is 24, so every pair here has a weight without the notch
+    weight = model.weight(2 ** 31, 2 ** 31, shift_a, shift_b, 0)
+    assert (weight == 2 ** 14) if kept else (weight == 0)
+
+
+def test_one_pair_has_no_result():
+    bins = [dict(weight=0, dgd=1000, pdl=256, power=True) for _ in range(BINS)]
+    bins[255]["weight"] = 300
+    fields = model.fit(bins)
+    assert fields["no_result"] and fields["mean_dgd"] == 0 and fields["slope"] == 0
+
+    # a second pair at another position gives a result
+    bins[100]["weight"] = 1
+    fields = model.fit(bins)
+    assert not fields["no_result"] and fields["mean_dgd"] == 1000
+
+
+def notch_case(name):
+    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
+    import gen_cases
+
+    case = gen_cases.CASES[name]()
+    sums, _ = model.accumulate(case["frames"], case["cuts"], case["window_log2"])
+    shifts = [model.normalize(s)[1] for s in sums] + [24]
+    bins = model.solve_bins(sums, case["window_log2"])
+    _, fields = model.solve(sums, case["window_log2"])
+    return shifts, bins, fields
+
+
+def test_notch_cases():
+    # drop exactly the pairs more than two shifts apart that would keep a weight otherwise
+    shifts, bins, fields = notch_case("notch_steps")
+    weighted = {k: shifts[k] - shifts[k + 1] for k in range(BINS - 1) if bins[k]["weight"]}
+    assert weighted == {60: -2, 61: 2, 420: 2, 421: -2}
+    assert [shifts[k] - shifts[k + 1] for k in (180, 181, 300, 301, 302)] == [-3, 3, -13, 13, -15]
+    assert not fields["no_result"]
+
+    shifts, bins, fields = notch_case("notch_band")
+    dropped = [k for k in range(BINS - 1) if bins[k]["weight"] == 0]
+    assert dropped == [247, 263]
+    assert not fields["no_result"]
+
+    shifts, bins, fields = notch_case("notch_all")
+    assert all(abs(shifts[k] - shifts[k + 1]) > 2 for k in range(BINS - 1))
+    assert fields["no_result"] and fields["mean_dgd"] == 0
+
+    shifts, bins, fields = notch_case("notch_one")
+    assert [k for k in range(BINS - 1) if bins[k]["weight"]] == [255]
+    assert fields["no_result"] and fields["mean_dgd"] == 0 and fields["slope"] == 0
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/rtl/pmon_fit.sv b/rtl/pmon_fit.sv
--- a/rtl/pmon_fit.sv	2026-12-25 10:56:49.094629604 +0000
+++ b/rtl/pmon_fit.sv	2026-12-25 10:56:53.002967560 +0000
@@ -62,9 +62,18 @@
     end
   end
 
+  // Drop a pair whose block exponents differ by more than two. The
+  // difference is biased by two at full width with a sign bit, so it never
+  // wraps back into the kept range.
+  logic [5:0] shift_difference;
+  logic       pair_notch;
+
+  assign shift_difference = 6'(bin_a_shift) - 6'(bin_b_shift) + 6'd2;
+  assign pair_notch = shift_difference > 6'd4;
+
   always_comb begin
     weight = bin_trace >> shift_total[3:0];
-    if (shift_total >= 6'd16) begin
+    if ((shift_total >= 6'd16) || pair_notch) begin
       weight = '0;
     end
   end
@@ -347,11 +356,13 @@
     end else begin
       fit_done <= finishing && finish_cycle == FINAL;
       if (finishing && finish_cycle == FINAL) begin
-        mean_dgd <= mean_dgd_next;
+        // Take a zero slope denominator as no result, since the notch can
+        // leave a single pair with weight, and clear the mean with it
+        mean_dgd <= denominator_positive ? mean_dgd_next : '0;
         dgd_slope <= slope_next;
         mean_pdl <= mean_pdl_next;
         peak_pdl <= pdl_peak[15:4];
-        no_result <= empty_fit;
+        no_result <= !denominator_positive;
       end
     end
   end
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/scripts/gen_cases.py b/scripts/gen_cases.py
--- a/scripts/gen_cases.py	2026-12-25 10:56:49.097205477 +0000
+++ b/scripts/gen_cases.py	2026-12-25 10:56:53.003190373 +0000
@@ -167,6 +167,90 @@
     return whole([channels.quantize(matrices, 1900, source, 1.5)], 0)
 
 
+# Filter-edge notch cases
+
+def scaled_beat(beat, shift):
+    """The beat scaled down so that it normalizes with the given shift."""
+    own = model.normalize(beat)[1]
+    if own > shift:
+        raise ValueError(f"a beat of shift {own} cannot be scaled to {shift}")
+    scaled = [value >> (shift - own) for value in beat]
+    if model.normalize(scaled)[1] != shift:
+        raise ValueError(f"scaling gave shift {model.normalize(scaled)[1]}, not {shift}")
+    return scaled
+
+
+def shaped_frame(seed, delta, shifts):
+    """One frame of a random channel, each bin scaled to its shift at a window of one frame."""
+    source = Source(seed)
+    matrices = random_channel(source, [delta] * (BINS - 1), 3.0)
+    frame = channels.quantize(matrices, 1900, source, 1.0)
+    return [scaled_beat(beat, shift) if shift < 24 else [0] * 8
+            for beat, shift in zip(frame, shifts)]
+
+
+def case_notch_steps():
+    # Groups of bins between dark bins, with their shifts in a window of 8
+    # frames. The dark background keeps every other weight at zero, so each
+    # pair below moves the record on its own.
+    groups = {
+        60: [11, 13, 11],        # -2 and +2, kept
+        180: [11, 14, 11],       # -3 and +3, dropped
+        300: [9, 22, "full"],    # -13, +13, then -15 into a dark bin, dropped
+        420: [13, 11, 13],       # +2 and -2, kept
+    }
+    window_log2 = 3
+    shifts = [24] * BINS
+    for start, group in groups.items():
+        for offset, shift in enumerate(group):
+            shifts[start + offset] = shift
+
+    # sums of 2^3 frames are 8 times a beat, so a beat takes the shift plus 3
+    frame = shaped_frame(1011, 0.3, [min(24, s + window_log2) if isinstance(s, int) else 24 for s in shifts])
+    frames = [list(frame) for _ in range(4)]
+    for f in range(4):
+        for k, shift in enumerate(shifts):
+            if shift == "full":
+                frames[f][k] = [-2048] * 8
+            elif shift == 22:
+                # only one frame of four carries the bin, so its sum is 2 and not 8 times a beat
+                frames[f][k] = scaled_beat(frame[k - 1], 23) if f == 0 else [0] * 8
+    return dict(frames=frames, cuts=[BINS] * 4, window_log2=window_log2)
+
+
+def case_notch_band():
+    # a filter notch 20 dB deep over bins 248 to 263, with a steep phase step at each edge
+    source = Source(1012)
+    gains = [0.1 if 248 <= k < 264 else 1.0 for k in range(BINS)]
+    deltas = [2.5 if k in (247, 263) else 0.1 for k in range(BINS - 1)]
+    matrices = channels.pmd_channel(deltas, 3.0, channels.random_unitary(source), channels.random_unitary(source),
+                                    channels.random_unitary(source), gains=gains)
+    return whole([channels.quantize(matrices, 1900, source, 1.0)], 0)
+
+
+def alternating_shifts(seed):
+    # every neighbour differs by three or more, up to 11
+    source = Source(seed)
+    shifts = [12]
+    for _ in range(BINS - 1):
+        choices = [s for s in range(12, 24) if abs(s - shifts[-1]) >= 3]
+        shifts.append(choices[int(source.uniform(0, len(choices))) % len(choices)])
+    return shifts
+
+
+def case_notch_all():
+    return whole([shaped_frame(1013, 0.2, alternating_shifts(1013))], 0)
+
+
+def case_notch_one():
+    shifts = alternating_shifts(1014)
+    shifts[256] = shifts[255]
+    for k in (254, 257):
+        if abs(shifts[k] - shifts[255]) < 3:
+            shifts[k] = shifts[255] + 3 if shifts[255] < 18 else shifts[255] - 3
+    return whole([shaped_frame(1014, 0.2, shifts)], 0)
+
+
 CASES = {
     "basic": case_basic,
     "window4": case_window4,
@@ -182,6 +266,10 @@
     "abort_first": case_abort_first,
     "saturation": case_saturation,
     "workload": case_workload,
+    "notch_steps": case_notch_steps,
+    "notch_band": case_notch_band,
+    "notch_all": case_notch_all,
+    "notch_one": case_notch_one,
 }
 
 
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/tb/pmon_tb.sv b/tb/pmon_tb.sv
--- a/tb/pmon_tb.sv	2026-12-25 10:56:49.109140176 +0000
+++ b/tb/pmon_tb.sv	2026-12-25 10:56:53.003548024 +0000
@@ -761,7 +761,7 @@
 
   // Expect the reference model's record and CRC-32 of the result words for one faint frame,
   // held to the model by scripts/gen_bench_constants.py --check
-  localparam logic [63:0] FAINT_RECORD = 64'h00FF_F443_FE3A_003D;
+  localparam logic [63:0] FAINT_RECORD = 64'h00FF_F443_0000_003B;
   localparam logic [31:0] FAINT_CRC = 32'h702F_95D2;
 
   task automatic run_faint();
@@ -1464,8 +1464,11 @@
     spread_record = record_log[records_before % LOG_SIZE];
     for (int bin = 0; bin < 4; bin++)
       reg_read(REG_RESULTS + 12'(4 * bin), spread_words[bin]);
-    if ((spread_record & (FLAG_FRAME_ERROR | FLAG_NO_RESULT)) !== FLAG_FRAME_ERROR && beats > 1)
-      report_error($sformatf("spread short frames: record %h, expected a result and the frame-error flag", spread_record));
+    // Frames of two beats leave a single pair, which the fit takes as no result
+    if (beats > 1 && (spread_record & (FLAG_FRAME_ERROR | FLAG_NO_RESULT))
+        !== (FLAG_FRAME_ERROR | ((beats == 2) ? FLAG_NO_RESULT : 64'h0)))
+      report_error($sformatf("spread short frames of %0d beats: record %h, expected the frame-error flag and %s", beats,
+                             spread_record, (beats == 2) ? "no result" : "a result"));
 
     records_before = record_count;
     idle(lead);
@@ -2095,6 +2098,18 @@
     run_case(0, 1'b1, 32'h0);
   endtask
 
+  // Run windows whose pairs differ in shift, where the fit drops pairs more than two apart
+  task automatic run_notch();
+    string names [0:3];
+
+    names = '{"notch_steps", "notch_band", "notch_all", "notch_one"};
+    power_up();
+    foreach (names[i]) begin
+      load_case(names[i]);
+      run_case(0, 1'b1, 32'h0);
+    end
+  endtask
+
   // Select the run
   initial begin
     real limit_us;
@@ -2134,6 +2149,7 @@
       "snapshot":   run_snapshot();
       "regmap":     run_regmap();
       "idle_gates": run_idle_gates();
+      "notch":      run_notch();
       default:      report_error({"unknown test ", test_name});
     endcase
 
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-25 10:56:49.097768154 +0000
+++ b/tests/cases/README.rst	2026-12-25 10:56:53.003946950 +0000
@@ -93,3 +93,24 @@
      - 1
      - DGD rising across the band, PDL 3 dB, roll-off at both band edges,
        linear common phase
+   * - ``notch_steps``
+     - 2^3
+     - 4
+     - four groups of bins between dark bins, whose pairs differ in shift by
+       -2 and +2 (kept), -3 and +3, -13, +13 and -15 (dropped)
+   * - ``notch_band``
+     - 2^0
+     - 1
+     - a 20 dB notch over bins 248 to 263 with a phase step of 2.5 rad at
+       each edge, so pairs 247 and 263 (shift differences -3 and +3) are
+       dropped
+   * - ``notch_all``
+     - 2^0
+     - 1
+     - neighbouring shifts differ by 3 to 11 everywhere, so every pair is
+       dropped and the record has no result
+   * - ``notch_one``
+     - 2^0
+     - 1
+     - as ``notch_all``, but bins 255 and 256 share a shift, so pair 255
+       alone keeps a weight and the record has no result
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/tests/unit/fit/gen_fit_vectors.py b/tests/unit/fit/gen_fit_vectors.py
--- a/tests/unit/fit/gen_fit_vectors.py	2026-12-25 10:56:49.103798348 +0000
+++ b/tests/unit/fit/gen_fit_vectors.py	2026-12-25 10:56:53.004118302 +0000
@@ -16,6 +16,8 @@
 
 
 def weight(trace, shift_a, shift_b, window_log2):
+    if abs(shift_a - shift_b) > 2:
+        return 0
     total = max(0, shift_a + shift_b - 2 * max(0, 12 - window_log2))
     return 0 if total >= 16 else trace >> total
 
@@ -32,8 +34,8 @@
         s2 += w * x * x
         sy += w * y
         sxy += w * x * y
-    mean_dgd = sy // s0 if s0 > 0 else 0
     den = s0 * s2 - s1 * s1
+    mean_dgd = sy // s0 if den > 0 else 0
     num = s0 * sxy - s1 * sy
     slope = 0
     if den > 0:
@@ -44,7 +46,7 @@
     mean_pdl = min(4095, (sum(powered) // len(powered)) >> 4) if powered else 0
     peak_pdl = min(4095, max(powered) >> 4) if powered else 0
     return dict(mean_dgd=mean_dgd, slope=slope, mean_pdl=mean_pdl, peak_pdl=peak_pdl,
-                no_result=int(s0 == 0))
+                no_result=int(den == 0))
 
 
 def model_fit(bins):
