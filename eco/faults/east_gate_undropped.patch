# deliberate test bug: u_east_gate opens on release 5.2's judge term, without the drop

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -255,7 +255,7 @@
 
   c2c_clock_gate u_east_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || head_count || (judge && !drop)),
+      .enable   (!core_rst_n || head_count || judge),
       .scan_en  (scan_en),
       .gated_clk(east_clk)
   );
