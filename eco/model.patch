diff -ruN a/model/saq_model.py b/model/saq_model.py
--- a/model/saq_model.py
+++ b/model/saq_model.py
@@ -221,6 +221,10 @@
 
 
 def rate_action(bits, target, band):
+    # Frame rate control holds the target at zero until it has an estimate,
+    # so a zero target keeps the deltas whatever the estimate.
+    if target == 0:
+        return ACTION_HOLD
     if bits > target + band:
         return ACTION_UP
     if bits + band < target:
diff -ruN a/model/test_saq_model.py b/model/test_saq_model.py
--- a/model/test_saq_model.py
+++ b/model/test_saq_model.py
@@ -25,6 +25,9 @@
     return [step << 16 | base_q, lam, band, frame_h << 16 | frame_w] + list(segments)
 
 
+# lowest target that counts, below every estimate, so the deltas step up
+LOW_TARGET = 1
+
 # deltas spread over the segments, so the argmin has a real choice
 SPREAD = [segment_register(6 * (s - 4), -32, 31) for s in range(8)]
 
@@ -251,6 +254,10 @@
     assert rate_action(699, 1000, 300) == ACTION_DOWN
     assert rate_action(0, 0xFFFF_FFFF, 0xFF_FFFF) == ACTION_DOWN
     assert rate_action(1 << 20, 0xFFFF_FFFF, 0xFF_FFFF) == ACTION_DOWN
+    assert rate_action(1 << 20, 1, 0) == ACTION_UP
+    assert rate_action(1 << 20, 0, 0) == ACTION_HOLD
+    assert rate_action(0, 0, 0) == ACTION_HOLD
+    assert rate_action(0, 1 << 31, 0) == ACTION_DOWN
 
 
 def test_band_edges_in_model():
@@ -268,9 +275,9 @@
 def test_deltas_move_after_each_superblock():
     model = SaqModel()
     model.commit(registers(step=2, band=0, segments=[segment_register(s, -32, 31) for s in range(8)]))
-    first = model.superblock(flat_beats(100), sof=True, rt_target=0)
+    first = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
     second = model.superblock(flat_beats(100), rt_target=0xFFFF_FFFF)
-    third = model.superblock(flat_beats(100), rt_target=0)
+    third = model.superblock(flat_beats(100), rt_target=LOW_TARGET)
     assert first.delta == list(range(8))
     assert first.action == ACTION_UP
     assert second.delta == [s + 2 for s in range(8)]
@@ -279,6 +286,72 @@
     assert third.qindices == [128 + s for s in range(8)]
 
 
+def test_zero_target_holds_moved_deltas():
+    model = SaqModel()
+    model.commit(registers(step=2, band=0, segments=SPREAD))
+    first = model.superblock(noise_beats(11), sof=True, rt_target=LOW_TARGET)
+    second = model.superblock(noise_beats(12), rt_target=LOW_TARGET)
+    held = model.superblock(noise_beats(13), rt_target=0)
+    after = model.superblock(noise_beats(14), rt_target=0)
+    assert (first.action, second.action) == (ACTION_UP, ACTION_UP)
+    assert held.delta == [6 * (s - 4) + 4 for s in range(8)]
+    assert held.bits > 0
+    assert held.action == ACTION_HOLD
+    assert after.delta == held.delta
+    assert after.action == ACTION_HOLD
+    assert model.deltas == held.delta
+
+
+def test_target_after_zero_moves_deltas():
+    model = SaqModel()
+    model.commit(registers(step=3, band=0, segments=SPREAD))
+    held = model.superblock(noise_beats(21), sof=True, rt_target=0)
+    up = model.superblock(noise_beats(22), rt_target=LOW_TARGET)
+    again = model.superblock(noise_beats(23), rt_target=0)
+    down = model.superblock(noise_beats(24), rt_target=1 << 31)
+    last = model.superblock(noise_beats(25), rt_target=0)
+    assert held.action == ACTION_HOLD
+    assert up.delta == held.delta
+    assert up.action == ACTION_UP
+    assert again.delta == [clamp(6 * (s - 4) + 3, -32, 31) for s in range(8)]
+    assert again.action == ACTION_HOLD
+    assert down.delta == again.delta
+    assert down.action == ACTION_DOWN
+    assert last.delta == held.delta
+
+
+def test_zero_target_across_commit():
+    model = SaqModel()
+    model.commit(registers(step=3, band=0, segments=SPREAD))
+    model.superblock(noise_beats(31), sof=True, rt_target=LOW_TARGET)
+    model.commit(moving_registers(base_q=90))
+    last = model.superblock(noise_beats(32), rt_target=0)
+    first = model.superblock(noise_beats(33), sof=True, rt_target=0)
+    second = model.superblock(noise_beats(34), rt_target=0)
+    assert last.action == ACTION_HOLD
+    assert last.delta == [6 * (s - 4) + 3 for s in range(8)]
+    assert first.base_q == 90
+    assert first.delta == [5] * 8
+    assert first.action == ACTION_HOLD
+    assert second.delta == [5] * 8
+
+
+def test_zero_target_after_core_reset():
+    model = SaqModel()
+    model.commit(moving_registers(base_q=60))
+    model.superblock(noise_beats(41), sof=True, rt_target=LOW_TARGET)
+    model.core_reset()
+    first = model.superblock(noise_beats(42), rt_target=0)
+    second = model.superblock(noise_beats(43), rt_target=LOW_TARGET)
+    third = model.superblock(noise_beats(44), rt_target=0)
+    assert first.bits > RESET_REGISTERS[2]
+    assert first.delta == [0] * 8
+    assert first.action == ACTION_HOLD
+    assert second.delta == [0] * 8
+    assert second.action == ACTION_UP
+    assert third.delta == [1] * 8
+
+
 def test_qindex_clamped_to_ladder():
     model = SaqModel()
     segments = [segment_register(-32, -32, 31)] * 4 + [segment_register(31, -32, 31)] * 4
@@ -311,7 +384,7 @@
 
 def test_commit_waits_for_sof():
     model = SaqModel()
-    model.superblock(flat_beats(100))
+    model.superblock(flat_beats(100), rt_target=LOW_TARGET)
     model.commit(moving_registers(base_q=60))
     record = model.superblock(flat_beats(100))
     assert record.base_q == 128
@@ -331,10 +404,10 @@
 def test_delta_restart_at_commit():
     model = SaqModel()
     model.commit(moving_registers())
-    assert model.superblock(flat_beats(100), sof=True, rt_target=0).delta == [5] * 8
-    assert model.superblock(flat_beats(100), rt_target=0).delta == [8] * 8
+    assert model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET).delta == [5] * 8
+    assert model.superblock(flat_beats(100), rt_target=LOW_TARGET).delta == [8] * 8
     model.commit(moving_registers())
-    record = model.superblock(flat_beats(100), sof=True, rt_target=0)
+    record = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
     assert record.delta == [5] * 8
     assert record.sof and record.index == 0
 
@@ -342,9 +415,9 @@
 def test_delta_carry_without_commit():
     model = SaqModel()
     model.commit(moving_registers())
-    model.superblock(flat_beats(100), sof=True, rt_target=0)
-    model.superblock(flat_beats(100), rt_target=0)
-    record = model.superblock(flat_beats(100), sof=True, rt_target=0)
+    model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
+    model.superblock(flat_beats(100), rt_target=LOW_TARGET)
+    record = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
     assert record.delta == [10] * 8
     assert record.base_q == 128
 
@@ -352,10 +425,10 @@
 def test_core_reset_restores_reset_configuration():
     model = SaqModel()
     model.commit(moving_registers(base_q=60, lam=1000))
-    model.superblock(flat_beats(100), sof=True, rt_target=0)
+    model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
     model.commit(moving_registers(base_q=90))
     model.core_reset()
-    record = model.superblock(flat_beats(100), rt_target=0)
+    record = model.superblock(flat_beats(100), rt_target=LOW_TARGET)
     assert record.base_q == 128
     assert record.delta == [0] * 8
     assert not record.sof and record.index == 0
@@ -825,7 +898,7 @@
 
 def test_e1_case_a_action_up():
     model = e1_setup()
-    record = model.superblock(flat_blocks([242] * 15 + [47]), sof=True, rt_target=0)
+    record = model.superblock(flat_blocks([242] * 15 + [47]), sof=True, rt_target=LOW_TARGET)
     assert record.qindices[0] == 88 and record.qindices[3] == 92
     assert record.action == ACTION_UP
     assert record.winners == [2] * 15 + [0]
