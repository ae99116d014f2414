# deliberate test bug: the drop is taken from the input's swath start (the word with pix_sof) instead of the copy's own first beat of the swath's first output row

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -15,6 +15,7 @@
     output logic [11:0] east_count,
     input  logic        row_first_beat,
     input  logic        row_swath_first,
+    input  logic        input_swath_start,
     input  logic [1:0]  row_tag,
     input  logic        count_final,
     input  logic [8:0]  local_count,
@@ -133,7 +134,7 @@
   // cycle: a west count that arrives in that cycle is held, and a local count that becomes
   // final in it is kept as the only one.
   assign drop = !cfg_chain_head
-      && ((row_first_beat && row_swath_first) || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
+      && (input_swath_start || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
   assign hold_taken = drop ? arrival : hold;
   assign set_chain = !drop && ((judge && !matched) || overflow);
   assign sum = candidate_count + {3'd0, oldest_count};
--- a/rtl/colusa_c2c.sv
+++ b/rtl/colusa_c2c.sv
@@ -396,6 +396,7 @@
         .east_count       (east_count),
         .row_first_beat   (row_first_beat),
         .row_swath_first  (row_swath_first),
+        .input_swath_start (swath_start),
         .row_tag          (row_tag),
         .count_final      (count_final),
         .local_count      (local_count),
