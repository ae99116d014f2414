# deliberate test bug: the drop never acts on the west row-sync of a swath's start

--- a/rtl/c2c_cascade.sv
+++ b/rtl/c2c_cascade.sv
@@ -133,7 +133,7 @@
   // cycle: a west count that arrives in that cycle is held, and a local count that becomes
   // final in it is kept as the only one.
   assign drop = !cfg_chain_head
-      && ((row_first_beat && row_swath_first) || (armed && west_row_sync_port[1] && west_row_sync_port[0]));
+      && (row_first_beat && row_swath_first);
   assign hold_taken = drop ? arrival : hold;
   assign set_chain = !drop && ((judge && !matched) || overflow);
   assign sum = candidate_count + {3'd0, oldest_count};
