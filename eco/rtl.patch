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
+  logic [1:0] kept_now;
+  logic held_now;
+
   logic arrival;
   logic [1:0] candidate_tag;
   logic [11:0] candidate_count;
@@ -105,19 +109,33 @@
       east_row_sync <= 4'd0;
   end
 
+  // Release 5.3: at a swath's start every kept count and any held west count belong to an
+  // earlier swath, since the swath's first output row starts about 128 row times after the
+  // last output row of the swath before and a neighbour's count is at most one row late. A
+  // copy that is not the chain head drops them on its own first beat of the swath's first
+  // output row, and, while armed, in the cycle in which its west port register holds a
+  // row-sync with row start and swath start, which covers a copy that idles through a swath.
+  // A drop sets no flag. It applies to the counts kept or held before its cycle: a west count
+  // that arrives in that cycle and a local count that becomes final in it are handled after it.
+  assign drop = !cfg_chain_head
+      && ((row_first_beat && row_swath_first) || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
+  assign kept_now = drop ? 2'd0 : kept;
+  assign held_now = held_valid && !drop;
+
   // A west count is judged against the local counts kept before this cycle. With none kept
   // it is held, because a neighbour whose frames run a few cycles behind finishes the same
   // row after the count arrives. The held count is judged once a local count is kept, when
   // the next west count arrives, or after 16 cycles.
   assign arrival = armed && !cfg_chain_head && west_count_valid_port;
+  // The candidate is read only when a count is judged, which never falls in a drop's cycle.
   assign candidate_tag = held_valid ? held_tag : west_count_tag_port;
   assign candidate_count = held_valid ? held_count : west_count_port;
-  assign judge = !cfg_chain_head && (held_valid || arrival)
-      && (kept != 2'd0 || (held_valid && (arrival || held_age == 4'd15)));
-  assign hold = arrival && (held_valid || kept == 2'd0);
-  assign matched = judge && kept != 2'd0 && oldest_tag == candidate_tag;
+  assign judge = !cfg_chain_head && (held_now || arrival)
+      && (kept_now != 2'd0 || (held_now && (arrival || held_age == 4'd15)));
+  assign hold = arrival && (held_now || kept_now == 2'd0);
+  assign matched = judge && kept_now != 2'd0 && oldest_tag == candidate_tag;
   assign store = !cfg_chain_head && count_final;
-  assign remaining = kept - {1'b0, matched};
+  assign remaining = kept_now - {1'b0, matched};
   assign overflow = store && remaining == 2'd2;
   assign set_chain = (judge && !matched) || overflow;
   assign sum = candidate_count + {3'd0, oldest_count};
@@ -132,6 +150,8 @@
       held_valid <= 1'b1;
     else if (judge)
       held_valid <= 1'b0;
+    else
+      held_valid <= held_now;
   end
 
   // The core reset opens the gates of the registers it clears as well, so that a
@@ -155,7 +175,7 @@
 
   c2c_clock_gate u_age_gate (
       .clk      (clk),
-      .enable   (!core_rst_n || hold || held_valid),
+      .enable   (!core_rst_n || hold || held_now),
       .scan_en  (scan_en),
       .gated_clk(age_clk)
   );
