--- a/model/c2c_model.py
+++ b/model/c2c_model.py
@@ -43,7 +43,7 @@
 @dataclass(frozen=True)
 class Config:
     pitch: int = 640
-    gain: int = 4
+    gain: int = 7
     tracking: bool = True
     coefficients: np.ndarray | None = None
 
--- a/model/converge.py
+++ b/model/converge.py
@@ -10,6 +10,7 @@
 ROWS = 1127
 LOCK_ROWS = 2127
 GAINS = (7, 8)
+RESET_GAINS = {"1.0": 4, "1.1": model.Config().gain}
 STEP = 1 / model.PHASES
 
 
@@ -71,6 +72,15 @@
     return int(outside[-1]) + 1 if len(outside) else 0
 
 
+def first_within(history, offset):
+    inside = np.nonzero(np.abs(history - offset) <= 1)[0]
+    return int(inside[0]) if len(inside) else len(history)
+
+
+def row_count(rows, history):
+    return "never" if rows == len(history) else str(rows)
+
+
 def main():
     true_steps = TRUE_PITCH * model.PHASES
     print("command: python3 model/converge.py")
@@ -173,6 +183,36 @@
               f"{derived_bias(phase, (0, 3), noise_step):+16.1f}  {noisy_outer.mean():+8.1f}  {noisy_outer.std():12.1f}")
     print(f"measured means carry a standard error of about {noisy_outer.std() / np.sqrt(len(noisy_outer)):.1f} (noise 4) "
           f"and {row_sums(two_level, 640).std() / np.sqrt(len(noisy_outer)):.1f} (100 or 101)")
+    print()
+
+    # GAIN at its reset value in each release
+    print(f"GAIN at reset: {RESET_GAINS['1.0']} in release 1.0, {RESET_GAINS['1.1']} in release 1.1; gradient from taps 0 and 3")
+    print(f"featureless area, {LOCK_ROWS - 127} output rows, C starts at 0")
+    print("image         PITCH  release  GAIN  mean C  min C  max C  rows within one step of 0")
+    for label, image in flats:
+        for pitch in (640, 649):
+            for release, gain in RESET_GAINS.items():
+                history = corrections(image, pitch, gain)
+                within = np.mean(np.abs(history) <= 1)
+                print(f"{label:12s}  {pitch:5d}  {release:>7s}  {gain:4d}  {history.mean():+6.2f}  {history.min():+5d}  "
+                      f"{history.max():+5d}  {100 * within:25.1f}%")
+    print()
+
+    print(f"periodic image, PITCH 0.42 row off, {ROWS - 127} output rows without noise and {LOCK_ROWS - 127} with noise 4")
+    print("noise  PITCH  true offset  release  GAIN  first row within one step  rows to converge  min C  max C  "
+          "rows within one step")
+    start_pitches = (round(true_steps + 0.4 * model.PHASES + 0.5), round(true_steps - 0.4 * model.PHASES - 0.5))
+    for noise, image in ((0.0, clean), (4.0, periodic_image(LOCK_ROWS, 4.0, 7))):
+        for pitch in start_pitches:
+            offset = true_steps - pitch
+            for release, gain in RESET_GAINS.items():
+                history = corrections(image, pitch, gain)
+                first = row_count(first_within(history, offset), history)
+                converged = row_count(rows_to_converge(history, offset), history)
+                within = np.mean(np.abs(history - offset) <= 1)
+                print(f"{noise:5.1f}  {pitch:5d}  {offset:+11.1f}  {release:>7s}  {gain:4d}  {first:>25s}  {converged:>16s}  "
+                      f"{history.min():+5d}  {history.max():+5d}  {100 * within:19.1f}%")
+    print("rows to converge counts the output rows up to the last one more than one step from the true offset")
 
 
 if __name__ == "__main__":
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -338,6 +338,19 @@
     assert np.abs(history).max() <= 3
 
 
+def test_reset_gain_holds_flat_area_and_converges():
+    gain = model.Config().gain
+    for seed in range(4):
+        history = converge.corrections(converge.two_level_image(427, seed), 640, gain)
+        assert np.abs(history).max() <= 1, seed
+
+    image = converge.periodic_image(400, 0.0, 0)
+    for pitch in (663, 636):
+        offset = converge.TRUE_PITCH * model.PHASES - pitch
+        history = converge.corrections(image, pitch, gain)
+        assert converge.rows_to_converge(history, offset) <= 4, pitch
+
+
 def test_correction_converges_with_noise():
     image = converge.periodic_image(1127, 4.0, 7)
     for pitch in (663, 636):
