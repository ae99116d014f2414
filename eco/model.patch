--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -13,6 +13,12 @@
 PITCH_MAX = 1920
 GAIN_MAX = 15
 
+STATUS_FRAMING = 1
+STATUS_CHAIN = 2
+STATUS_OVERRUN = 4
+STATUS_CLAMPED = 8
+STATUS_MASK = 15
+
 
 def round_half_away(value):
     magnitude = int(abs(value) + Fraction(1, 2))
@@ -71,6 +77,7 @@
     row_sum: int
     next_correction: int
     nonzero: int
+    clamped: bool = False
 
 
 def tap_positions(center, pitch):
@@ -103,11 +110,30 @@
     return np.sign(pixels[row + 2] - pixels[row - 1])
 
 
-def next_correction(correction, row_sum, gain):
+def stepped_correction(correction, row_sum, gain):
     step = abs(row_sum) >> gain
     if row_sum < 0:
         step = -step
-    return max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, correction - step))
+    return correction - step
+
+
+def next_correction(correction, row_sum, gain):
+    return max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, stepped_correction(correction, row_sum, gain)))
+
+
+# STATUS.clamped, release 2.1: a step that lands on the limit is not cut
+def step_clamped(correction, row_sum, gain):
+    stepped = stepped_correction(correction, row_sum, gain)
+    return stepped > CORRECTION_LIMIT or stepped < -CORRECTION_LIMIT
+
+
+def sets_clamped(correction, row_sum, config):
+    return config.tracking and step_clamped(correction, row_sum, config.gain)
+
+
+# one core cycle of STATUS; a flag set in the cycle of a clearing write stays set
+def status_after(status, sets=0, clears=0):
+    return ((status & ~clears) | sets) & STATUS_MASK
 
 
 def check_swath(swath):
@@ -140,6 +166,7 @@
 
         row_sum = int(np.sum(gradient(pixels, forward) * (y_forward - y_back)))
         updated = rule(correction, row_sum, config.gain) if config.tracking else correction
+        clamped = sets_clamped(correction, row_sum, config)
 
         yield OutputRow(
             swath=index,
@@ -149,6 +176,7 @@
             row_sum=row_sum,
             next_correction=updated,
             nonzero=int(np.count_nonzero(differences)),
+            clamped=clamped,
         )
         correction = updated
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -178,6 +178,75 @@
     assert [row.row_sum for row in rows] == [256 * 40] * 3
 
 
+# STATUS.clamped, release 2.1
+def counted_sum_swath(count, sign):
+    # one output row whose row sum is sign * count
+    swath = blank_swath()
+    swath[84, :count] = 10
+    swath[86, :count] = 11
+    swath[44, :count] = 10 - sign
+    return swath
+
+
+def check_clamped_flag_each_way():
+    low = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0)))
+    assert [row.row_sum for row in low] == [256 * 40, 256 * 38, 256 * 38]
+    assert [row.clamped for row in low] == [True, True, True]
+    for sign, limit in ((1, -32), (-1, 32)):
+        row = only_row(counted_sum_swath(200, sign), model.Config(pitch=640, gain=0))
+        assert row.row_sum == 200 * sign
+        assert row.next_correction == limit
+        assert row.clamped
+    for correction, row_sum, gain in ((30, -48, 4), (-30, 48, 4), (32, -1, 0), (-32, 1, 0), (0, -65280, 0), (0, 65280, 0)):
+        assert model.step_clamped(correction, row_sum, gain), (correction, row_sum, gain)
+
+
+def check_clamped_flag_not_at_limit():
+    for sign, landing in ((-1, 32), (1, -32)):
+        row = only_row(counted_sum_swath(32, sign), model.Config(pitch=640, gain=0))
+        assert row.row_sum == 32 * sign
+        assert row.next_correction == landing
+        assert not row.clamped
+        row = only_row(counted_sum_swath(33, sign), model.Config(pitch=640, gain=0))
+        assert row.next_correction == landing
+        assert row.clamped
+    for correction, row_sum, gain in ((0, -512, 4), (0, 512, 4), (31, -16, 4), (-31, 16, 4), (32, 15, 4), (-32, -15, 4), (32, 0, 0)):
+        assert not model.step_clamped(correction, row_sum, gain), (correction, row_sum, gain)
+
+
+def check_clamped_flag_tracking_off():
+    rows = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0, tracking=False)))
+    assert [row.row_sum for row in rows] == [256 * 40] * 3
+    assert [row.clamped for row in rows] == [False, False, False]
+    for sign in (1, -1):
+        row = only_row(counted_sum_swath(200, sign), model.Config(pitch=640, gain=0, tracking=False))
+        assert row.row_sum == 200 * sign
+        assert not row.clamped
+
+
+def check_clamped_flag_not_at_setup():
+    # the first swath ends with a cut step; the second starts from C = 0 and steps by one
+    rows = model.run([ramp_swath(130), counted_sum_swath(16, -1)], model.Config(pitch=640, gain=4))
+    assert [(row.swath, row.clamped) for row in rows] == [(0, True), (0, True), (0, True), (1, False)]
+    assert rows[2].next_correction == -32
+    assert rows[3].correction == 0
+    assert rows[3].next_correction == 1
+
+
+def check_status_clear_and_set_wins():
+    clamped = model.STATUS_CLAMPED
+    assert model.status_after(0, sets=clamped) == clamped
+    assert model.status_after(clamped) == clamped
+    assert model.status_after(clamped, clears=clamped) == 0
+    assert model.status_after(clamped, sets=clamped, clears=clamped) == clamped
+    assert model.status_after(0, sets=clamped, clears=0xFFFFFFFF) == clamped
+    everything = model.STATUS_FRAMING | model.STATUS_CHAIN | model.STATUS_OVERRUN | clamped
+    assert model.status_after(everything, clears=0x7) == clamped
+    assert model.status_after(everything, clears=clamped) == 0x7
+    assert model.status_after(everything, sets=model.STATUS_OVERRUN, clears=0xFFFFFFFF) == model.STATUS_OVERRUN
+    assert model.status_after(0, sets=0xFFFFFFF0) == 0
+
+
 # swaths
 def check_swath_start_loads_pitch_and_gain():
     first = model.Config(pitch=640, gain=0)
@@ -210,6 +279,11 @@
     check_tracking_off_holds_correction,
     check_swath_start_loads_pitch_and_gain,
     check_output_row_count,
+    check_clamped_flag_each_way,
+    check_clamped_flag_not_at_limit,
+    check_clamped_flag_tracking_off,
+    check_clamped_flag_not_at_setup,
+    check_status_clear_and_set_wins,
 ]
 
 
@@ -268,6 +342,38 @@
     return np.array(table, dtype=np.int64)
 
 
+def clamped_at_limit(correction, row_sum, gain):
+    return abs(model.stepped_correction(correction, row_sum, gain)) >= model.CORRECTION_LIMIT
+
+
+def clamped_high_only(correction, row_sum, gain):
+    return model.stepped_correction(correction, row_sum, gain) > model.CORRECTION_LIMIT
+
+
+def clamped_ignoring_tracking(correction, row_sum, config):
+    return model.step_clamped(correction, row_sum, config.gain)
+
+
+def run_stepping_at_setup(swaths, config, correction_rule=None):
+    # the set-up of each later swath takes the old swath's last step, and a cut there sets the flag
+    configs = [config] * len(swaths) if isinstance(config, model.Config) else list(config)
+    rows = []
+    for index, (swath, swath_config) in enumerate(zip(swaths, configs)):
+        swath_rows = list(model.process_swath(swath, swath_config, index, correction_rule))
+        if rows and swath_rows and model.step_clamped(rows[-1].next_correction, rows[-1].row_sum, swath_config.gain):
+            swath_rows[0].clamped = True
+        rows.extend(swath_rows)
+    return rows
+
+
+def status_clear_wins(status, sets=0, clears=0):
+    return (status | sets) & ~clears & model.STATUS_MASK
+
+
+def status_clear_three_bits(status, sets=0, clears=0):
+    return ((status & ~(clears | (clears & 4) << 1)) | sets) & model.STATUS_MASK
+
+
 WRONG_VARIANTS = {
     "floored shift": ("next_correction", converge.floored_correction),
     "no clamp": ("next_correction", unclamped_correction),
@@ -278,6 +384,12 @@
     "gradient from taps 0 and 1": ("gradient_sign", trailing_gradient),
     "gradient from taps 1 and 2": ("gradient_sign", converge.inner_gradient),
     "kernel without tap correction": ("kernel_table", misrounded_kernel),
+    "clamped at the limit": ("step_clamped", clamped_at_limit),
+    "clamped one way only": ("step_clamped", clamped_high_only),
+    "clamped with tracking off": ("sets_clamped", clamped_ignoring_tracking),
+    "set-up takes the last step": ("run", run_stepping_at_setup),
+    "clear wins over a set": ("status_after", status_clear_wins),
+    "clear of flags 0 to 2 takes bit 3": ("status_after", status_clear_three_bits),
 }
 
 
