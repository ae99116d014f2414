# deliberate test bug: u_oldest_gate opens on release 5.2's term, without the drop

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -206,7 +206,7 @@
 
   c2c_clock_gate u_oldest_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || take_oldest_taken || (!drop && (matched || overflow))),
+      .enable   (!core_rst_n || take_oldest || matched || overflow),
       .scan_en  (scan_en),
       .gated_clk(oldest_clk)
   );
