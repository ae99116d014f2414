--- a/tb/colusa_c2c_tb.sv
+++ b/tb/colusa_c2c_tb.sv
@@ -2,7 +2,7 @@
 
 package c2c_tb_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'hC2C0_0404;
+  localparam logic [31:0] ID_VALUE = 32'hC2C0_0504;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -151,6 +151,9 @@
   localparam int WEST_EXTRA_EARLY = 6;
   localparam int WEST_EXTRA_PAIR = 7;
 
+  // a late neighbour's count reaches the west pins one row time after a lockstep one
+  localparam int LATE_CYCLES = 76;
+
   localparam int RESPONSE_OKAY = 0;
   localparam int RESPONSE_ERROR = 1;
   localparam int RESPONSE_ABORTED = 2;
@@ -200,6 +203,21 @@
     int count;
   } count_event_t;
 
+  typedef struct packed {
+    longint at_cycle;
+    logic [3:0] bundle;
+  } sync_event_t;
+
+  typedef struct packed {
+    longint at_cycle;
+    bit own;
+    int kept;
+    bit held;
+    int held_cycles;
+    bit arrival;
+    bit final_now;
+  } drop_event_t;
+
   // ports
   logic clk;
   logic rst_n;
@@ -437,8 +455,12 @@
   int kept_tag [$];
   int kept_count [$];
   logic [3:0] west_sync_history [4];
-  int west_previous_tag;
-  bit west_previous_valid;
+  logic west_valid_history [4];
+  logic [1:0] west_tag_history [4];
+  logic [11:0] west_count_history [4];
+  sync_event_t west_sync_schedule [$];
+  bit sync_at_row_end;
+  bit sync_with_late;
   bit west_row_scheduled;
   int west_lead;
   bit west_held_valid;
@@ -450,6 +472,11 @@
   int held_by_kept;
   int held_by_arrival;
   int held_by_time;
+  drop_event_t last_own_drop;
+  drop_event_t last_west_drop;
+  int first_row_latency;
+  int drops_own;
+  int drops_west;
   logic [1:0] east_tag_held;
   logic [11:0] east_count_held;
 
@@ -1081,6 +1108,7 @@
     output_started_swath = expected_swath[output_slot];
     output_started_center = expected_center[output_slot];
     if (expected_first[output_slot]) begin
+      first_row_latency = int'(cycle - expected_ready_cycle[output_slot]);
       rows_in_current_swath = 0;
       history_push(REGISTER_ROWCOUNT, 0, 0);
       output_swath_current = expected_swath[output_slot];
@@ -1177,6 +1205,9 @@
   function automatic void west_schedule_add(longint at_cycle, int tag, int count);
     count_event_t item;
     int position;
+    foreach (west_schedule[k])
+      if (west_schedule[k].at_cycle == at_cycle)
+        at_cycle++;
     item.at_cycle = at_cycle;
     item.tag = tag;
     item.count = count;
@@ -1188,8 +1219,20 @@
 
   // a lockstep neighbour's count reaches the west pins two cycles after the local row's last beat,
   // or up to three cycles sooner where the neighbour's bank frame runs ahead
+  function automatic void west_sync_add(longint at_cycle, logic [3:0] bundle);
+    sync_event_t item;
+    int position;
+    item.at_cycle = at_cycle;
+    item.bundle = bundle;
+    position = west_sync_schedule.size();
+    while (position > 0 && west_sync_schedule[position - 1].at_cycle > at_cycle)
+      position--;
+    west_sync_schedule.insert(position, item);
+  endfunction
+
   function automatic void west_cycle();
     count_event_t item;
+    longint late_cycle;
     if (west_mode == WEST_NOISE) begin
       west_row_sync = 4'(random_next());
       west_count_valid = random_next() % 2;
@@ -1213,21 +1256,37 @@
     if (row_end_now) begin
       if (west_mode == WEST_TAG_SHIFT) begin
         west_schedule_add(cycle + 2, (event_tag + 1) % 4, random_range(0, 4095));
-      end else if (west_mode == WEST_LATE) begin
-        if (west_previous_valid)
-          west_schedule_add(cycle + 2, west_previous_tag, random_range(0, 4095));
+      end else if (west_mode == WEST_LATE && !west_row_scheduled) begin
+        late_cycle = cycle + 2 + LATE_CYCLES;
+        west_schedule_add(late_cycle, event_tag, random_range(0, 4095));
+        if (sync_with_late) begin
+          west_sync_add(late_cycle, 4'b0011);
+          sync_with_late = 1'b0;
+        end
       end
-      west_previous_tag = event_tag;
-      west_previous_valid = !west_row_scheduled;
       west_row_scheduled = 1'b0;
     end
 
-    if (west_sync_noise)
+    // Noise never carries a swath start with a row start, which drops the kept counts.
+    if (west_sync_noise) begin
       west_row_sync = 4'(random_next());
-    else if (first_beat_now && west_mode != WEST_IDLE)
+      if (west_row_sync[1:0] == 2'b11)
+        west_row_sync[1] = 1'b0;
+    end else if (first_beat_now && west_mode != WEST_IDLE) begin
       west_row_sync = {2'(event_tag), event_first, 1'b1};
-    else
+    end else begin
       west_row_sync = 4'h0;
+    end
+    if (sync_at_row_end && row_end_now) begin
+      west_row_sync = 4'b0011;
+      sync_at_row_end = 1'b0;
+    end
+    while (west_sync_schedule.size() != 0 && west_sync_schedule[0].at_cycle < cycle) begin
+      fail("bench fault: a west row-sync scheduled for a cycle already past");
+      void'(west_sync_schedule.pop_front());
+    end
+    if (west_sync_schedule.size() != 0 && west_sync_schedule[0].at_cycle == cycle)
+      west_row_sync = west_sync_schedule.pop_front().bundle;
 
     while (west_schedule.size() != 0 && west_schedule[0].at_cycle < cycle) begin
       fail("bench fault: two west counts scheduled for one cycle");
@@ -1262,13 +1321,29 @@
     east_expected.push_back(item);
   endfunction
 
-  // the west pins driven now reach the west port register in the next core cycle, so the model
-  // works one cycle ahead of the bench's own count
+  function automatic void west_history_record();
+    west_sync_history[cycle % 4] = west_row_sync;
+    west_valid_history[cycle % 4] = west_count_valid;
+    west_tag_history[cycle % 4] = west_count_tag;
+    west_count_history[cycle % 4] = west_count;
+  endfunction
+
+  // The copy drops its counts in the cycle before its first beat of a swath shows at the
+  // difference ports, so the model judges the cycle before the bench's own count. It reads the
+  // west pins driven two cycles ago, which the west port register holds in that cycle.
   function automatic void chain_model();
     count_event_t item;
     longint now;
     bit arrival;
-    now = cycle + 1;
+    bit own_drop;
+    bit west_drop;
+    drop_event_t drop;
+    logic [1:0] arrival_tag;
+    logic [11:0] arrival_count;
+    now = cycle - 1;
+    arrival = west_valid_history[(cycle - 2) % 4] === 1'b1;
+    arrival_tag = west_tag_history[(cycle - 2) % 4];
+    arrival_count = west_count_history[(cycle - 2) % 4];
 
     // local counts kept from the cycle after they are final
     while (local_pending.size() != 0 && local_pending[0].at_cycle <= now) begin
@@ -1282,8 +1357,30 @@
       kept_count.push_back(item.count);
     end
 
+    // drop at a swath's start, before the judgement and the count that becomes final
+    own_drop = first_beat_now && event_first && output_slot >= 0;
+    west_drop = west_sync_history[(cycle - 2) % 4][1:0] == 2'b11;
+    if (own_drop || west_drop) begin
+      drop.at_cycle = now;
+      drop.own = own_drop;
+      drop.kept = kept_tag.size();
+      drop.held = west_held_valid;
+      drop.held_cycles = west_held_valid ? int'(now - west_held_since) : 0;
+      drop.arrival = arrival;
+      drop.final_now = local_pending.size() != 0 && local_pending[0].at_cycle == now + 1;
+      if (own_drop) begin
+        last_own_drop = drop;
+        drops_own++;
+      end else begin
+        last_west_drop = drop;
+        drops_west++;
+      end
+      kept_tag.delete();
+      kept_count.delete();
+      west_held_valid = 1'b0;
+    end
+
     // one judgement a cycle, a held count first
-    arrival = west_count_valid === 1'b1;
     if (west_held_valid && (arrival || kept_tag.size() != 0 || now - west_held_since >= 16)) begin
       if (arrival)
         held_by_arrival++;
@@ -1295,17 +1392,17 @@
       west_held_valid = 1'b0;
       if (arrival) begin
         west_held_valid = 1'b1;
-        west_held_tag = int'(west_count_tag);
-        west_held_count = int'(west_count);
+        west_held_tag = int'(arrival_tag);
+        west_held_count = int'(arrival_count);
         west_held_since = now;
       end
     end else if (arrival) begin
       if (kept_tag.size() != 0) begin
-        chain_judge(int'(west_count_tag), int'(west_count), now);
+        chain_judge(int'(arrival_tag), int'(arrival_count), now);
       end else begin
         west_held_valid = 1'b1;
-        west_held_tag = int'(west_count_tag);
-        west_held_count = int'(west_count);
+        west_held_tag = int'(arrival_tag);
+        west_held_count = int'(arrival_count);
         west_held_since = now;
       end
     end
@@ -1359,7 +1456,7 @@
       end
       default: ;
     endcase
-    west_sync_history[cycle % 4] = west_row_sync;
+    west_history_record();
 
     // count and tag hold between pulses
     if (east_count_valid === 1'b1) begin
@@ -1404,7 +1501,9 @@
       kept_tag.delete();
       kept_count.delete();
       west_schedule.delete();
-      west_previous_valid = 1'b0;
+      west_sync_schedule.delete();
+      sync_at_row_end = 1'b0;
+      sync_with_late = 1'b0;
       west_row_scheduled = 1'b0;
       west_held_valid = 1'b0;
       diff_held = 36'h0;
@@ -1437,7 +1536,7 @@
       first_beat_now = 1'b0;
       row_end_now = 1'b0;
       west_cycle();
-      west_sync_history[cycle % 4] = west_row_sync;
+      west_history_record();
       return;
     end
     if (core_in_reset) begin
@@ -2119,7 +2218,6 @@
     set_cascade_mode(CASCADE_OFF);
     west_mode = WEST_IDLE;
     ahb_write(ADDR_CTRL, control);
-    west_previous_valid = 1'b0;
     west_mode = west;
     set_cascade_mode(mode);
   endtask
@@ -3274,7 +3372,6 @@
 
     // neighbour one row late
     west_mode = WEST_LATE;
-    west_previous_valid = 1'b0;
     west_sync_noise = 1'b1;
     wait_output_rows(1, 38);
     chain_status_expect(32'h0, "a neighbour one row late");
@@ -3655,6 +3752,187 @@
     expect_rows(total);
   endtask
 
+  // swath starts
+
+  task automatic drop_expect(bit own, longint after, int kept, bit held, string what);
+    drop_event_t drop;
+    drop = own ? last_own_drop : last_west_drop;
+    if (drop.at_cycle <= after)
+      fail($sformatf("stimulus fault: %s: no drop at %s since cycle %0d", what,
+                     own ? "the copy's own first beat" : "a west row-sync", after));
+    else if (drop.kept != kept || drop.held != held)
+      fail($sformatf("stimulus fault: %s: the drop in cycle %0d met %0d kept counts and %0s held count, not %0d and %0s",
+                     what, drop.at_cycle, drop.kept, drop.held ? "a" : "no", kept, held ? "a" : "no"));
+  endtask
+
+  // the neighbour sends no count for the last rows of the swath, which stay kept
+  task automatic neighbour_skips_last_rows(int swath, int rows, int skipped);
+    wait_output_rows(swath, rows - skipped);
+    west_mode = WEST_IDLE;
+    wait_output_rows(swath, rows);
+    west_mode = WEST_LOCKSTEP;
+  endtask
+
+  task automatic wait_first_row_ready(int swath, output longint ready);
+    int slot;
+    ready = -1;
+    while (ready < 0) begin
+      @(negedge clk);
+      for (int k = 0; k < expected_count; k++) begin
+        slot = (expected_head + k) % EXPECTED_SLOTS;
+        if (expected_first[slot] && expected_swath[slot] == swath)
+          ready = expected_ready_cycle[slot];
+      end
+    end
+  endtask
+
+  task automatic run_swath_drop();
+    int swath;
+    int sums;
+    int mismatches;
+    int latency;
+    int framing_before;
+    longint start;
+    longint ready;
+    longint base;
+    longint stray;
+    reset_both();
+    configure(640, 7, CTRL_ENABLE | CTRL_TRACKING, CASCADE_CHAIN, WEST_LOCKSTEP);
+    pace = PACE_FULL;
+    strict_ready = 1'b1;
+    poll_enabled = 1'b0;
+    swath = monitor_swath + 1;
+    for (int k = 0; k < 4; k++)
+      send_swath(new_image(IMAGE_PERIODIC, 600 + 40 * k, 70, 120, 12, 30), 136);
+
+    // a swath in step
+    mismatches = chain_mismatches;
+    wait_output_rows(swath, 9);
+    latency = first_row_latency;
+    chain_status_expect(32'h0, "a swath in step");
+
+    // nothing kept or held at the start of the second swath, whose last two rows get no west count
+    start = cycle;
+    wait_output_rows(swath + 1, 3);
+    drop_expect(1'b1, start, 0, 1'b0, "the second swath");
+    chain_status_expect(32'h0, "the start of a swath with no count kept or held");
+    neighbour_skips_last_rows(swath + 1, 9, 2);
+
+    // two counts kept at the start of the third swath, whose last row (tag 0) gets no west count
+    start = cycle;
+    wait_output_rows(swath + 2, 3);
+    drop_expect(1'b1, start, 2, 1'b0, "the third swath");
+    chain_status_expect(32'h0, "the start of a swath with two counts kept from the swath before");
+    neighbour_skips_last_rows(swath + 2, 9, 1);
+
+    // a count of tag 0 kept at the start of the fourth swath, whose first row has tag 0 too
+    start = cycle;
+    sums = chain_sums;
+    wait_output_rows(swath + 3, 1);
+    wait_cycles(8);
+    drop_expect(1'b1, start, 1, 1'b0, "the fourth swath");
+    if (chain_sums != sums + 1)
+      fail("stimulus fault: the first row of the fourth swath was not summed");
+    wait_output_rows(swath + 3, 3);
+    chain_status_expect(32'h0, "a count of tag 0 kept from the swath before a first row of tag 0");
+    neighbour_skips_last_rows(swath + 3, 9, 1);
+    if (chain_mismatches != mismatches)
+      fail($sformatf("stimulus fault: %0d west counts passed on unmatched in the first four swaths", chain_mismatches - mismatches));
+
+    // A copy enabled after the input of a swath began idles through it. Its count of tag 0
+    // kept from the fourth swath goes at the neighbour's row-sync of the swath's start, so the
+    // neighbour's first count of tag 0 is passed on as it came.
+    wait_cycles(20);
+    write_control(CTRL_TRACKING, CASCADE_CHAIN, WEST_IDLE);
+    wait_cycles(20);
+    write_control(CTRL_ENABLE | CTRL_TRACKING, CASCADE_CHAIN, WEST_IDLE);
+    framing_before = framing_events;
+    sums = chain_sums;
+    mismatches = chain_mismatches;
+    start = cycle;
+    send_rows(new_image(IMAGE_RANDOM, 0, 0, 0, 0, 0), 1, 6, 1'b0);
+    base = cycle + 40;
+    for (int row = 0; row < 4; row++) begin
+      west_sync_add(base + 76 * row, {2'(row), row == 0, 1'b1});
+      west_schedule_add(base + 76 * row + 65, row, random_range(0, 4095));
+    end
+    wait_sender_idle();
+    wait_cycles(int'(base + 4 * 76 + 40 - cycle));
+    drop_expect(1'b0, start, 1, 1'b0, "the copy idle through a swath");
+    if (chain_sums != sums || chain_mismatches != mismatches + 4 || framing_events - framing_before != 6 * 32)
+      fail($sformatf("stimulus fault: the idle swath gave %0d sums, %0d mismatches and %0d dropped words",
+                     chain_sums - sums, chain_mismatches - mismatches, framing_events - framing_before));
+    chain_status_expect(32'h3, "west counts passed by a copy that idles through a swath");
+
+    // a held count dropped in its sixteenth cycle
+    stray = cycle + 10;
+    west_schedule_add(stray, 1, random_range(0, 4095));
+    west_sync_add(stray + 16, 4'b0011);
+    wait_cycles(40);
+    drop_expect(1'b0, stray, 0, 1'b1, "the sixteenth cycle of a held count");
+    if (last_west_drop.held_cycles != 16)
+      fail($sformatf("stimulus fault: the drop came in cycle %0d of the held count", last_west_drop.held_cycles));
+    chain_status_expect(32'h0, "a held count dropped in its sixteenth cycle");
+
+    // a late neighbour; a stray west count is held when the first row of the next swath starts
+    west_mode = WEST_LATE;
+    swath = monitor_swath + 1;
+    send_swath(new_image(IMAGE_PERIODIC, 900, 60, 110, 8, 40), 136);
+    send_swath(new_image(IMAGE_RANDOM, 0, 0, 0, 0, 0), 140);
+    wait_first_row_ready(swath, ready);
+    stray = ready + latency - 10;
+    if (stray <= cycle)
+      fail("stimulus fault: the first row of the fifth swath was ready too late to place a stray count before it");
+    west_schedule_add(stray, 3, random_range(0, 4095));
+    start = cycle;
+    mismatches = chain_mismatches;
+    wait_output_rows(swath, 1);
+    drop_expect(1'b1, start, 0, 1'b1, "the fifth swath");
+    if (last_own_drop.held_cycles < 4)
+      fail($sformatf("stimulus fault: the stray count was held for %0d cycles only", last_own_drop.held_cycles));
+    wait_output_rows(swath, 3);
+    chain_status_expect(32'h0, "a held west count at the start of a swath");
+
+    // the late neighbour's last count of the swath comes one row after its last row
+    wait_output_rows(swath, 9);
+    wait_cycles(8);
+    sums = chain_sums;
+    wait_cycles(LATE_CYCLES);
+    if (chain_sums != sums + 1)
+      fail("stimulus fault: the late last count of the fifth swath was not summed");
+    start = cycle;
+    wait_output_rows(swath + 1, 2);
+    drop_expect(1'b1, start, 0, 1'b0, "the sixth swath, after a late last count");
+    if (chain_mismatches != mismatches)
+      fail($sformatf("stimulus fault: %0d west counts passed on unmatched across the start of the sixth swath", chain_mismatches - mismatches));
+    chain_status_expect(32'h0, "the late neighbour's last count of a swath");
+
+    // a west row-sync of a swath's start in the cycle in which a local count becomes final
+    start = cycle;
+    wait_output_rows(swath + 1, 3);
+    sync_at_row_end = 1'b1;
+    wait_output_rows(swath + 1, 5);
+    drop_expect(1'b0, start, 1, 1'b0, "a local count becoming final");
+    if (!last_west_drop.final_now || last_west_drop.arrival)
+      fail("stimulus fault: the west row-sync did not come in the cycle in which a local count became final");
+    chain_status_expect(32'h2, "a drop in the cycle in which a local count became final");
+
+    // and in the cycle of a west count's arrival
+    start = cycle;
+    wait_output_rows(swath + 1, 6);
+    sync_with_late = 1'b1;
+    wait_output_rows(swath + 1, 9);
+    drop_expect(1'b0, start, 2, 1'b0, "a west count's arrival");
+    if (!last_west_drop.arrival || last_west_drop.final_now)
+      fail("stimulus fault: the west row-sync did not come in the cycle of a west count's arrival");
+    chain_status_expect(32'h2, "a drop in the cycle of a west count's arrival");
+
+    drain();
+    $display("swath_drop: %0d drops at the copy's own first beat, %0d at a west row-sync; first rows start %0d cycles after their input",
+             drops_own, drops_west, latency);
+    expect_rows(4 * 9 + 9 + 13);
+  endtask
+
   // memory test
 
   real mbist_start_address_ns;
@@ -4793,10 +5071,15 @@
     local_pending.delete();
     kept_tag.delete();
     kept_count.delete();
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < 4; k++) begin
       west_sync_history[k] = 4'h0;
-    west_previous_tag = 0;
-    west_previous_valid = 1'b0;
+      west_valid_history[k] = 1'b0;
+      west_tag_history[k] = 2'h0;
+      west_count_history[k] = 12'h0;
+    end
+    west_sync_schedule.delete();
+    sync_at_row_end = 1'b0;
+    sync_with_late = 1'b0;
     west_row_scheduled = 1'b0;
     west_lead = 0;
     west_held_valid = 1'b0;
@@ -4808,6 +5091,11 @@
     held_by_kept = 0;
     held_by_arrival = 0;
     held_by_time = 0;
+    last_own_drop = '0;
+    last_west_drop = '0;
+    first_row_latency = 0;
+    drops_own = 0;
+    drops_west = 0;
     east_count_held = 12'h0;
     east_tag_held = 2'h0;
     reset_fall_ns.delete();
@@ -4894,6 +5182,7 @@
       "mbist_faults": run_mbist_faults();
       "mbist_rules": run_mbist_rules();
       "clamped": run_clamped();
+      "swath_drop": run_swath_drop();
       default: fail({"unknown test ", name});
     endcase
   endtask
