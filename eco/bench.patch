--- a/tb/colusa_c2c_tb.sv
+++ b/tb/colusa_c2c_tb.sv
@@ -2,7 +2,7 @@
 
 package c2c_tb_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'hC2C0_0104;
+  localparam logic [31:0] ID_VALUE = 32'hC2C0_0204;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -20,7 +20,7 @@
   localparam logic [31:0] CTRL_HEAD = 32'h4;
 
   localparam int PITCH_RESET = 640;
-  localparam int GAIN_RESET = 4;
+  localparam int GAIN_RESET = 7;
 
   // cubic kernel, a = -0.5, as tabulated in the interface document
   localparam logic [31:0] COEF_RESET [32] = '{
@@ -2400,7 +2400,7 @@
     hold = holds[step % 4];
     phase = step % 32;
     pitch = 200 + 13 * step;
-    gain = 5 + step % 11;
+    gain = (GAIN_RESET + 1 + step % 11) % 16;
     word = COEF_RESET[phase] ^ 32'h0101_0101;
     what = $sformatf("%s at %0.2f ns from its acknowledge edge", write ? "GAIN write" : "PITCH read", offset);
 
@@ -2440,7 +2440,7 @@
     if (step % 4 < 2)
       first = ahb_push(1'b0, ADDR_CTRL, 3'd2, 32'h0);
     else
-      first = ahb_push(1'b1, ADDR_GAIN, 3'd2, 32'd7);
+      first = ahb_push(1'b1, ADDR_GAIN, 3'd2, 32'd12);
     request_not_before[first] = rise;
     kind = step % 3;
     allowed = ahb_push(step % 2 == 1, gated_address(kind, phase), 3'd2, gated_new_value(kind, phase, step));
@@ -2852,8 +2852,11 @@
     if (floor_would_differ[3] < model_rows_in_swath[3] / 2)
       fail("stimulus fault: the noise at lock does not tell rounding toward zero from a floored shift");
 
-    // featureless pixels of 100 and 101, then a noisy periodic image 13 steps off its pitch
-    write_swath_parameters(640, 4);
+    // featureless pixels of 100 and 101 after a reset, with PITCH and GAIN left at their reset values,
+    // then a noisy periodic image 13 steps off its pitch
+    reset_both();
+    write_control(CTRL_ENABLE | CTRL_TRACKING | CTRL_HEAD, CASCADE_HEAD, WEST_NOISE);
+    poll_enabled = 1'b1;
     flat = monitor_swath + 1;
     send_swath(new_image(IMAGE_TWO_LEVEL, 0, 0, 100, 0, 0), 427);
     send_swath(new_image(IMAGE_PERIODIC, 640, 60, 128, 12, 0), 180);
@@ -2865,16 +2868,19 @@
     drain();
     check_registers_quiet();
 
-    // the sum's spread of about 11 a row lets C wander by several steps at GAIN 4 (from -9 to +4 over
-    // 2,000 rows in the reference model), while the inner taps drive it to about +16, so the bound
-    // is twelve steps either way
+    // the reference model's convergence study keeps C at 0 over 2,000 rows of this image at GAIN 7
+    // (GAIN 4 gave -9 to +4), since no row sum reaches the dead band of 128; the bench draws its own
+    // pixels, so the bound allows one step either way
+    // the inner taps' sum of about -64 a row stays inside the dead band too, so here ROWSUM, not C,
+    // tells the gradient's taps apart
+    expect_swath_parameters(flat, PITCH_RESET, GAIN_RESET);
     slot = flat % IMAGE_SLOTS;
     $display("pixels of 100 and 101: C ranged over %0d to %0d in %0d rows, mean %0.2f", model_minimum_correction[slot],
              model_maximum_correction[slot], model_rows_in_swath[slot],
              real'(correction_total[slot]) / real'(model_rows_in_swath[slot]));
     $display("at C = 0 the inner-tap gradient would sum %0d a row", inner_sum_total[slot] / model_rows_in_swath[slot]);
-    if (model_minimum_correction[slot] < -12 || model_maximum_correction[slot] > 12)
-      fail($sformatf("pixels of 100 and 101: C ranged over %0d to %0d, more than twelve steps from 0",
+    if (model_minimum_correction[slot] < -1 || model_maximum_correction[slot] > 1)
+      fail($sformatf("pixels of 100 and 101: C ranged over %0d to %0d, more than one step from 0",
                      model_minimum_correction[slot], model_maximum_correction[slot]));
     if (inner_sum_total[slot] / model_rows_in_swath[slot] > -32)
       fail("stimulus fault: the noisy flat image does not bias the inner-tap gradient");
