# deliberate test bug: u_held_gate opens on release 5.2's hold term, without the drop

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -156,7 +156,7 @@
   // simulation that starts in reset, with no falling reset edge, still clears them.
   c2c_clock_gate u_held_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || hold_taken),
+      .enable   (!core_rst_n || hold),
       .scan_en  (scan_en),
       .gated_clk(held_clk)
   );
