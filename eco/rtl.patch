--- a/rtl/saq_ahb_regs.sv
+++ b/rtl/saq_ahb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [9:0] WORD_STAT_DIST = 10'h015;
   localparam logic [9:0] WORD_STAT_ACT = 10'h016;
   localparam logic [9:0] WORD_STAT_SB = 10'h017;
-  localparam logic [31:0] ID_VALUE = 32'h5A51_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A51_0101;
 
   logic       access;
   logic [9:0] address_word;
--- a/rtl/saq_decision.sv
+++ b/rtl/saq_decision.sv
@@ -195,14 +195,43 @@
 
   assign first_block = s8_block == 4'd0;
   assign last_block = s8_block == 4'd15;
+
+  // Stored segment on a tie of quantizers. Segments with equal quantizer
+  // indices have equal costs, so the block keeps its stored segment where
+  // that one ties with the winner. The indices come from the superblock's
+  // own deltas and base (captured at block 0, taken straight from the rate
+  // controller for block 0 itself), because the controller's registers move
+  // on once block 15 has been compared.
+  function automatic logic [7:0] index_of(input logic [7:0] base, input logic [DELTA_W-1:0] offset);
+    logic signed [9:0] sum;
+    sum = $signed({2'b0, base}) + 10'($signed(offset));
+    if (sum < 0)
+      return 8'd0;
+    else if (sum > 10'sd255)
+      return 8'd255;
+    else
+      return sum[7:0];
+  endfunction
+
+  logic [7:0][DELTA_W-1:0] used_delta;
+  logic [7:0] used_base_q;
+  logic [2:0] stored_segment;
+  logic keep_stored;
+  logic [2:0] final_segment;
+
+  assign used_delta = first_block ? sb_delta : delta;
+  assign used_base_q = first_block ? sb_base_q : base_q;
+  assign stored_segment = prev_seg[3*s8_block +: 3];
+  assign keep_stored = prev_ok && (index_of(used_base_q, used_delta[stored_segment]) == index_of(used_base_q, used_delta[s8_segment]));
+  assign final_segment = keep_stored ? stored_segment : s8_segment;
   assign dist_total = (first_block ? '0 : (SB_DIST_W+1)'(dist_sum)) + (SB_DIST_W+1)'(s8_dist);
 
   always_ff @(posedge clk) begin
     if (s8_valid) begin
       bits_sum <= (first_block ? '0 : bits_sum) + SB_BITS_W'(s8_rate);
       dist_sum <= (dist_total[SB_DIST_W] || (s8_dist[BLOCK_DIST_W-1:SB_DIST_W] != '0)) ? '1 : dist_total[SB_DIST_W-1:0];
-      segments[s8_block] <= s8_segment;
-      predicted[s8_block] <= prev_ok && (s8_segment == prev_seg[3*s8_block +: 3]);
+      segments[s8_block] <= final_segment;
+      predicted[s8_block] <= keep_stored;
       if (first_block) begin
         delta <= sb_delta;
         base_q <= sb_base_q;
--- a/rtl/saq_tap.sv
+++ b/rtl/saq_tap.sv
@@ -39,7 +39,7 @@
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE = 32'h1A5C_0001;
+  localparam logic [31:0] IDCODE = 32'h2A5C_0001;
 
   tap_state_t  state;
   tap_state_t  state_next;
