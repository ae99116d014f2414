diff --git a/rtl/c2c_ahb_slave.sv b/rtl/c2c_ahb_slave.sv
--- a/rtl/c2c_ahb_slave.sv
+++ b/rtl/c2c_ahb_slave.sv
@@ -26,7 +26,7 @@
 );
 
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
-  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h04, LANE_COUNT};
+  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h05, LANE_COUNT};
 
   // bit 2 drives hreadyout and bit 1 drives hresp
   typedef enum logic [2:0] {
diff --git a/rtl/c2c_cascade.sv b/rtl/c2c_cascade.sv
--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -38,6 +38,10 @@
   logic [11:0] held_count;
   logic [3:0] held_age;
 
+  logic drop;
+  logic hold_taken;
+  logic take_oldest_taken;
+
   logic arrival;
   logic [1:0] candidate_tag;
   logic [11:0] candidate_count;
@@ -119,7 +123,19 @@
   assign store = !cfg_chain_head && count_final;
   assign remaining = kept - {1'b0, matched};
   assign overflow = store && remaining == 2'd2;
-  assign set_chain = (judge && !matched) || overflow;
+  // Release 5.3: at a swath's start every kept count and any held west count belong to an
+  // earlier swath, since the swath's first output row starts about 128 row times after the
+  // last output row of the swath before and a neighbour's count is at most one row late. A
+  // copy that is not the chain head drops them on its own first beat of the swath's first
+  // output row, and, while armed, in the cycle in which its west port register holds a
+  // row-sync with row start and swath start, which covers a copy that idles through a swath.
+  // A drop sets no flag and judges nothing. It applies to the counts kept or held before its
+  // cycle: a west count that arrives in that cycle is held, and a local count that becomes
+  // final in it is kept as the only one.
+  assign drop = !cfg_chain_head
+      && ((row_first_beat && row_swath_first) || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
+  assign hold_taken = drop ? arrival : hold;
+  assign set_chain = !drop && ((judge && !matched) || overflow);
   assign sum = candidate_count + {3'd0, oldest_count};
 
   // held west count
@@ -128,6 +144,8 @@
       held_valid <= 1'b0;
     else if (cfg_chain_head)
       held_valid <= 1'b0;
+    else if (drop)
+      held_valid <= arrival;
     else if (hold)
       held_valid <= 1'b1;
     else if (judge)
@@ -138,7 +156,7 @@
   // simulation that starts in reset, with no falling reset edge, still clears them.
   c2c_clock_gate u_held_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || hold),
+      .enable   (!core_rst_n || hold_taken),
       .scan_en  (scan_en),
       .gated_clk(held_clk)
   );
@@ -155,7 +173,7 @@
 
   c2c_clock_gate u_age_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || hold || held_valid),
+      .enable   (!core_rst_n || hold_taken || (held_valid && !drop)),
       .scan_en  (scan_en),
       .gated_clk(age_clk)
   );
@@ -163,7 +181,7 @@
   always_ff @(posedge age_clk or negedge core_rst_n) begin
     if (!core_rst_n)
       held_age <= 4'd0;
-    else if (hold)
+    else if (hold_taken)
       held_age <= 4'd0;
     else
       held_age <= held_age + 4'd1;
@@ -175,6 +193,8 @@
       kept <= 2'd0;
     else if (cfg_chain_head)
       kept <= 2'd0;
+    else if (drop)
+      kept <= {1'b0, store};
     else if (store && !overflow)
       kept <= remaining + 2'd1;
     else
@@ -182,10 +202,11 @@
   end
 
   assign take_oldest = store && remaining == 2'd0;
+  assign take_oldest_taken = drop ? store : take_oldest;
 
   c2c_clock_gate u_oldest_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || take_oldest || matched || overflow),
+      .enable   (!core_rst_n || take_oldest_taken || (!drop && (matched || overflow))),
       .scan_en  (scan_en),
       .gated_clk(oldest_clk)
   );
@@ -194,7 +215,7 @@
     if (!core_rst_n) begin
       oldest_count <= 9'd0;
       oldest_tag <= 2'd0;
-    end else if (take_oldest) begin
+    end else if (take_oldest_taken) begin
       oldest_count <= local_count;
       oldest_tag <= count_tag;
     end else begin
@@ -205,7 +226,7 @@
 
   c2c_clock_gate u_newest_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || (store && remaining != 2'd0)),
+      .enable   (!core_rst_n || (!drop && store && remaining != 2'd0)),
       .scan_en  (scan_en),
       .gated_clk(newest_clk)
   );
@@ -227,14 +248,14 @@
     else if (cfg_chain_head)
       east_count_valid <= count_final;
     else
-      east_count_valid <= judge;
+      east_count_valid <= judge && !drop;
   end
 
   assign head_count = cfg_chain_head && count_final;
 
   c2c_clock_gate u_east_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || head_count || judge),
+      .enable   (!core_rst_n || head_count || (judge && !drop)),
       .scan_en  (scan_en),
       .gated_clk(east_clk)
   );
