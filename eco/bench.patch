--- a/tb/colusa_c2c_tb.sv
+++ b/tb/colusa_c2c_tb.sv
@@ -2,7 +2,7 @@
 
 package c2c_tb_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'hC2C0_0304;
+  localparam logic [31:0] ID_VALUE = 32'hC2C0_0404;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -177,7 +177,9 @@
   localparam int REGISTER_FRAMING = 4;
   localparam int REGISTER_CHAIN = 5;
   localparam int REGISTER_OVERRUN = 6;
-  localparam int REGISTER_COUNT = 7;
+  localparam int REGISTER_CLAMPED = 7;
+  localparam int REGISTER_COUNT = 8;
+  localparam int STATUS_FLAGS = 4;
 
   localparam int ROW_WINDOW = 8;
   localparam int STATUS_WINDOW = 4;
@@ -363,6 +365,9 @@
   int expected_sum [EXPECTED_SLOTS];
   int expected_correction [EXPECTED_SLOTS];
   int expected_next_correction [EXPECTED_SLOTS];
+  bit expected_clamped [EXPECTED_SLOTS];
+  bit expected_landing [EXPECTED_SLOTS];
+  bit expected_would_cut [EXPECTED_SLOTS];
   longint expected_ready_cycle [EXPECTED_SLOTS];
   int expected_swath [EXPECTED_SLOTS];
   int expected_center [EXPECTED_SLOTS];
@@ -395,13 +400,20 @@
   int output_started_swath;
   int output_started_center;
   logic [35:0] diff_held;
+  real output_start_ns;
+  bit ended_clamped;
+  bit ended_landing;
+  bit ended_would_cut;
+  int ended_correction;
+  int ended_next_correction;
+  longint ended_cycle;
 
   // register histories and shadows
   longint history_cycle [REGISTER_COUNT][HISTORY_LENGTH];
   int history_value [REGISTER_COUNT][HISTORY_LENGTH];
   int history_alternate [REGISTER_COUNT][HISTORY_LENGTH];
   int history_writes [REGISTER_COUNT];
-  longint status_last_set [3];
+  longint status_last_set [STATUS_FLAGS];
   logic [31:0] shadow_ctrl;
   int shadow_pitch;
   int shadow_gain;
@@ -710,8 +722,8 @@
     end
   endfunction
 
-  function automatic void status_clear(logic [2:0] bits, longint address_cycle);
-    for (int flag = 0; flag < 3; flag++) begin
+  function automatic void status_clear(logic [STATUS_FLAGS-1:0] bits, longint address_cycle);
+    for (int flag = 0; flag < STATUS_FLAGS; flag++) begin
       if (bits[flag]) begin
         if (status_last_set[flag] >= address_cycle - 2)
           history_push(REGISTER_FRAMING + flag, 0, 1);
@@ -721,10 +733,15 @@
     end
   endfunction
 
+  // STATUS with flags 0 to 2 as given and STATUS.clamped as the model holds it now
+  function automatic logic [31:0] status_now(logic [2:0] flags);
+    return {28'h0, history_latest(REGISTER_CLAMPED) != 0, flags};
+  endfunction
+
   function automatic void reset_histories();
     for (int index = 0; index < REGISTER_COUNT; index++)
       history_push(index, 0, 0);
-    for (int flag = 0; flag < 3; flag++)
+    for (int flag = 0; flag < STATUS_FLAGS; flag++)
       status_last_set[flag] = -1000;
   endfunction
 
@@ -848,6 +865,9 @@
       expected_next_correction[slot] = clamp_correction(model_correction - quotient);
     else
       expected_next_correction[slot] = model_correction;
+    expected_would_cut[slot] = magnitude(model_correction - quotient) > 32;
+    expected_clamped[slot] = shadow_ctrl[1] && expected_would_cut[slot];
+    expected_landing[slot] = shadow_ctrl[1] && magnitude(model_correction - quotient) == 32;
     expected_count++;
 
     if (first && monitor_swath == probe_swath) begin
@@ -1056,6 +1076,7 @@
       if (cycle - output_previous_start > row_cycles_maximum)
         row_cycles_maximum = int'(cycle - output_previous_start);
     output_previous_start = cycle;
+    output_start_ns = $realtime;
     output_previous_swath = expected_swath[output_slot];
     output_started_swath = expected_swath[output_slot];
     output_started_center = expected_center[output_slot];
@@ -1085,6 +1106,16 @@
     history_push(REGISTER_CORRECTION, expected_next_correction[slot], expected_next_correction[slot]);
     history_push(REGISTER_ROWSUM, expected_sum[slot], expected_sum[slot]);
     history_push(REGISTER_NONZERO, expected_nonzero[slot], expected_nonzero[slot]);
+
+    // the row's step follows its last beat within the read windows
+    if (expected_clamped[slot])
+      status_event(3, 1'b0);
+    ended_clamped = expected_clamped[slot];
+    ended_landing = expected_landing[slot];
+    ended_would_cut = expected_would_cut[slot];
+    ended_correction = expected_correction[slot];
+    ended_next_correction = expected_next_correction[slot];
+    ended_cycle = cycle;
     history_push(REGISTER_ROWCOUNT, (rows_in_current_swath > 65535) ? 65535 : rows_in_current_swath,
                  (rows_in_current_swath > 65535) ? 65535 : rows_in_current_swath);
     expected_head = (expected_head + 1) % EXPECTED_SLOTS;
@@ -1511,7 +1542,7 @@
       end
       ADDR_PITCH: shadow_pitch = int'(data[10:0]);
       ADDR_GAIN: shadow_gain = int'(data[3:0]);
-      ADDR_STATUS: status_clear(data[2:0], address_cycle);
+      ADDR_STATUS: status_clear(data[STATUS_FLAGS-1:0], address_cycle);
       default: begin
         if (address >= ADDR_COEF)
           shadow_coef[(address - ADDR_COEF) >> 2] = data;
@@ -1564,10 +1595,11 @@
       ADDR_STATUS: begin
         first = result_address_cycle[id] - STATUS_WINDOW;
         last = result_done_cycle[id] + STATUS_WINDOW;
-        return data[31:3] == 0
+        return data[31:4] == 0
             && history_accepts(REGISTER_FRAMING, data[0], first, last)
             && history_accepts(REGISTER_CHAIN, data[1], first, last)
-            && history_accepts(REGISTER_OVERRUN, data[2], first, last);
+            && history_accepts(REGISTER_OVERRUN, data[2], first, last)
+            && history_accepts(REGISTER_CLAMPED, data[3], first, last);
       end
       ADDR_CORRECTION: return history_accepts(REGISTER_CORRECTION, int'($signed(data)), first, last);
       ADDR_ROWSUM: return history_accepts(REGISTER_ROWSUM, int'($signed(data)), first, last);
@@ -3171,8 +3203,8 @@
     logic [31:0] data;
     wait_ahb_idle();
     ahb_read(ADDR_STATUS, data);
-    if (data !== value)
-      fail($sformatf("STATUS %h after %s, expected %h", data, what, value));
+    if (data !== status_now(value[2:0]))
+      fail($sformatf("STATUS %h after %s, expected %h", data, what, status_now(value[2:0])));
     if (value != 0)
       ahb_write(ADDR_STATUS, value);
   endtask
@@ -3327,8 +3359,9 @@
     if (words_transferred != words_stopped)
       fail($sformatf("%0d words taken while the block was disabled", words_transferred - words_stopped));
     ahb_read(ADDR_STATUS, data);
-    if (data !== 32'h4)
-      fail($sformatf("STATUS %h while the sender was held off, expected the overrun flag alone", data));
+    if (data !== status_now(3'b100))
+      fail($sformatf("STATUS %h while the sender was held off, expected the overrun flag and STATUS.clamped as the rows left it (%h)",
+                     data, status_now(3'b100)));
     ahb_write(ADDR_STATUS, 32'h7);
 
     // once enabled, the rest of the swath is taken and dropped
@@ -4308,6 +4341,339 @@
       fail("stimulus fault: no start met the datapath before it was idle");
   endtask
 
+  // STATUS.clamped, release 2.1
+
+  localparam int PROBE_CORRECTION = 0;
+  localparam int PROBE_STATUS = 1;
+  localparam int PROBE_CLEAR = 2;
+  localparam int PROBE_KINDS = 3;
+  localparam real PROBE_EARLIEST_NS = -120.0;
+  localparam real PROBE_LATEST_NS = 60.0;
+  localparam int SWEEP_ROWS = 60;
+
+  real probe_before [PROBE_KINDS];
+  real probe_after [PROBE_KINDS];
+  int probe_samples [PROBE_KINDS];
+
+  function automatic string probe_name(int kind);
+    if (kind == PROBE_CORRECTION)
+      return "CORRECTION read";
+    if (kind == PROBE_STATUS)
+      return "STATUS read";
+    return "clearing write";
+  endfunction
+
+  task automatic clamped_expect(bit value, string what);
+    logic [31:0] data;
+    ahb_read(ADDR_STATUS, data);
+    if (data[3] !== value)
+      fail($sformatf("STATUS %h %s, expected STATUS.clamped %0d", data, what, value));
+  endtask
+
+  task automatic clamped_clear();
+    poll_enabled = 1'b0;
+    wait_ahb_idle();
+    ahb_write(ADDR_STATUS, 32'h8);
+    clamped_expect(1'b0, "after a clearing write with no cut step since");
+  endtask
+
+  // the correction walks to the limit in small steps: the step that lands on it must leave the flag
+  // clear, the first step that the limit cuts must set it
+  task automatic clamped_walk(int swath, int limit, int rows);
+    bit landed;
+    bit cut;
+    string where;
+    landed = 1'b0;
+    cut = 1'b0;
+    for (int row = 1; row <= rows && !cut; row++) begin
+      wait_output_rows(swath, row);
+      if (ended_landing && ended_next_correction == limit) begin
+        where = $sformatf("after output row %0d of swath %0d, whose step landed on %0d", row - 1, swath, limit);
+        poll_enabled = 1'b0;
+        wait_ahb_idle();
+        clamped_expect(1'b0, where);
+        if (output_rows_of_swath != row)
+          fail($sformatf("stimulus fault: the read %s came after the next row's step", where));
+        landed = 1'b1;
+        poll_enabled = 1'b1;
+      end else if (ended_clamped) begin
+        where = $sformatf("after output row %0d of swath %0d, whose step the limit cut at %0d", row - 1, swath,
+                          ended_next_correction);
+        poll_enabled = 1'b0;
+        wait_ahb_idle();
+        clamped_expect(1'b1, where);
+        if (output_rows_of_swath != row)
+          fail($sformatf("stimulus fault: the read %s came after the next row's step", where));
+        cut = 1'b1;
+        poll_enabled = 1'b1;
+      end
+    end
+    if (landed && cut)
+      $display("swath %0d: C walked to %0d, landed on it exactly and then had a cut step", swath, limit);
+    else
+      fail($sformatf("stimulus fault: swath %0d did not land on %0d exactly before the first cut step", swath, limit));
+  endtask
+
+  // a probe whose address phase is sampled at the hclk edge nearest to target_ns after the row's last beat;
+  // after is 1 when the core took it after the row's step
+  task automatic clamped_probe(int kind, real reference_ns, real target_ns, int before_value, int after_value,
+                               output real offset_ns, output bit valid, output bit after);
+    real edge_ns;
+    int id;
+    int follow;
+    logic [31:0] data;
+    edge_ns = HCLK_OFFSET_NS + HCLK_PERIOD_NS / 2.0
+            + HCLK_PERIOD_NS * $floor((reference_ns + target_ns - HCLK_OFFSET_NS - HCLK_PERIOD_NS / 2.0) / HCLK_PERIOD_NS + 0.5);
+    offset_ns = edge_ns - reference_ns;
+    valid = 1'b0;
+    after = 1'b0;
+    if (kind == PROBE_STATUS)
+      ahb_write(ADDR_STATUS, 32'h8);
+    if (edge_ns - HCLK_PERIOD_NS / 2.0 - 0.5 < $realtime + 8.0 * HCLK_PERIOD_NS) begin
+      fail($sformatf("stimulus fault: the %s for %0.2f ns after the row's last beat was due too soon", probe_name(kind), offset_ns));
+      return;
+    end
+    if (kind == PROBE_CORRECTION)
+      id = ahb_push(1'b0, ADDR_CORRECTION, 3'd2, 32'h0);
+    else if (kind == PROBE_STATUS)
+      id = ahb_push(1'b0, ADDR_STATUS, 3'd2, 32'h0);
+    else
+      id = ahb_push(1'b1, ADDR_STATUS, 3'd2, 32'h8);
+    request_not_before[id] = edge_ns - HCLK_PERIOD_NS / 2.0 - 0.5;
+    ahb_wait(id);
+    if (kind == PROBE_CLEAR) begin
+      follow = ahb_push(1'b0, ADDR_STATUS, 3'd2, 32'h0);
+      ahb_wait(follow);
+      data = result_data[follow];
+    end else begin
+      data = result_data[id];
+    end
+    if (result_address_ns[id] - edge_ns > 0.01 || edge_ns - result_address_ns[id] > 0.01) begin
+      fail($sformatf("stimulus fault: the %s started at %0.3f ns, planned at %0.3f ns", probe_name(kind), result_address_ns[id], edge_ns));
+      return;
+    end
+    if (result_response[id] != RESPONSE_OKAY || (kind == PROBE_CLEAR && result_response[follow] != RESPONSE_OKAY)) begin
+      fail($sformatf("the %s %0.2f ns after the row's last beat got ERROR", probe_name(kind), offset_ns));
+      return;
+    end
+    if (kind == PROBE_CORRECTION) begin
+      if (int'($signed(data)) != before_value && int'($signed(data)) != after_value) begin
+        fail($sformatf("CORRECTION read %0d around a step from %0d to %0d", $signed(data), before_value, after_value));
+        return;
+      end
+      after = int'($signed(data)) == after_value;
+    end else if (kind == PROBE_STATUS) begin
+      after = data[3];
+    end else begin
+      after = !data[3];
+    end
+    valid = 1'b1;
+  endtask
+
+  task automatic run_clamped();
+    int swath;
+    int image;
+    int kind;
+    int row;
+    int slot;
+    int id;
+    int would_cut;
+    int uncut;
+    real reference_ns;
+    real target_ns;
+    real offset_ns;
+    real low_ns;
+    real high_ns;
+    real rise;
+    bit valid;
+    bit after;
+
+    // walks to -32 and +32 on a periodic image with a true pitch of 20 rows
+    reset_both();
+    configure(688, 12, CTRL_ENABLE | CTRL_TRACKING | CTRL_HEAD, CASCADE_HEAD, WEST_NOISE);
+    pace = PACE_FULL;
+    strict_ready = 1'b1;
+    poll_interval = 90;
+    poll_enabled = 1'b1;
+    swath = monitor_swath + 1;
+    image = new_image(IMAGE_PERIODIC, 640, 90, 128, 0, 0);
+    send_swath(image, 156);
+    send_swath(image, 156);
+    wait_output_rows(swath, 1);
+    write_swath_parameters(592, 12);
+    clamped_walk(swath, -32, 29);
+    wait_output_rows(swath, 29);
+    clamped_clear();
+    poll_enabled = 1'b1;
+    clamped_walk(swath + 1, 32, 29);
+    drain();
+    check_registers_quiet();
+
+    // cut steps in every row at GAIN 0, STATUS.clamped against the step's cycle
+    // the core takes an access at a clk edge that depends only on the time of its address phase after
+    // the row's last beat, so a read of CORRECTION, a read of STATUS and a clearing write all change
+    // their outcome at the same offset when the flag is set in the step's cycle and the set wins
+    poll_enabled = 1'b0;
+    wait_ahb_idle();
+    write_swath_parameters(640, 0);
+    swath = monitor_swath + 1;
+    image = new_image(IMAGE_RANDOM, 0, 0, 0, 0, 0);
+    send_swath(image, 127 + SWEEP_ROWS + 2);
+    uncut = 0;
+    for (int k = 0; k < PROBE_KINDS; k++) begin
+      probe_before[k] = -1.0e9;
+      probe_after[k] = 1.0e9;
+      probe_samples[k] = 0;
+    end
+    for (row = 1; row <= SWEEP_ROWS; row++) begin
+      while (!(output_swath_current == swath && output_active && output_rows_of_swath == row && output_slot >= 0))
+        @(negedge clk);
+      slot = output_slot;
+      reference_ns = output_start_ns + 63.0 * clock_period_ns;
+      if (!expected_clamped[slot]) begin
+        uncut++;
+        continue;
+      end
+
+      // the kind whose bracket is widest, CORRECTION only where the step moves C
+      kind = -1;
+      for (int k = 0; k < PROBE_KINDS; k++) begin
+        if (k == PROBE_CORRECTION && expected_correction[slot] == expected_next_correction[slot])
+          continue;
+        if (kind < 0 || (probe_after[k] - probe_before[k]) > (probe_after[kind] - probe_before[kind]))
+          kind = k;
+      end
+      low_ns = (probe_before[kind] > PROBE_EARLIEST_NS) ? probe_before[kind] : PROBE_EARLIEST_NS;
+      high_ns = (probe_after[kind] < PROBE_LATEST_NS) ? probe_after[kind] : PROBE_LATEST_NS;
+      target_ns = (low_ns + high_ns) / 2.0;
+      clamped_probe(kind, reference_ns, target_ns, expected_correction[slot], expected_next_correction[slot], offset_ns, valid,
+                    after);
+      if (valid) begin
+        probe_samples[kind]++;
+        if (after && offset_ns < probe_after[kind])
+          probe_after[kind] = offset_ns;
+        if (!after && offset_ns > probe_before[kind])
+          probe_before[kind] = offset_ns;
+      end
+    end
+    drain();
+
+    // outcome of the sweep
+    $display("sweep: %0d output rows, %0d of them without a cut step and no probe", SWEEP_ROWS, uncut);
+    low_ns = -1.0e9;
+    high_ns = 1.0e9;
+    for (int k = 0; k < PROBE_KINDS; k++) begin
+      $display("%s: %0d probes, before the step up to %0.2f ns after the row's last beat, after it from %0.2f ns",
+               probe_name(k), probe_samples[k], probe_before[k], probe_after[k]);
+      if (probe_before[k] >= probe_after[k])
+        fail($sformatf("%s: the outcome changed more than once around the step", probe_name(k)));
+      if (probe_after[k] - probe_before[k] > clock_period_ns / 2.0)
+        fail($sformatf("stimulus fault: the %s probes did not bracket the step within half a clk cycle", probe_name(k)));
+      if (probe_before[k] > low_ns)
+        low_ns = probe_before[k];
+      if (probe_after[k] < high_ns)
+        high_ns = probe_after[k];
+    end
+    if (low_ns >= high_ns)
+      fail($sformatf("the step, STATUS.clamped and its clear do not change at one clk edge (before up to %0.2f ns, after from %0.2f ns)",
+                     low_ns, high_ns));
+    if (probe_before[PROBE_CLEAR] <= probe_after[PROBE_CORRECTION] - clock_period_ns)
+      fail("stimulus fault: no clearing write was taken in the cycle of the step");
+    else
+      $display("a clearing write %0.2f ns after the row's last beat, taken in the step's cycle, left STATUS.clamped set",
+               probe_before[PROBE_CLEAR]);
+
+    // clearing writes: flags 0 to 2 leave STATUS.clamped, bit 3 clears it
+    wait_ahb_idle();
+    ahb_read_expect(ADDR_STATUS, 32'h8);
+    ahb_write(ADDR_STATUS, 32'h7);
+    ahb_read_expect(ADDR_STATUS, 32'h8);
+    ahb_write(ADDR_STATUS, 32'hFFFF_FFF8);
+    ahb_read_expect(ADDR_STATUS, 32'h0);
+
+    // the first center row's set-up after a swath whose last step was cut
+    // C and the last step magnitude then still point past the limit, and the set-up must set nothing
+    swath = monitor_swath + 1;
+    send_swath(new_image(IMAGE_RANDOM, 0, 0, 0, 0, 0), 131);
+    while (!(output_swath_current == swath && output_active))
+      @(negedge clk);
+    if (!expected_first[output_slot] || last_correction_of_swath[(swath - 1) % IMAGE_SLOTS] == 0)
+      fail("stimulus fault: the set-up did not follow a swath that left C at the limit");
+    clamped_expect(1'b0, "after the set-up of a swath's first center row");
+    if (output_rows_of_swath != 0)
+      fail("stimulus fault: the read after the set-up came after the first row's step");
+    wait_output_rows(swath, 1);
+    if (!ended_clamped)
+      fail("stimulus fault: the first row after the set-up has no cut step");
+    clamped_expect(1'b1, "after the first row's cut step");
+
+    // fabric reset after a cut step, with a core read in flight, then STATUS in the first cycle after it
+    wait_output_rows(swath, 2);
+    id = ahb_push(1'b0, ADDR_CORRECTION, 3'd2, 32'h0);
+    while (!result_presented[id])
+      @(negedge hclk);
+    wait_hcycles(3);
+    #(4.1);
+    fabric_reset_assert();
+    id = ahb_push(1'b0, ADDR_STATUS, 3'd2, 32'h0);
+    request_keep[id] = 1'b1;
+    fabric_reset_release_after(5);
+    ahb_wait(id);
+    if (result_response[id] != RESPONSE_OKAY || result_address_ns[id] > fabric_release_ns + HCLK_PERIOD_NS)
+      fail("the STATUS read in the first hclk cycle after the fabric reset was not taken there");
+    else if (result_data[id][3] !== 1'b1)
+      fail($sformatf("STATUS %h in the first cycle after a fabric reset: STATUS.clamped was lost", result_data[id]));
+    if (output_rows_of_swath != 2)
+      fail("stimulus fault: the STATUS read after the fabric reset may have met the next row's step");
+
+    // core reset in mid-row with STATUS.clamped set and a STATUS read in flight, then an access in
+    // the first cycle after it
+    wait_output_rows(swath, 3);
+    wait_cycles(20);
+    id = ahb_push(1'b0, ADDR_STATUS, 3'd2, 32'h0);
+    while (!result_presented[id])
+      @(negedge hclk);
+    wait_hcycles(2);
+    #(2.9);
+    strict_ready = 1'b0;
+    core_reset_assert();
+    send_stop();
+    ahb_wait(id);
+    ahb_read_expect(ADDR_ID, ID_VALUE);
+    wait_cycles(7);
+    #(3.3);
+    rise = $realtime;
+    id = ahb_push(1'b0, ADDR_STATUS, 3'd2, 32'h0);
+    request_not_before[id] = rise;
+    core_reset_release();
+    ahb_wait(id);
+    if (result_response[id] != RESPONSE_ERROR || result_address_ns[id] > rise + HCLK_PERIOD_NS * 1.6)
+      fail("the STATUS read in the first hclk cycle after the core reset did not get ERROR");
+    wait_hcycles(5);
+    ahb_read_expect(ADDR_STATUS, 32'h0);
+    ahb_read_expect(ADDR_CORRECTION, 32'h0);
+
+    // tracking off: steps that the limit would cut set nothing
+    configure(640, 0, CTRL_ENABLE | CTRL_HEAD, CASCADE_HEAD, WEST_NOISE);
+    strict_ready = 1'b1;
+    poll_interval = 60;
+    poll_enabled = 1'b1;
+    swath = monitor_swath + 1;
+    send_swath(new_image(IMAGE_RANDOM, 0, 0, 0, 0, 0), 132);
+    would_cut = 0;
+    for (row = 1; row <= 5; row++) begin
+      wait_output_rows(swath, row);
+      if (ended_would_cut)
+        would_cut++;
+    end
+    drain();
+    clamped_expect(1'b0, "after a swath with tracking off");
+    $display("tracking off: %0d of 5 rows had steps beyond the limit, STATUS.clamped stayed clear", would_cut);
+    if (would_cut < 4)
+      fail("stimulus fault: the swath with tracking off had too few steps beyond the limit");
+    check_registers_quiet();
+  endtask
+
   // main
 
   // every variable is set here at time 0, in a process of its own, so that the random start values of
@@ -4476,6 +4842,13 @@
     mbist_fail_result = 32'h0;
     mbist_running = 1'b0;
     output_hash = 0;
+    output_start_ns = 0.0;
+    ended_clamped = 1'b0;
+    ended_landing = 1'b0;
+    ended_would_cut = 1'b0;
+    ended_correction = 0;
+    ended_next_correction = 0;
+    ended_cycle = 0;
     guard_armed = 1'b0;
     core_resets = 0;
     guard_errors = 0;
@@ -4520,6 +4893,7 @@
       "mbist": run_mbist();
       "mbist_faults": run_mbist_faults();
       "mbist_rules": run_mbist_rules();
+      "clamped": run_clamped();
       default: fail({"unknown test ", name});
     endcase
   endtask
