--- a/rtl/c2c_ahb_slave.sv
+++ b/rtl/c2c_ahb_slave.sv
@@ -26,7 +26,7 @@
 );
 
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
-  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h01, LANE_COUNT};
+  localparam logic [31:0] IDENTITY = {16'hC2C0, 8'h02, LANE_COUNT};
 
   // bit 2 drives hreadyout and bit 1 drives hresp
   typedef enum logic [2:0] {
--- a/rtl/c2c_regfile.sv
+++ b/rtl/c2c_regfile.sv
@@ -111,7 +111,7 @@
 
   always_ff @(posedge gain_clk or negedge core_rst_n) begin
     if (!core_rst_n)
-      cfg_gain <= 4'd4;
+      cfg_gain <= 4'd7;
     else
       cfg_gain <= request_data[3:0];
   end
--- a/rtl/c2c_row_sequencer.sv
+++ b/rtl/c2c_row_sequencer.sv
@@ -212,7 +212,7 @@
     always_ff @(posedge swath_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             swath_pitch <= 11'd640;
-            swath_gain <= 4'd4;
+            swath_gain <= 4'd7;
         end else if (swath_start) begin
             swath_pitch <= cfg_pitch;
             swath_gain <= cfg_gain;
@@ -234,7 +234,7 @@
         if (!core_rst_n) begin
             pending_first <= '0;
             queued_pitch <= 11'd640;
-            queued_gain <= 4'd4;
+            queued_gain <= 4'd7;
         end else begin
             pending_first <= swath_start_row + 8'd64;
             queued_pitch <= cfg_pitch;
@@ -317,7 +317,7 @@
     always_ff @(posedge loaded_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             pitch_loaded <= 11'd640;
-            gain <= 4'd4;
+            gain <= 4'd7;
         end else begin
             pitch_loaded <= swath_pitch;
             gain <= swath_gain;
