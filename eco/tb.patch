diff -ruN a/tb/guillemot_saq_tb.sv b/tb/guillemot_saq_tb.sv
--- a/tb/guillemot_saq_tb.sv
+++ b/tb/guillemot_saq_tb.sv
@@ -189,7 +189,7 @@
     return saq_stimulus::beat(seed, kind, vary, salt, b);
   endfunction
 
-  // directed cases of the tie rule, counted on their own in the verdict
+  // directed cases, counted on their own in the verdict
   localparam int CASE_NONE = 0;
   localparam int CASE_SETUP = 1;
   localparam int CASE_EQUAL = 2;
@@ -203,11 +203,18 @@
   localparam int CASE_A_NEXT = 10;
   localparam int CASE_B = 11;
   localparam int CASE_B_NEXT = 12;
-  localparam int CASES = 13;
+  localparam int CASE_ZERO = 13;
+  localparam int CASE_AFTER_ZERO = 14;
+  localparam int CASE_ZERO_COMMIT = 15;
+  localparam int CASE_ZERO_RESET = 16;
+  localparam int CASE_SINGLE_BIT = 17;
+  localparam int CASE_INSTANT = 18;
+  localparam int CASES = 19;
 
   string case_name [CASES] = '{"", "setup", "equal_deltas", "clamp_0", "clamp_255", "core_reset", "bist",
                                "after_bist", "size_change", "e1_case_a", "e1_case_a_next", "e1_case_b",
-                               "e1_case_b_next"};
+                               "e1_case_b_next", "zero_target", "after_zero", "zero_commit",
+                               "zero_after_reset", "single_bit", "sampling_instant"};
   int case_records [CASES] = '{default: 0};
   int case_misses [CASES] = '{default: 0};
 
@@ -224,11 +231,16 @@
     int target_beat;
     int levels [16];
     int label;
+    int late_delay;
+    longint late_target;
   } plan_t;
 
-  plan_t plan [0:127];
+  plan_t plan [0:255];
   int plan_size = 0;
 
+  // serial of each plan's record, -1 until its last beat is taken
+  int plan_serial [0:255];
+
   function automatic int add_superblock(int unsigned seed, int kind, bit sof);
     plan[plan_size].seed = seed;
     plan[plan_size].kind = kind;
@@ -241,6 +253,9 @@
     plan[plan_size].target_beat = 0;
     plan[plan_size].levels = '{default: 0};
     plan[plan_size].label = CASE_NONE;
+    plan[plan_size].late_delay = -1;
+    plan[plan_size].late_target = 0;
+    plan_serial[plan_size] = -1;
     plan_size++;
     return plan_size - 1;
   endfunction
@@ -301,6 +316,7 @@
   longint dirty_cycle = 0;
   longint last_progress = 0;
   logic [127:0] taken_log [$];
+  logic [127:0] record_by_serial [int];
   bit hold_check = 1'b0;
   logic [127:0] hold_data = '0;
   longint ready_due = -1;
@@ -386,6 +402,7 @@
           why = {"case ", case_name[e.label], ": ", why};
         if (e.serial < 256)
           serial_cycle[e.serial] = cycle;
+        record_by_serial[e.serial] = s_rec_data;
       end
       if (why != "")
         fail(why);
@@ -531,6 +548,7 @@
           else
             data[b] = make_beat(plan[p].seed, plan[p].kind, plan[p].vary, plan[p].salt, b);
         model.label = plan[p].label;
+        model.free_action = plan[p].late_delay >= 0;
         for (int b = 0; b < plan[p].beats && !stream_abort; b++) begin
           if (b == 0 && plan[p].sof)
             while (commit_busy && !stream_abort)
@@ -545,6 +563,14 @@
             core_step();
           while (!pix_taken && !stream_abort);
         end
+        if (!stream_abort && plan[p].beats == 512)
+          plan_serial[p] = model.serial - 1;
+
+        // a target change after the last beat, while the superblock is still in the lanes
+        if (!stream_abort && plan[p].late_delay >= 0) begin
+          repeat (plan[p].late_delay) pixel_idle();
+          rt_target = 32'(plan[p].late_target);
+        end
       end
       pix_valid = 1'b0;
       pix_sof = 1'b0;
@@ -1619,7 +1645,7 @@
     first = plan_size;
     for (int i = 0; i < 8; i++)
       void'(add_superblock(32'h4A7E_0000 + 32'(i), KIND_MIXED, i == 0));
-    set_target(first + 0, TARGET_VALUE, 0, 0);
+    set_target(first + 0, TARGET_VALUE, 1, 0);
     set_target(first + 2, TARGET_VALUE, 64'hFFFF_FFFF, 0);
     set_target(first + 4, TARGET_BITS, -band, 0);
     set_target(first + 5, TARGET_BITS, -band - 1, 256);
@@ -2140,7 +2166,7 @@
     program_image(tied);
     commit("case A");
     p = add_blocks(CASE_A, last_low);
-    set_target(p, TARGET_VALUE, 0, 0);
+    set_target(p, TARGET_VALUE, 1, 0);
     void'(add_blocks(CASE_A_NEXT, all_high));
     set_target(p + 1, TARGET_BITS, 0, 256);
     follow_beat = beats_taken + 513;
@@ -2187,6 +2213,316 @@
       fail("bench: case B does not tell the quantizers used from the committed ones");
   endtask
 
+  // Zero rate targets. A zero target holds the deltas, and a commit still restarts them at pix_sof.
+
+  // records of plan p and of the plan after it, as taken at the port
+  function automatic bit taken_pair(int p, string what, output logic [127:0] got, output logic [127:0] next);
+    if (plan_serial[p] < 0 || plan_serial[p + 1] < 0
+        || !record_by_serial.exists(plan_serial[p]) || !record_by_serial.exists(plan_serial[p + 1])) begin
+      fail($sformatf("%s: the record of plan %0d or of the plan after it was never taken", what, p));
+      return 1'b0;
+    end
+    got = record_by_serial[plan_serial[p]];
+    next = record_by_serial[plan_serial[p + 1]];
+    return 1'b1;
+  endfunction
+
+  function automatic logic [47:0] restart_field(config_t c);
+    logic [47:0] field;
+    for (int s = 0; s < 8; s++)
+      field[6 * s +: 6] = 6'(clamp(signed6(c.dinit[s]), signed6(c.dmin[s]), signed6(c.dmax[s])));
+    return field;
+  endfunction
+
+  // Without a restart the next superblock must run on the same deltas. The estimate lies above
+  // the band, so release 1.6 would have moved them up.
+  task automatic expect_zero_hold(int p, bit restart, string what);
+    logic [127:0] got;
+    logic [127:0] next;
+    expected_t e;
+    if (!taken_pair(p, what, got, next))
+      return;
+    e = model.history[plan_serial[p]];
+    if (e.target != 0 || e.bits <= longint'(e.band))
+      fail($sformatf("bench: %s has target %0d and bits %0d against band %0d", what, e.target, e.bits, e.band));
+    if (got[123:122] !== 2'(ACTION_HOLD))
+      fail($sformatf("%s: action %0d after a zero target, expected hold", what, got[123:122]));
+    if (!restart && next[111:64] !== got[111:64])
+      fail($sformatf("%s: deltas %012h became %012h after a zero target", what, got[111:64], next[111:64]));
+  endtask
+
+  task automatic expect_moved(int p, int action, config_t c, string what);
+    logic [127:0] got;
+    logic [127:0] next;
+    int want;
+    if (!taken_pair(p, what, got, next))
+      return;
+    if (model.history[plan_serial[p]].record[123:122] != 2'(action) || model.history[plan_serial[p]].target == 0)
+      fail($sformatf("bench: %s is not set up for action %0d", what, action));
+    if (got[123:122] !== 2'(action))
+      fail($sformatf("%s: action %0d, expected %0d", what, got[123:122], action));
+    for (int s = 0; s < 8; s++) begin
+      want = signed6(got[64 + 6 * s +: 6]) + (action == ACTION_UP ? int'(c.step) : -int'(c.step));
+      want = clamp(want, signed6(c.dmin[s]), signed6(c.dmax[s]));
+      if (next[64 + 6 * s +: 6] !== 6'(want))
+        fail($sformatf("%s: delta %0d went from %0d to %0d, expected %0d", what, s,
+                       signed6(got[64 + 6 * s +: 6]), signed6(next[64 + 6 * s +: 6]), want));
+    end
+  endtask
+
+  // Cycles from a superblock's last beat to the target change in the sampling sweep. The compared
+  // value is registered about 186 cycles after the last beat at 8 lanes, and the sweep must see it.
+  localparam int SWEEP_FIRST = 176;
+  localparam int SWEEP_COUNT = 24;
+
+  // zero targets in mid-traffic, across a commit and after each reset, every single-bit target,
+  // and a sweep of target changes around the cycle in which the target is sampled
+  task automatic run_zero_target();
+    int band = 64;
+    reg_image_t image_a;
+    reg_image_t image_b;
+    reg_image_t image_c;
+    reg_image_t image_d;
+    config_t reset_config;
+    logic [3:0] captured;
+    logic [127:0] got;
+    logic [127:0] next;
+    int frame_a;
+    int frame_b;
+    int after_reset;
+    int walk;
+    int sweep;
+    int p;
+    int action [3];
+    int early;
+    int late;
+    longint mark;
+
+    bring_up();
+    tck_enable = 1'b1;
+    rec_mode = READY_ALWAYS;
+    reset_config = config_of(reset_image());
+    image_a = spread_deltas(make_image(90, 3, 128, band, 7, 1), -12, 3);
+    image_b = spread_deltas(make_image(110, 2, 96, band, 3, 1), 20, -5);
+    image_c = spread_deltas(make_image(128, 1, 64, 0, 32, 1), -16, 4);
+    program_image(image_a);
+    commit("zero target, frame A");
+
+    // two up actions, then zero targets with a nonzero one after each
+    frame_a = plan_size;
+    for (int i = 0; i < 7; i++)
+      void'(add_superblock(32'h2E50_0000 + 32'(i), KIND_MIXED, i == 0));
+    set_target(frame_a, TARGET_BITS, -band - 1, 256);
+    set_target(frame_a + 1, TARGET_BITS, -band - 1, 256);
+    set_target(frame_a + 2, TARGET_VALUE, 0, 0);
+    set_target(frame_a + 3, TARGET_VALUE, 1, 0);
+    set_target(frame_a + 4, TARGET_VALUE, 0, 0);
+    set_target(frame_a + 5, TARGET_VALUE, 64'h8000_0000, 0);
+    set_target(frame_a + 6, TARGET_VALUE, 0, 0);
+    plan[frame_a + 2].label = CASE_ZERO;
+    plan[frame_a + 3].label = CASE_AFTER_ZERO;
+    plan[frame_a + 4].label = CASE_ZERO;
+    plan[frame_a + 5].label = CASE_AFTER_ZERO;
+    plan[frame_a + 6].label = CASE_ZERO_COMMIT;
+
+    // a commit during the last superblock of frame A, which has a zero target
+    mark = beats_taken;
+    start_plan(frame_a, frame_a + 7);
+    wait_beats(mark + 6 * 512 + 100);
+    program_image(image_b);
+    commit("zero target, frame B");
+    wait_stream();
+
+    // frame B keeps the zero target, then takes one above the estimate
+    frame_b = plan_size;
+    for (int i = 0; i < 3; i++)
+      void'(add_superblock(32'h2E50_1000 + 32'(i), KIND_MIXED, i == 0));
+    set_target(frame_b + 2, TARGET_BITS, band + 1, 256);
+    plan[frame_b].label = CASE_ZERO_COMMIT;
+    plan[frame_b + 1].label = CASE_ZERO;
+    plan[frame_b + 2].label = CASE_AFTER_ZERO;
+
+    // rst_n at beat 300 of a superblock with target 1, and the target at zero from then on
+    p = add_superblock(32'h2E50_2000, KIND_MIXED, 1'b0);
+    set_target(p, TARGET_VALUE, 1, 0);
+    mark = beats_taken;
+    start_plan(frame_b, p + 1);
+    wait_beats(mark + 3 * 512 + 300);
+    stream_abort = 1'b1;
+    @(posedge clk_core);
+    #(core_period * 0.7);
+    rst_n = 1'b0;
+    rt_target = '0;
+    wait_stream();
+    stream_abort = 1'b0;
+
+    // after rst_n on the reset configuration: hresetn in the third superblock, trst_n in the fifth
+    after_reset = plan_size;
+    for (int i = 0; i < 8; i++)
+      void'(add_superblock(32'h2E50_3000 + 32'(i), KIND_MIXED, 1'b0));
+    set_target(after_reset + 1, TARGET_VALUE, 1, 0);
+    set_target(after_reset + 2, TARGET_VALUE, 0, 0);
+    set_target(after_reset + 4, TARGET_VALUE, 1, 0);
+    set_target(after_reset + 5, TARGET_VALUE, 0, 0);
+    set_target(after_reset + 6, TARGET_BITS, 256 + 1, 256);
+    set_target(after_reset + 7, TARGET_VALUE, 0, 0);
+    plan[after_reset].label = CASE_ZERO_RESET;
+    plan[after_reset + 1].label = CASE_AFTER_ZERO;
+    plan[after_reset + 2].label = CASE_ZERO;
+    plan[after_reset + 3].label = CASE_ZERO_RESET;
+    plan[after_reset + 4].label = CASE_AFTER_ZERO;
+    plan[after_reset + 5].label = CASE_ZERO_RESET;
+    plan[after_reset + 6].label = CASE_AFTER_ZERO;
+    plan[after_reset + 7].label = CASE_ZERO;
+    start_plan(after_reset, after_reset + 8);
+    repeat (6) @(posedge clk_core);
+    #(core_drive);
+    rst_n = 1'b1;
+    ready_due = cycle + 3;
+    mark = beats_taken;
+
+    // hresetn alone, with a read in the first cycle after it
+    wait_beats(mark + 2 * 512 + 200);
+    @(posedge hclk);
+    #(hclk_drive);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    #(hclk_drive);
+    hresetn = 1'b1;
+    shadow = reset_image();
+    bus_clear();
+    bus_add(1'b0, ADDR_ID, 0);
+    bus_add(1'b0, reg_address(2), 0);
+    bus_run(1'b1);
+    if (bus_ops[0].rdata !== ID_VALUE)
+      fail($sformatf("ID read %08h in the first cycle after hresetn", bus_ops[0].rdata));
+    if (bus_ops[1].rdata !== shadow[2])
+      fail($sformatf("BAND read %08h after hresetn", bus_ops[1].rdata));
+
+    // trst_n alone in a DR scan, IDCODE in the first tck cycle after it
+    wait_beats(mark + 4 * 512 + 200);
+    tap_ir(IR_BYPASS, captured);
+    tap_enter_shift_dr(9);
+    #3.1;
+    trst_n = 1'b0;
+    #12.0;
+    tms = 1'b0;
+    @(negedge tck);
+    #1.0;
+    trst_n = 1'b1;
+    tap_state = TLR;
+    expect_idcode("zero target, after trst_n");
+    wait_stream();
+    drain(3 * INTERVAL_LIMIT);
+
+    // every single-bit target moves the deltas, with no band around it
+    program_image(image_c);
+    commit("single-bit targets");
+    walk = plan_size;
+    for (int k = 0; k < 32; k++) begin
+      p = add_superblock(32'h2E50_4000 + 32'(k), KIND_MIXED, k == 0);
+      set_target(p, TARGET_VALUE, 64'h1 << k, 0);
+      plan[p].label = CASE_SINGLE_BIT;
+    end
+    send_plan(walk, walk + 32);
+    drain(3 * INTERVAL_LIMIT);
+
+    // The deltas sit at their bounds, so the action is all that shows the compared target. Each
+    // step of the sweep changes the target from 1 to 2^32 - 1, from 1 to 0 and from 0 to 1.
+    image_d = make_image(128, 1, 64, 0, 1, 1);
+    for (int s = 0; s < 8; s++)
+      image_d = with_segment(image_d, s, 4 * s - 14, 4 * s - 14, 4 * s - 14);
+    program_image(image_d);
+    commit("sampling sweep");
+    sweep = plan_size;
+    for (int x = 0; x < SWEEP_COUNT; x++)
+      for (int change = 0; change < 3; change++) begin
+        p = add_superblock(32'h2E50_5000, KIND_MIXED, x == 0 && change == 0);
+        set_target(p, TARGET_VALUE, change == 2 ? 0 : 1, 0);
+        plan[p].late_delay = SWEEP_FIRST + x;
+        plan[p].late_target = change == 0 ? 64'hFFFF_FFFF : change == 1 ? 0 : 1;
+        plan[p].label = CASE_INSTANT;
+      end
+    send_plan(sweep, sweep + 3 * SWEEP_COUNT);
+    drain(3 * INTERVAL_LIMIT);
+
+    // frame A and the commit
+    if (plan_serial[frame_a] < 0 || plan_serial[frame_a + 2] < 0
+        || model.history[plan_serial[frame_a + 2]].record[111:64] == model.history[plan_serial[frame_a]].record[111:64])
+      fail("bench: the deltas did not move before the first zero target");
+    expect_zero_hold(frame_a + 2, 1'b0, "zero target after two up actions");
+    expect_moved(frame_a + 3, ACTION_UP, config_of(image_a), "target 1 right after a zero target");
+    expect_zero_hold(frame_a + 4, 1'b0, "second zero target");
+    expect_moved(frame_a + 5, ACTION_DOWN, config_of(image_a), "target 2^31 right after a zero target");
+    expect_zero_hold(frame_a + 6, 1'b1, "zero target with a commit pending");
+    if (taken_pair(frame_a + 6, "commit across a zero target", got, next)) begin
+      if (next[111:64] !== restart_field(config_of(image_b)))
+        fail($sformatf("commit across a zero target: deltas %012h at pix_sof, expected the restart %012h",
+                       next[111:64], restart_field(config_of(image_b))));
+      if (got[111:64] === restart_field(config_of(image_b)))
+        fail("bench: the restart deltas equal the held ones");
+    end
+    expect_zero_hold(frame_b, 1'b0, "zero target in the first superblock after the commit");
+    expect_zero_hold(frame_b + 1, 1'b0, "zero target in the second superblock after the commit");
+
+    // first superblocks after each reset
+    if (taken_pair(after_reset, "first superblock after rst_n", got, next) && got[111:64] !== restart_field(reset_config))
+      fail($sformatf("first superblock after rst_n ran on deltas %012h", got[111:64]));
+    expect_zero_hold(after_reset, 1'b0, "zero target in the first superblock after rst_n");
+    expect_moved(after_reset + 1, ACTION_UP, reset_config, "target 1 after a zero target after rst_n");
+    expect_zero_hold(after_reset + 2, 1'b0, "zero target across hresetn");
+    expect_zero_hold(after_reset + 3, 1'b0, "zero target in the first superblock after hresetn");
+    expect_moved(after_reset + 4, ACTION_UP, reset_config, "target 1 across trst_n");
+    expect_zero_hold(after_reset + 5, 1'b0, "zero target in the first superblock after trst_n");
+    expect_moved(after_reset + 6, ACTION_DOWN, reset_config, "a target above the estimate after a zero target");
+    expect_zero_hold(after_reset + 7, 1'b1, "zero target before a commit");
+
+    // single-bit targets
+    for (int k = 0; k < 32; k++) begin
+      p = walk + k;
+      if (plan_serial[p] < 0 || !record_by_serial.exists(plan_serial[p])) begin
+        fail($sformatf("target 2^%0d: record never taken", k));
+      end else begin
+        if (model.history[plan_serial[p]].record[123:122] == 2'(ACTION_HOLD))
+          fail($sformatf("bench: target 2^%0d lands on the estimate", k));
+        if (record_by_serial[plan_serial[p]][123:122] === 2'(ACTION_HOLD))
+          fail($sformatf("target 2^%0d: the deltas held as on a zero target", k));
+      end
+    end
+
+    // The up or down of the first change tells which value was compared, and the zero detect must
+    // have compared the same one.
+    early = 0;
+    late = 0;
+    for (int x = 0; x < SWEEP_COUNT; x++) begin
+      for (int change = 0; change < 3; change++) begin
+        p = sweep + 3 * x + change;
+        if (plan_serial[p] < 0 || !record_by_serial.exists(plan_serial[p]))
+          action[change] = -1;
+        else
+          action[change] = int'(record_by_serial[plan_serial[p]][123:122]);
+      end
+      if (action[0] == ACTION_DOWN) begin
+        early++;
+        if (action[1] != ACTION_HOLD || action[2] != ACTION_UP)
+          fail($sformatf("target changed %0d cycles after the last beat, before it is sampled: actions %0d and %0d after 1 to 0 and 0 to 1, expected hold and up",
+                         SWEEP_FIRST + x, action[1], action[2]));
+      end else if (action[0] == ACTION_UP) begin
+        late++;
+        if (action[1] != ACTION_UP || action[2] != ACTION_HOLD)
+          fail($sformatf("target changed %0d cycles after the last beat, after it is sampled: actions %0d and %0d after 1 to 0 and 0 to 1, expected up and hold",
+                         SWEEP_FIRST + x, action[1], action[2]));
+      end else begin
+        fail($sformatf("target changed %0d cycles after the last beat from 1 to 2^32 - 1: action %0d", SWEEP_FIRST + x, action[0]));
+      end
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("bench: the sweep from %0d to %0d cycles misses the sampling instant (%0d changes before it, %0d after)",
+                     SWEEP_FIRST, SWEEP_FIRST + SWEEP_COUNT - 1, early, late));
+    if (verbose)
+      $display("sampling sweep: changes up to %0d cycles after the last beat are compared", SWEEP_FIRST + early - 1);
+  endtask
+
   // run selection and watchdog
 
   longint watchdog_cycles = 100000;
@@ -2207,6 +2543,8 @@
       "vectors": watchdog_cycles = 60000;
       "ties": watchdog_cycles = 110000;
       "captured": watchdog_cycles = 40000;
+      "zero_target": watchdog_cycles = 700000;
+      "rate_zero_target": watchdog_cycles = 750000;
       default: watchdog_cycles = 1000;
     endcase
   end
@@ -2254,6 +2592,13 @@
       "vectors": run_vectors();
       "ties": run_ties();
       "captured": run_captured();
+      "zero_target": run_zero_target();
+      // sign-off takes at most twelve runs, so the release adds the zero
+      // target to the rate run
+      "rate_zero_target": begin
+        run_rate();
+        run_zero_target();
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     verdict();
diff -ruN a/tb/saq_tb_pkg.sv b/tb/saq_tb_pkg.sv
--- a/tb/saq_tb_pkg.sv
+++ b/tb/saq_tb_pkg.sv
@@ -4,8 +4,8 @@
   // register image in bus order: QCFG, LAMBDA, BAND, FRAME, SEG0 to SEG7
   typedef logic [11:0][31:0] reg_image_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A51_0106;
-  localparam logic [31:0] IDCODE_VALUE = 32'h7A5C_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A51_1106;
+  localparam logic [31:0] IDCODE_VALUE = 32'h8A5C_0001;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -59,6 +59,7 @@
     int stopped;
     int label;
     bit cut;
+    bit action_free;
     int frame;
     int index;
     int serial;
@@ -488,6 +489,7 @@
     int taken;
     int serial;
     int label;
+    bit free_action;
 
     // frame statistics: the sums since the last pix_sof superblock, and every set sent so far
     statistics_t sums;
@@ -500,6 +502,7 @@
       taken = 0;
       serial = 0;
       label = 0;
+      free_action = 0;
       frame_number = 0;
       core_reset();
     endfunction
@@ -620,9 +623,11 @@
         end
       end
 
-      // rate action without overflow
+      // rate action without overflow, held on a zero target
       band = longint'(frame_config.band);
-      if (bits > target + band)
+      if (target == 0)
+        action = ACTION_HOLD;
+      else if (bits > target + band)
         action = ACTION_UP;
       else if (bits + band < target)
         action = ACTION_DOWN;
@@ -644,6 +649,7 @@
       e.winners = winners;
       e.label = label;
       e.cut = sb_cut;
+      e.action_free = free_action;
       e.frame = frame_number;
       e.index = sb_index;
       e.serial = serial;
@@ -695,13 +701,19 @@
     // one record taken at the record port; returns an empty string when it matches
     function string check(logic [127:0] got, output expected_t e);
       string why;
+      logic [127:0] want;
       if (queue.size() == 0) begin
         e.serial = -1;
         return $sformatf("record %032h arrived with none expected", got);
       end
       e = queue.pop_front();
       taken++;
-      why = saq_reference::record_difference(got, e.record, e.cut, e.winners);
+
+      // an action that the bench judges itself
+      want = e.record;
+      if (e.action_free)
+        want[123:122] = got[123:122];
+      why = saq_reference::record_difference(got, want, e.cut, e.winners);
       if (why != "")
         return $sformatf("record %0d (frame %0d superblock %0d, bits %0d, target %0d, band %0d):%s",
                          e.serial, e.frame, e.index, e.bits, e.target, e.band, why);
