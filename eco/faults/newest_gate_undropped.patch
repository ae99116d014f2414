# deliberate test bug: u_newest_gate opens on release 5.2's term, without the drop

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -226,7 +226,7 @@
 
   c2c_clock_gate u_newest_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || (!drop && store && remaining != 2'd0)),
+      .enable   (!core_rst_n || (store && remaining != 2'd0)),
       .scan_en  (scan_en),
       .gated_clk(newest_clk)
   );
