diff --git a/rtl/c2c_ahb_slave.sv b/rtl/c2c_ahb_slave.sv
index 1c49b99..84f2166 100644
--- a/rtl/c2c_ahb_slave.sv
+++ b/rtl/c2c_ahb_slave.sv
@@ -26,7 +26,7 @@ module c2c_ahb_slave #(
 );
 
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
-  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h03, LANE_COUNT};
+  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h04, LANE_COUNT};
 
   // bit 2 drives hreadyout and bit 1 drives hresp
   typedef enum logic [2:0] {
diff --git a/rtl/c2c_control.sv b/rtl/c2c_control.sv
index 30aaf9b..b46e899 100644
--- a/rtl/c2c_control.sv
+++ b/rtl/c2c_control.sv
@@ -33,6 +33,7 @@ module c2c_control #(
     input  logic        set_framing,
     input  logic        set_chain,
     input  logic        set_overrun,
+    input  logic        set_clamped,
     input  logic [6:0]  correction,
     input  logic [17:0] rowsum,
     input  logic [15:0] rowcount,
@@ -154,6 +155,7 @@ module c2c_control #(
       .set_framing    (set_framing),
       .set_chain      (set_chain),
       .set_overrun    (set_overrun),
+      .set_clamped    (set_clamped),
       .correction     (correction),
       .rowsum         (rowsum),
       .rowcount       (rowcount),
diff --git a/rtl/c2c_regfile.sv b/rtl/c2c_regfile.sv
index 7f18b76..c275f91 100644
--- a/rtl/c2c_regfile.sv
+++ b/rtl/c2c_regfile.sv
@@ -21,6 +21,7 @@ module c2c_regfile (
     input  logic        set_framing,
     input  logic        set_chain,
     input  logic        set_overrun,
+    input  logic        set_clamped,
     input  logic [6:0]  correction,
     input  logic [17:0] rowsum,
     input  logic [15:0] rowcount,
@@ -50,7 +51,7 @@ module c2c_regfile (
   localparam logic [5:0] MBIST = 6'd9;
   localparam logic [5:0] MBIST_FAIL = 6'd10;
 
-  logic [2:0] status;
+  logic [3:0] status;
   logic request_seen;
   logic access;
   logic write;
@@ -58,7 +59,7 @@ module c2c_regfile (
   logic pitch_valid;
   logic gain_valid;
   logic rejected;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
   logic [31:0] register_value;
   logic mbist_ready;
   logic pitch_clk;
@@ -141,13 +142,13 @@ module c2c_regfile (
   end
 
   // sticky flags, a set in the cycle of a clearing write wins
-  assign status_clear = write && request_index == STATUS ? request_data[2:0] : 3'd0;
+  assign status_clear = write && request_index == STATUS ? request_data[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n)
-      status <= 3'd0;
+      status <= 4'd0;
     else
-      status <= (status & ~status_clear) | {set_overrun, set_chain, set_framing};
+      status <= (status & ~status_clear) | {set_clamped, set_overrun, set_chain, set_framing};
   end
 
   // coefficient port
@@ -165,7 +166,7 @@ module c2c_regfile (
       GAIN:
         register_value = {28'd0, cfg_gain};
       STATUS:
-        register_value = {29'd0, status};
+        register_value = {28'd0, status};
       CORRECTION:
         register_value = {{25{correction[6]}}, correction};
       ROWSUM:
diff --git a/rtl/c2c_row_sequencer.sv b/rtl/c2c_row_sequencer.sv
index 35ea4e3..1d3951c 100644
--- a/rtl/c2c_row_sequencer.sv
+++ b/rtl/c2c_row_sequencer.sv
@@ -33,6 +33,7 @@ module c2c_row_sequencer (
     output logic              row_swath_first,
     output logic [1:0]        row_tag,
     output logic signed [6:0] correction,
+    output logic              set_clamped,
     output logic              row_idle
 );
 
@@ -309,6 +310,10 @@ module c2c_row_sequencer (
         end
     end
 
+    // STATUS.clamped: a finished row's step, with tracking on, whose stepped value the
+    // one-row limit cut; the set-up of a swath's first center row applies no step
+    assign set_clamped = step_valid && !first_trigger && cfg_track && (stepped > 9'sd32 || stepped < -9'sd32);
+
     c2c_clock_gate u_loaded_gate (
         .clk       (clk),
         .enable    (!core_rst_n || first_trigger),
diff --git a/rtl/colusa_c2c.sv b/rtl/colusa_c2c.sv
index e231a6f..c18fa6e 100644
--- a/rtl/colusa_c2c.sv
+++ b/rtl/colusa_c2c.sv
@@ -60,6 +60,7 @@ module colusa_c2c #(
     logic                      set_framing;
     logic                      set_chain;
     logic                      set_overrun;
+    logic                      set_clamped;
     logic signed [6:0]         correction;
     logic signed [17:0]        rowsum;
     logic [15:0]               rowcount;
@@ -168,6 +169,7 @@ module colusa_c2c #(
         .set_framing     (set_framing),
         .set_chain       (set_chain),
         .set_overrun     (set_overrun),
+        .set_clamped     (set_clamped),
         .correction      (correction),
         .rowsum          (rowsum),
         .rowcount        (rowcount),
@@ -246,6 +248,7 @@ module colusa_c2c #(
         .row_swath_first          (row_swath_first),
         .row_tag                  (row_tag),
         .correction               (correction),
+        .set_clamped              (set_clamped),
         .row_idle                 (row_idle)
     );
 
