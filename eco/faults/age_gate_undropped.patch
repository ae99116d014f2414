# deliberate test bug: u_age_gate opens on release 5.2's term, without the drop

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -173,7 +173,7 @@
 
   c2c_clock_gate u_age_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || hold_taken || (held_valid && !drop)),
+      .enable   (!core_rst_n || hold || held_valid),
       .scan_en  (scan_en),
       .gated_clk(age_clk)
   );
