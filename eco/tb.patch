diff -ru a/tb/guillemot_saq_tb.sv b/tb/guillemot_saq_tb.sv
--- a/tb/guillemot_saq_tb.sv
+++ b/tb/guillemot_saq_tb.sv
@@ -177,6 +177,7 @@
   endfunction
 
   // test vectors of the reference model
+  localparam string VECTOR_FILE = "tests/cases/model_vectors_1_1.hex";
   logic [31:0] vectors [0:65535];
   bit vectors_on = 1'b0;
   logic [127:0] vector_expect [$];
@@ -188,6 +189,28 @@
     return saq_stimulus::beat(seed, kind, vary, salt, b);
   endfunction
 
+  // directed cases of the tie rule, counted on their own in the verdict
+  localparam int CASE_NONE = 0;
+  localparam int CASE_SETUP = 1;
+  localparam int CASE_EQUAL = 2;
+  localparam int CASE_CLAMP_LOW = 3;
+  localparam int CASE_CLAMP_HIGH = 4;
+  localparam int CASE_RESET = 5;
+  localparam int CASE_BIST = 6;
+  localparam int CASE_AFTER_BIST = 7;
+  localparam int CASE_SIZE = 8;
+  localparam int CASE_A = 9;
+  localparam int CASE_A_NEXT = 10;
+  localparam int CASE_B = 11;
+  localparam int CASE_B_NEXT = 12;
+  localparam int CASES = 13;
+
+  string case_name [CASES] = '{"", "setup", "equal_deltas", "clamp_0", "clamp_255", "core_reset", "bist",
+                               "after_bist", "size_change", "e1_case_a", "e1_case_a_next", "e1_case_b",
+                               "e1_case_b_next"};
+  int case_records [CASES] = '{default: 0};
+  int case_misses [CASES] = '{default: 0};
+
   // superblocks to send
   typedef struct {
     int unsigned seed;
@@ -199,6 +222,8 @@
     int target_mode;
     longint target_value;
     int target_beat;
+    int levels [16];
+    int label;
   } plan_t;
 
   plan_t plan [0:127];
@@ -214,10 +239,20 @@
     plan[plan_size].target_mode = TARGET_KEEP;
     plan[plan_size].target_value = 0;
     plan[plan_size].target_beat = 0;
+    plan[plan_size].levels = '{default: 0};
+    plan[plan_size].label = CASE_NONE;
     plan_size++;
     return plan_size - 1;
   endfunction
 
+  // one frame of one superblock whose 16x16 blocks are flat at the given levels
+  function automatic int add_blocks(int label, int levels [16]);
+    int p = add_superblock(0, KIND_BLOCKS, 1'b1);
+    plan[p].levels = levels;
+    plan[p].label = label;
+    return p;
+  endfunction
+
   function automatic void set_target(int p, int mode, longint value, int at_beat);
     plan[p].target_mode = mode;
     plan[p].target_value = value;
@@ -260,6 +295,9 @@
   longint beats_since_reset = 0;
   longint records_since_reset = 0;
   longint record_cycle [0:255];
+  longint serial_cycle [0:255];
+  longint follow_beat = -1;
+  longint follow_cycle = -1;
   longint dirty_cycle = 0;
   longint last_progress = 0;
   logic [127:0] taken_log [$];
@@ -330,6 +368,8 @@
         fail("bench: a pix_sof beat was taken while a commit was in flight");
       model.accept(pix_data, pix_sof, longint'(rt_target));
       beats_taken++;
+      if (beats_taken == follow_beat)
+        follow_cycle = cycle;
       beats_since_reset++;
       last_progress = cycle;
       if (beats_since_reset > (records_since_reset + 3) * 512)
@@ -338,6 +378,15 @@
 
     if (rec_taken) begin
       why = model.check(s_rec_data, e);
+      if (e.serial >= 0) begin
+        case_records[e.label]++;
+        if (why != "")
+          case_misses[e.label]++;
+        if (why != "" && e.label != CASE_NONE)
+          why = {"case ", case_name[e.label], ": ", why};
+        if (e.serial < 256)
+          serial_cycle[e.serial] = cycle;
+      end
       if (why != "")
         fail(why);
       if (verbose)
@@ -349,9 +398,9 @@
           fail("record beyond the vector file");
         end else begin
           want = vector_expect.pop_front();
-          why = saq_reference::record_difference(s_rec_data, want, 1'b0);
+          why = saq_reference::record_difference(s_rec_data, want, 1'b0, '0);
           if (why != "")
-            fail($sformatf("record %0d differs from model_vectors.hex:%s", records_taken, why));
+            fail($sformatf("record %0d differs from %s:%s", records_taken, VECTOR_FILE, why));
         end
       end
       taken_log.push_back(s_rec_data);
@@ -477,7 +526,11 @@
       wait (stream_go);
       for (int p = stream_first; p < stream_last && !stream_abort; p++) begin
         for (int b = 0; b < 512; b++)
-          data[b] = make_beat(plan[p].seed, plan[p].kind, plan[p].vary, plan[p].salt, b);
+          if (plan[p].kind == KIND_BLOCKS)
+            data[b] = {8{10'(plan[p].levels[b / 32])}};
+          else
+            data[b] = make_beat(plan[p].seed, plan[p].kind, plan[p].vary, plan[p].salt, b);
+        model.label = plan[p].label;
         for (int b = 0; b < plan[p].beats && !stream_abort; b++) begin
           if (b == 0 && plan[p].sof)
             while (commit_busy && !stream_abort)
@@ -1857,10 +1910,10 @@
 
     for (int i = 0; i < 65536; i++)
       vectors[i] = 32'hFFFF_FFFF;
-    $readmemh("tests/cases/model_vectors.hex", vectors);
+    $readmemh(VECTOR_FILE, vectors);
     count = int'(vectors[0]);
     if (vectors[0] === 32'hFFFF_FFFF || count == 0 || 13 + count * 1542 > 65536) begin
-      fail($sformatf("tests/cases/model_vectors.hex missing or unreadable (word 0 is %08h)", vectors[0]));
+      fail($sformatf("%s missing or unreadable (word 0 is %08h)", VECTOR_FILE, vectors[0]));
       return;
     end
 
@@ -1892,6 +1945,248 @@
       fail($sformatf("%0d records of the vector file never arrived", vector_expect.size()));
   endtask
 
+  // Directed cases of the tie rule. Every frame is one superblock of flat 16x16 blocks, so a block's
+  // costs differ only in its four DC terms and its level picks the winner. A setup frame on distinct
+  // quantizers stores the segments that the case frame after it compares with.
+
+  function automatic reg_image_t quantizer_image(int base_q, int lambda, int step, int band, int width,
+                                                 int delta [8], int low [8], int high [8]);
+    reg_image_t image = make_image(base_q, step, lambda, band, width, 1);
+    for (int s = 0; s < 8; s++)
+      image = with_segment(image, s, delta[s], low[s], high[s]);
+    return image;
+  endfunction
+
+  // sanity of a case as the scoreboard predicts it, whatever the design does
+  task automatic expect_case(int serial, int kept, int stopped, string what);
+    expected_t e;
+    if (serial >= model.history.size()) begin
+      fail($sformatf("bench: %s never closed", what));
+      return;
+    end
+    e = model.history[serial];
+    if (e.kept != kept || e.stopped != stopped)
+      fail($sformatf("bench: %s predicts %0d kept and %0d stopped by prev_ok, set up for %0d and %0d",
+                     what, e.kept, e.stopped, kept, stopped));
+  endtask
+
+  // The superblock after serial must start while serial's last blocks are in decision: its first
+  // beat, follow_beat, is taken well before serial's record leaves.
+  task automatic expect_follows(int serial, string what);
+    if (serial >= 256 || follow_cycle < 0) begin
+      fail($sformatf("bench: %s has no following beat to time", what));
+      return;
+    end
+    if (verbose)
+      $display("%s: next superblock's first beat at cycle %0d, the record at %0d", what, follow_cycle, serial_cycle[serial]);
+    if (serial_cycle[serial] < follow_cycle + 32)
+      fail($sformatf("bench: the superblock after %s started %0d cycles before its record, not 32",
+                     what, serial_cycle[serial] - follow_cycle));
+    follow_cycle = -1;
+  endtask
+
+  task automatic send_case(int label, int levels [16], string what);
+    void'(add_blocks(label, levels));
+    send_plan(plan_size - 1, plan_size);
+    drain(3 * INTERVAL_LIMIT);
+  endtask
+
+  // ties on equal deltas and on both clamps; prev_ok cleared by a core reset, BIST and a size change
+  task automatic run_ties();
+    int full_low [8] = '{default: -32};
+    int full_high [8] = '{default: 31};
+    int band = 24'hFF_FFFF;
+    reg_image_t spread;
+    reg_image_t equal;
+    int first;
+    // winners 1 3 4 7 0 2 5 5 6 7 2 6 1 5 7 3 on distinct indices, then 0 2 2 6 2 5 6 0 2 5 2 6 0 0 0 0
+    // with 0-1, 2-3-4 and 6-7 tied; blocks 12 to 14 are zero, so every segment costs the same there
+    int spread_levels [16] = '{238, 622, 218, 852, 29, 741, 136, 135, 1007, 853, 742, 1006, 237, 134, 854, 621};
+    int equal_levels [16] = '{37, 940, 939, 175, 938, 332, 174, 235, 484, 522, 937, 367, 0, 0, 0, 878};
+    // winners 1 2 1 2 3 4 5 6 7 2 1 2 3 4 2 5 near index 0; lambda 0 then makes segment 0 win everywhere
+    int low_levels [16] = '{527, 146, 536, 147, 272, 143, 49, 32, 14, 275, 537, 280, 276, 149, 281, 54};
+    int low_case_levels [16] = '{0, 37, 242, 945, 47, 479, 20, 938, 344, 1023, 512, 100, 7, 3, 600, 801};
+    // winners 2 5 7 1 3 4 6 0 2 5 7 3 0 7 5 2; at base 250 every level quantizes to 0 and segment 0 wins
+    int high_levels [16] = '{921, 320, 392, 841, 54, 686, 495, 855, 920, 321, 393, 53, 856, 394, 322, 621};
+    int high_case_levels [16] = '{1023, 0, 512, 700, 37, 242, 945, 47, 479, 20, 938, 344, 1, 100, 300, 850};
+
+    bring_up();
+    tck_enable = 1'b1;
+    rec_mode = READY_ALWAYS;
+
+    // A band wider than any estimate holds the deltas.
+    rt_target = 32'(band);
+    spread = quantizer_image(100, 64, 1, band, 1, '{0, 1, 6, 7, 8, 12, 20, 21}, full_low, full_high);
+    equal = quantizer_image(100, 64, 1, band, 1, '{0, 0, 6, 6, 6, 12, 20, 20}, full_low, full_high);
+    first = model.serial;
+
+    // equal deltas: keeps above the winner, none below it, none on an equal cost alone
+    program_image(spread);
+    commit("ties setup");
+    send_case(CASE_SETUP, spread_levels, "ties setup");
+    program_image(equal);
+    commit("equal deltas");
+    send_case(CASE_EQUAL, equal_levels, "equal deltas");
+    expect_case(first + 1, 5, 0, "equal deltas");
+
+    // indices 0 to 2 all clamp to 0
+    program_image(quantizer_image(4, 1, 1, band, 1, '{-4, -3, -2, -1, 0, 4, 8, 12}, full_low, full_high));
+    commit("clamp at 0 setup");
+    send_case(CASE_SETUP, low_levels, "clamp at 0 setup");
+    program_image(quantizer_image(4, 0, 1, band, 1, '{-16, -12, -8, 0, 4, 8, 12, 16}, full_low, full_high));
+    commit("clamp at 0");
+    send_case(CASE_CLAMP_LOW, low_case_levels, "clamp at 0");
+    expect_case(first + 3, 8, 0, "clamp at 0");
+
+    // segments 0, 2, 5 and 7 clamp to 255, the others stay below it
+    program_image(quantizer_image(140, 64, 1, band, 1, '{0, -10, -20, -30, -5, -15, -25, -2}, full_low, full_high));
+    commit("clamp at 255 setup");
+    send_case(CASE_SETUP, high_levels, "clamp at 255 setup");
+    program_image(quantizer_image(250, 64, 1, band, 1, '{6, -31, 10, -20, -10, 20, -1, 31}, full_low, full_high));
+    commit("clamp at 255");
+    send_case(CASE_CLAMP_HIGH, high_case_levels, "clamp at 255");
+    expect_case(first + 5, 9, 0, "clamp at 255");
+
+    // a core reset between frames clears prev_valid, so the stored ties are not kept
+    program_image(spread);
+    commit("reset setup");
+    send_case(CASE_SETUP, spread_levels, "reset setup");
+    @(posedge clk_core);
+    #(core_drive);
+    rst_n = 1'b0;
+    core_wait(4);
+    rst_n = 1'b1;
+    ready_due = cycle + 3;
+    program_image(equal);
+    commit("after a core reset");
+    send_case(CASE_RESET, equal_levels, "after a core reset");
+    expect_case(first + 7, 0, 5, "after a core reset");
+
+    // A BIST run between frames does the same, and the frame after the next keeps again. The run
+    // leaves zeros, which the scoreboard does not follow, so its count of stopped keeps is that of
+    // the words before the run.
+    program_image(spread);
+    commit("bist setup");
+    send_case(CASE_SETUP, spread_levels, "bist setup");
+    tap_idle(2);
+    tap_start_bist(1'b1);
+    wait_bist_done("BIST between tie frames");
+    program_image(equal);
+    commit("after BIST");
+    send_case(CASE_BIST, equal_levels, "after BIST");
+    expect_case(first + 9, 0, 5, "after BIST");
+    program_image(spread);
+    commit("second setup after BIST");
+    send_case(CASE_SETUP, spread_levels, "second setup after BIST");
+    program_image(equal);
+    commit("second frame after BIST");
+    send_case(CASE_AFTER_BIST, equal_levels, "second frame after BIST");
+    expect_case(first + 11, 5, 0, "second frame after BIST");
+
+    // a new frame size clears prev_valid; superblock 1 of the two is past the old count
+    program_image(spread);
+    commit("size setup");
+    send_case(CASE_SETUP, spread_levels, "size setup");
+    program_image(quantizer_image(100, 64, 1, band, 2, '{0, 0, 6, 6, 6, 12, 20, 20}, full_low, full_high));
+    commit("new frame size");
+    void'(add_blocks(CASE_SIZE, equal_levels));
+    void'(add_blocks(CASE_SIZE, spread_levels));
+    plan[plan_size - 1].sof = 1'b0;
+    send_plan(plan_size - 2, plan_size);
+    drain(3 * INTERVAL_LIMIT);
+    expect_case(first + 13, 0, 5, "new frame size");
+  endtask
+
+  // Design review E1. The rule must use the quantizers that the lanes used: an up action after
+  // block 15 (case A) and a commit taken for the next frame during the last blocks (case B) change
+  // the controller's values before block 15 is decided.
+  task automatic run_captured();
+    int setup_delta [8] = '{-12, 12, 22, -8, 16, 20, 24, 28};
+    int case_delta [8] = '{-12, 12, -8, -8, 16, 20, 24, 28};
+    int setup_low [8] = '{-16, -32, -32, -16, -32, -32, -32, -32};
+    int setup_high [8] = '{16, 31, 31, -8, 31, 31, 31, 31};
+    int case_low [8] = '{-16, -32, -16, -16, -32, -32, -32, -32};
+    int case_high [8] = '{16, 31, -8, -8, 31, 31, 31, 31};
+    // at level 242 index 92 wins, at 47 index 88
+    int all_high [16] = '{default: 242};
+    int last_low [16] = '{default: 242};
+    int four_low [16] = '{default: 242};
+    reg_image_t setup;
+    reg_image_t tied;
+    config_t live;
+    expected_t e;
+    logic [47:0] after;
+    int next_delta [8];
+    int first;
+    int p;
+    longint mark;
+
+    bring_up();
+    rec_mode = READY_ALWAYS;
+    setup = quantizer_image(100, 64, 4, 256, 1, setup_delta, setup_low, setup_high);
+    tied = quantizer_image(100, 64, 4, 256, 1, case_delta, case_low, case_high);
+    last_low[15] = 47;
+    for (int j = 12; j < 16; j++)
+      four_low[j] = 47;
+    first = model.serial;
+
+    // Case A: segment 3 stored everywhere, then 2 and 3 tied on 92 and block 15 on 88. The next
+    // superblock follows at once, so the up action is broadcast while block 15 is in decision.
+    program_image(setup);
+    commit("case A setup");
+    void'(add_blocks(CASE_SETUP, all_high));
+    set_target(plan_size - 1, TARGET_BITS, 0, 256);
+    send_plan(plan_size - 1, plan_size);
+    program_image(tied);
+    commit("case A");
+    p = add_blocks(CASE_A, last_low);
+    set_target(p, TARGET_VALUE, 0, 0);
+    void'(add_blocks(CASE_A_NEXT, all_high));
+    set_target(p + 1, TARGET_BITS, 0, 256);
+    follow_beat = beats_taken + 513;
+    send_plan(p, p + 2);
+    drain(3 * INTERVAL_LIMIT);
+    expect_follows(first + 1, "case A");
+    expect_case(first + 1, 15, 0, "case A");
+    expect_case(first + 2, 15, 0, "frame after case A");
+
+    // an up action moves delta 0 to -8 beside delta 3 at its bound
+    e = model.history[first + 1];
+    for (int s = 0; s < 8; s++)
+      next_delta[s] = signed6(model.history[first + 2].record[64 + 6 * s +: 6]);
+    after = saq_reference::keep_stored(e.winners, e.previous, 100, next_delta);
+    if (e.record[123:122] != 2'(ACTION_UP) || e.winners[47:45] != 3'd0 || after[47:45] != 3'd3)
+      fail("bench: case A does not tell the quantizers used from the deltas after the action");
+
+    // case B: the next frame's pix_sof beat, with base 4, follows the last beat at once
+    program_image(setup);
+    commit("case B setup");
+    void'(add_blocks(CASE_SETUP, all_high));
+    set_target(plan_size - 1, TARGET_BITS, 0, 256);
+    send_plan(plan_size - 1, plan_size);
+    program_image(tied);
+    commit("case B");
+    p = add_blocks(CASE_B, four_low);
+    set_target(p, TARGET_BITS, 0, 256);
+    void'(add_blocks(CASE_B_NEXT, all_high));
+    mark = beats_taken;
+    follow_beat = mark + 513;
+    start_plan(p, p + 2);
+    wait_beats(mark + 100);
+    program_image(quantizer_image(4, 0, 4, 256, 1, case_delta, case_low, case_high));
+    commit("commit for the frame after case B");
+    live = config_of(shadow);
+    drain(3 * INTERVAL_LIMIT);
+    expect_follows(first + 4, "case B");
+    expect_case(first + 4, 12, 0, "case B");
+    expect_case(first + 5, 12, 0, "frame after case B");
+
+    e = model.history[first + 4];
+    after = saq_reference::keep_stored(e.winners, e.previous, int'(live.base_q), case_delta);
+    if (after[47:45] != 3'd3 || e.winners[47:45] != 3'd0)
+      fail("bench: case B does not tell the quantizers used from the committed ones");
+  endtask
+
   // run selection and watchdog
 
   longint watchdog_cycles = 100000;
@@ -1910,6 +2205,8 @@
       "bist": watchdog_cycles = 60000;
       "tap": watchdog_cycles = 20000;
       "vectors": watchdog_cycles = 60000;
+      "ties": watchdog_cycles = 110000;
+      "captured": watchdog_cycles = 40000;
       default: watchdog_cycles = 1000;
     endcase
   end
@@ -1933,6 +2230,9 @@
     $display("segments chosen %0d %0d %0d %0d %0d %0d %0d %0d, actions hold %0d down %0d up %0d",
              segment_count[0], segment_count[1], segment_count[2], segment_count[3], segment_count[4],
              segment_count[5], segment_count[6], segment_count[7], action_count[0], action_count[1], action_count[2]);
+    for (int c = 1; c < CASES; c++)
+      if (case_records[c] > 0)
+        $display("CASE %s: %0d records, %0d differ", case_name[c], case_records[c], case_misses[c]);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -1952,6 +2252,8 @@
       "bist": run_bist();
       "tap": run_tap();
       "vectors": run_vectors();
+      "ties": run_ties();
+      "captured": run_captured();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     verdict();
diff -ru a/tb/saq_tb_pkg.sv b/tb/saq_tb_pkg.sv
--- a/tb/saq_tb_pkg.sv
+++ b/tb/saq_tb_pkg.sv
@@ -4,8 +4,8 @@
   // register image in bus order: QCFG, LAMBDA, BAND, FRAME, SEG0 to SEG7
   typedef logic [11:0][31:0] reg_image_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A51_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A51_0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C_0001;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -24,6 +24,7 @@
   localparam int KIND_PATTERN = 2;
   localparam int KIND_FILE = 3;
   localparam int KIND_FLAT = 4;
+  localparam int KIND_BLOCKS = 5;
 
   localparam int ACTION_HOLD = 0;
   localparam int ACTION_DOWN = 1;
@@ -52,6 +53,11 @@
   // one expected record with what is needed to explain a mismatch
   typedef struct {
     logic [127:0] record;
+    logic [47:0] winners;
+    logic [47:0] previous;
+    int kept;
+    int stopped;
+    int label;
     bit cut;
     int frame;
     int index;
@@ -288,6 +294,22 @@
         distortion = STAT_LIMIT;
     endfunction
 
+    // The stored segment stays where its quantizer index equals the winner's.
+    static function logic [47:0] keep_stored(logic [47:0] winners, logic [47:0] stored,
+                                             int base_q, int delta[8]);
+      logic [47:0] segments;
+      int w;
+      int p;
+      segments = winners;
+      for (int j = 0; j < 16; j++) begin
+        w = int'(winners[3 * j +: 3]);
+        p = int'(stored[3 * j +: 3]);
+        if (clamp(base_q + delta[p], 0, 255) == clamp(base_q + delta[w], 0, 255))
+          segments[3 * j +: 3] = 3'(p);
+      end
+      return segments;
+    endfunction
+
     static function logic [127:0] pack_record(logic [47:0] segments, logic [15:0] predicted,
                                                  int delta[8], int base_q, bit sof, bit padded,
                                                  int action, int index);
@@ -304,30 +326,31 @@
       return r;
     endfunction
 
-    // field-by-field difference, empty when equal
-    static function string record_difference(logic [127:0] got, logic [127:0] want, bit cut);
+    // Field-by-field difference, empty when equal. After a BIST start the
+    // blocks from some point on may lose prev_ok: the winner, not predicted.
+    static function string record_difference(logic [127:0] got, logic [127:0] want, bit cut,
+                                             logic [47:0] winners);
       string text = "";
-      bit pred_ok;
+      bit blocks_ok;
       int first;
-      if (got[47:0] !== want[47:0])
-        text = {text, $sformatf(" seg got %012h want %012h;", got[47:0], want[47:0])};
-
-      // after a BIST start the flags may stop early, never start
       if (cut) begin
         first = 16;
         for (int j = 15; j >= 0; j--)
-          if (got[48 + j] !== want[48 + j])
+          if (got[3 * j +: 3] !== want[3 * j +: 3] || got[48 + j] !== want[48 + j])
             first = j;
-        pred_ok = 1;
+        blocks_ok = 1;
         for (int j = first; j < 16; j++)
-          if (got[48 + j] !== 1'b0)
-            pred_ok = 0;
+          if (got[3 * j +: 3] !== winners[3 * j +: 3] || got[48 + j] !== 1'b0)
+            blocks_ok = 0;
+        if (!blocks_ok)
+          text = {text, $sformatf(" seg got %012h want %012h, pred got %04h want %04h, or the winners %012h unpredicted from some block on;",
+                                  got[47:0], want[47:0], got[63:48], want[63:48], winners)};
       end else begin
-        pred_ok = (got[63:48] === want[63:48]);
+        if (got[47:0] !== want[47:0])
+          text = {text, $sformatf(" seg got %012h want %012h;", got[47:0], want[47:0])};
+        if (got[63:48] !== want[63:48])
+          text = {text, $sformatf(" pred got %04h want %04h;", got[63:48], want[63:48])};
       end
-      if (!pred_ok)
-        text = {text, $sformatf(" pred got %04h want %04h%s;", got[63:48], want[63:48],
-                                cut ? " or a prefix of it" : "")};
 
       if (got[111:64] !== want[111:64]) begin
         text = {text, " delta got"};
@@ -460,9 +483,11 @@
     logic [47:0] stored[2048];
 
     expected_t queue[$];
+    expected_t history[$];
     int closed;
     int taken;
     int serial;
+    int label;
 
     // frame statistics: the sums since the last pix_sof superblock, and every set sent so far
     statistics_t sums;
@@ -474,6 +499,7 @@
       closed = 0;
       taken = 0;
       serial = 0;
+      label = 0;
       frame_number = 0;
       core_reset();
     endfunction
@@ -559,7 +585,9 @@
     endfunction
 
     function void close_superblock(bit padded, longint target);
+      logic [47:0] winners;
       logic [47:0] segments;
+      logic [47:0] kept;
       logic [15:0] predicted;
       longint bits;
       longint distortion;
@@ -569,14 +597,28 @@
       expected_t e;
 
       saq_reference::evaluate(beats, int'(frame_config.base_q), int'(frame_config.lambda), sb_delta,
-                              segments, bits, distortion, activity);
+                              winners, bits, distortion, activity);
       sums.bits = saturate(sums.bits + bits);
       sums.distortion = saturate(sums.distortion + distortion);
       sums.activity = saturate(sums.activity + activity);
       if (sums.count < STAT_COUNT_LIMIT)
         sums.count++;
-      for (int j = 0; j < 16; j++)
+
+      // stored segment on the winner's quantizer; stopped counts the keeps that prev_ok stops
+      e.previous = stored[sb_index < 2048 ? sb_index : 0];
+      kept = saq_reference::keep_stored(winners, e.previous, int'(frame_config.base_q), sb_delta);
+      segments = sb_predict ? kept : winners;
+      e.kept = 0;
+      e.stopped = 0;
+      for (int j = 0; j < 16; j++) begin
         predicted[j] = sb_predict && stored[sb_index][3 * j +: 3] == segments[3 * j +: 3];
+        if (kept[3 * j +: 3] != winners[3 * j +: 3]) begin
+          if (sb_predict)
+            e.kept++;
+          else
+            e.stopped++;
+        end
+      end
 
       // rate action without overflow
       band = longint'(frame_config.band);
@@ -599,6 +641,8 @@
       frame_padded |= padded;
 
       e.record = saq_reference::pack_record(segments, predicted, sb_delta, int'(frame_config.base_q), sb_sof, padded, action, sb_index);
+      e.winners = winners;
+      e.label = label;
       e.cut = sb_cut;
       e.frame = frame_number;
       e.index = sb_index;
@@ -607,6 +651,7 @@
       e.target = target;
       e.band = int'(frame_config.band);
       queue.push_back(e);
+      history.push_back(e);
       serial++;
       closed++;
       beat_count = 0;
@@ -656,7 +701,7 @@
       end
       e = queue.pop_front();
       taken++;
-      why = saq_reference::record_difference(got, e.record, e.cut);
+      why = saq_reference::record_difference(got, e.record, e.cut, e.winners);
       if (why != "")
         return $sformatf("record %0d (frame %0d superblock %0d, bits %0d, target %0d, band %0d):%s",
                          e.serial, e.frame, e.index, e.bits, e.target, e.band, why);
