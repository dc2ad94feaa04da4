diff -ruN a/rtl/guillemot_saq.sv b/rtl/guillemot_saq.sv
--- a/rtl/guillemot_saq.sv
+++ b/rtl/guillemot_saq.sv
@@ -140,6 +140,7 @@
   // Decision, rate controller and predictor
   logic [32:0]             band_high;
   logic signed [33:0]      band_low;
+  logic                    target_zero;
   logic [7:0][DELTA_W-1:0] sb_delta;
   logic [7:0]              sb_base_q;
   logic                    sb_decided;
@@ -259,6 +260,7 @@
     .block_rate(block_rate),
     .band_high(band_high),
     .band_low(band_low),
+    .target_zero(target_zero),
     .sb_delta(sb_delta),
     .sb_base_q(sb_base_q),
     .sb_decided(sb_decided),
@@ -296,6 +298,7 @@
     .band_below(band_below),
     .band_high(band_high),
     .band_low(band_low),
+    .target_zero(target_zero),
     .sb_delta(sb_delta),
     .sb_base_q(sb_base_q),
     .sb_frame_w(sb_frame_w),
diff -ruN a/rtl/saq_ahb_regs.sv b/rtl/saq_ahb_regs.sv
--- a/rtl/saq_ahb_regs.sv
+++ b/rtl/saq_ahb_regs.sv
@@ -45,7 +45,7 @@
   localparam logic [9:0] WORD_STAT_DIST = 10'h015;
   localparam logic [9:0] WORD_STAT_ACT = 10'h016;
   localparam logic [9:0] WORD_STAT_SB = 10'h017;
-  localparam logic [31:0] ID_VALUE = 32'h5A51_0106;
+  localparam logic [31:0] ID_VALUE = 32'h5A51_1106;
 
   // metal revision, ID[15:12]
   logic [3:0] id_revision;
diff -ruN a/rtl/saq_decision.sv b/rtl/saq_decision.sv
--- a/rtl/saq_decision.sv
+++ b/rtl/saq_decision.sv
@@ -20,6 +20,7 @@
   // rate controller
   input  logic [32:0]                           band_high,
   input  logic signed [33:0]                    band_low,
+  input  logic                                  target_zero,
   input  logic [7:0][DELTA_W-1:0]               sb_delta,
   input  logic [7:0]                            sb_base_q,
   output logic                                  sb_decided,
@@ -122,9 +123,10 @@
     for (int a = 0; a < 8; a++)
       for (int b = a + 1; b < 8; b++)
         pair_less[pair_slot(a, b)] <= not_above(block_cost[a], block_cost[b]);
+    // A zero target takes the hold set, so neither band flag is raised
     for (int s = 0; s < 8; s++) begin
-      band_above[s] <= high_negative || (!high_large && !not_above(BLOCK_COST_W'(block_rate[s]), BLOCK_COST_W'(margin_high[BLOCK_RATE_W-1:0])));
-      band_below[s] <= !low_negative && (low_large || !not_above(BLOCK_COST_W'(margin_low[BLOCK_RATE_W-1:0]), BLOCK_COST_W'(block_rate[s])));
+      band_above[s] <= !target_zero && (high_negative || (!high_large && !not_above(BLOCK_COST_W'(block_rate[s]), BLOCK_COST_W'(margin_high[BLOCK_RATE_W-1:0]))));
+      band_below[s] <= !target_zero && !low_negative && (low_large || !not_above(BLOCK_COST_W'(margin_low[BLOCK_RATE_W-1:0]), BLOCK_COST_W'(block_rate[s])));
     end
     s7_block <= block_index;
   end
diff -ruN a/rtl/saq_ratectl.sv b/rtl/saq_ratectl.sv
--- a/rtl/saq_ratectl.sv
+++ b/rtl/saq_ratectl.sv
@@ -31,6 +31,7 @@
   input  logic [7:0]                            band_below,
   output logic [32:0]                           band_high,
   output logic signed [33:0]                    band_low,
+  output logic                                  target_zero,
   output logic [7:0][DELTA_W-1:0]               sb_delta,
   output logic [7:0]                            sb_base_q,
 
@@ -98,6 +99,8 @@
   always_ff @(posedge target_clk)
     target_sb <= target_q;
 
+  assign target_zero = target_sb == '0;
+
   // Configuration in force and the copy taken at the frame start
   cfg_t cfg_run;
   cfg_t cfg_new;
diff -ruN a/rtl/saq_tap.sv b/rtl/saq_tap.sv
--- a/rtl/saq_tap.sv
+++ b/rtl/saq_tap.sv
@@ -39,7 +39,7 @@
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE = 32'h7A5C_0001;
+  localparam logic [31:0] IDCODE = 32'h8A5C_0001;
 
   // version, IDCODE[31:28]
   logic [3:0] idcode_version;
