"""Checks of the reference model against hand-worked values."""

import copy
import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
from saq_model import (ACTION_DOWN, ACTION_HOLD, ACTION_UP, RESET_REGISTERS,  # noqa: E402
                       BANKS, Config, Record, SaqModel, Word, analyse, beats_from_image,
                       block_from_beats, clamp, keep_stored, lane, level_rate, pack_beat,
                       quantizer_step, rate_action, unpack_beat, unpack_segments, update_deltas)


segment_register = gen_vectors.segment_register


def registers(base_q=128, step=1, lam=64, band=256, frame_w=60, frame_h=34, segments=None):
    if segments is None:
        segments = [segment_register(0, -32, 31)] * 8
    return [step << 16 | base_q, lam, band, frame_h << 16 | frame_w] + list(segments)


# lowest target that counts, below every estimate, so the deltas step up
LOW_TARGET = 1

# deltas spread over the segments, so the argmin has a real choice
SPREAD = [segment_register(6 * (s - 4), -32, 31) for s in range(8)]


def flat_beats(value):
    return [pack_beat([value] * 8)] * 512


def noise_beats(seed):
    generator = gen_vectors.Xorshift32(seed)
    return [pack_beat([generator.below(1024) for _ in range(8)]) for _ in range(512)]


def block_rows(rows):
    return tuple(pack_beat(row) for row in rows)


# transform

def test_transform_flat_block():
    magnitudes, activity = block_from_beats(block_rows([[1023] * 8] * 8))
    assert magnitudes[0] == 8184
    assert magnitudes[1:] == (0,) * 63
    assert activity == 0

    magnitudes, activity = block_from_beats(block_rows([[37] * 8] * 8))
    assert magnitudes[0] == 296
    assert activity == 0


def test_transform_impulse():
    rows = [[0] * 8 for _ in range(8)]
    rows[5][2] = 1000
    magnitudes, activity = block_from_beats(block_rows(rows))
    assert magnitudes == (125,) * 64
    assert activity == 63 * 125

    rows[5][2] = 7
    magnitudes, activity = block_from_beats(block_rows(rows))
    assert magnitudes == (0,) * 64


def test_transform_natural_order():
    # A step between rows 3 and 4 lands on u = 4 in Hadamard order.
    rows = [[0] * 8] * 4 + [[8] * 8] * 4
    magnitudes, activity = block_from_beats(block_rows(rows))
    expected = [0] * 64
    expected[0] = 32
    expected[8 * 4] = 32
    assert list(magnitudes) == expected
    assert activity == 32


def test_transform_matches_double_sum():
    generator = gen_vectors.Xorshift32(11)
    rows = [[generator.below(1024) for _ in range(8)] for _ in range(8)]
    sign = [[(-1) ** bin(u & i).count("1") for i in range(8)] for u in range(8)]
    expected = []
    for u in range(8):
        for v in range(8):
            total = sum(sign[u][i] * sign[v][j] * rows[i][j] for i in range(8) for j in range(8))
            expected.append(abs(total) >> 3)
    assert list(block_from_beats(block_rows(rows))[0]) == expected


def test_beat_order():
    image = [[0] * 64 for _ in range(64)]
    image[16][24] = 800
    image[37][60] = 400
    image[46][33] = 300
    beats = beats_from_image(image)
    # 16x16 block 5, 8x8 quadrant 1, row 0, column 0
    assert unpack_beat(beats[8 * (4 * 5 + 1)]) == (800, 0, 0, 0, 0, 0, 0, 0)
    # 16x16 block 11, quadrant 1, row 5, column 4
    assert unpack_beat(beats[8 * (4 * 11 + 1) + 5]) == (0, 0, 0, 0, 400, 0, 0, 0)
    # 16x16 block 10, quadrant 2, row 6, column 1
    assert unpack_beat(beats[8 * (4 * 10 + 2) + 6]) == (0, 300, 0, 0, 0, 0, 0, 0)
    assert sum(1 for beat in beats if beat) == 3


def test_superblock_matches_coefficient_order():
    # COST and RATE summed in coefficient order n
    beats = noise_beats(12)
    qindices = [30, 45, 60, 75, 90, 105, 120, 135]
    lam = 20
    magnitudes = [block_from_beats(tuple(beats[8 * b:8 * b + 8]))[0] for b in range(64)]
    cost = [[0] * 8 for _ in range(16)]
    rate = [[0] * 8 for _ in range(16)]
    for n in range(4096):
        j = n // 256
        quadrant = (n // 64) % 4
        u = (n % 64) // 8
        v = n % 8
        magnitude = magnitudes[4 * j + quadrant][8 * u + v]
        for s in range(8):
            result = lane(magnitude, qindices[s], lam)
            cost[j][s] += result[4]
            rate[j][s] += result[1]
    result = analyse(beats, qindices, lam)
    assert result.block_cost == cost
    assert result.block_rate == rate
    assert result.seg == [min(range(8), key=lambda s: (cost[j][s], s)) for j in range(16)]


def test_beats_as_samples():
    beats = noise_beats(13)
    samples = [unpack_beat(beat) for beat in beats]
    assert SaqModel().superblock(samples, sof=True).value() == SaqModel().superblock(beats, sof=True).value()


def test_superblock_activity():
    beats = []
    for _ in range(64):
        beats += [pack_beat([200, 0, 0, 0, 0, 0, 0, 0])] + [0] * 7
    record = SaqModel().superblock(beats, sof=True)
    assert record.activity == 64 * 63 * 25
    assert SaqModel().superblock(flat_beats(600), sof=True).activity == 0


# quantizer ladder and lane

def test_ladder_steps():
    assert quantizer_step(0) == 4
    assert quantizer_step(16) == 8
    assert quantizer_step(255) == 251904
    assert quantizer_step(17) == 8
    assert quantizer_step(182) == 10624


def test_lane_at_q0():
    # level, rate, dq, err
    assert lane(0, 0, 10) == (0, 4, 0, 0, 40)
    assert lane(2, 0, 0)[:4] == (0, 4, 0, 2)
    assert lane(3, 0, 0)[:4] == (1, 20, 4, -1)
    assert lane(5, 0, 0)[:4] == (1, 20, 4, 1)
    assert lane(7, 0, 10) == (2, 32, 8, -1, 321)
    assert lane(8, 0, 0)[:4] == (2, 32, 8, 0)
    assert lane(8184, 0, 1)[:4] == (2046, 258, 8184, 0)


def test_lane_at_q16_and_q255():
    assert lane(5, 16, 0)[:4] == (0, 4, 0, 5)
    assert lane(6, 16, 0)[:4] == (1, 20, 8, -2)
    assert lane(8184, 255, 65535) == (0, 4, 0, 8184, 8184 * 8184 + 4 * 65535)


def test_lane_exponent_one():
    assert lane(100, 17, 0)[:4] == (12, 76, 100, 0)
    assert lane(95, 17, 0)[:4] == (11, 73, 92, 3)


def test_rate_of_levels():
    assert level_rate(0) == 4
    assert level_rate(15) == 82
    assert level_rate(16) == 98
    assert level_rate(17) == 114
    assert level_rate(2046) == 258
    assert lane(60, 0, 0)[:2] == (15, 82)
    assert lane(64, 0, 0)[:2] == (16, 98)


def test_err_signs():
    assert lane(5, 0, 0)[3] > 0
    assert lane(7, 0, 0)[3] < 0
    assert lane(8, 0, 0)[3] == 0
    assert lane(7969, 182, 0)[:4] == (1, 20, 10624, -2655)
    assert lane(7968, 182, 0)[:4] == (0, 4, 0, 7968)


# decision

def test_argmin_tie_goes_to_lower_index():
    result = analyse(noise_beats(3), [90, 90, 90, 40, 90, 40, 90, 90], 48)
    for j in range(16):
        costs = result.block_cost[j]
        assert costs[3] == costs[5] == min(costs)
        assert costs[0] > costs[3]
    assert result.seg == [3] * 16

    result = analyse(noise_beats(4), [70] * 8, 48)
    assert result.seg == [0] * 16


def test_bits_and_dist():
    lam = 48
    result = analyse(noise_beats(5), [40, 46, 52, 58, 64, 70, 76, 82], lam)
    bits = sum(result.block_rate[j][result.seg[j]] for j in range(16))
    dist = sum(result.block_cost[j][result.seg[j]] - lam * result.block_rate[j][result.seg[j]]
               for j in range(16))
    assert result.bits == bits
    assert result.dist == dist

    # Every coefficient is at level 0 of q 255, so dist is the sum of a
    # squared. This is also the largest dist, just below the 32-bit limit.
    result = analyse(flat_beats(1023), [255] * 8, 0)
    assert result.bits == 4096 * 4
    assert result.dist == 64 * 8184 * 8184


# rate control

def test_clamp_order_with_dmin_above_dmax():
    assert clamp(0, 5, -5) == 5
    assert clamp(10, 5, -5) == -5
    assert clamp(-10, 5, -5) == 5
    config = Config.from_registers(registers(step=3, segments=[segment_register(6, 9, 3)] * 8))
    assert config.initial_deltas() == [9] * 8
    assert update_deltas([9] * 8, ACTION_UP, config) == [3] * 8
    assert update_deltas([3] * 8, ACTION_DOWN, config) == [9] * 8
    assert update_deltas([3] * 8, ACTION_HOLD, config) == [3] * 8


def test_clamp_in_range():
    config = Config.from_registers(registers(step=7, segments=[segment_register(0, -10, 10)] * 8))
    assert update_deltas([5] * 8, ACTION_UP, config) == [10] * 8
    assert update_deltas([-5] * 8, ACTION_DOWN, config) == [-10] * 8
    assert update_deltas([2] * 8, ACTION_UP, config) == [9] * 8


def test_band_edges():
    assert rate_action(1300, 1000, 300) == ACTION_HOLD
    assert rate_action(1301, 1000, 300) == ACTION_UP
    assert rate_action(700, 1000, 300) == ACTION_HOLD
    assert rate_action(699, 1000, 300) == ACTION_DOWN
    assert rate_action(0, 0xFFFF_FFFF, 0xFF_FFFF) == ACTION_DOWN
    assert rate_action(1 << 20, 0xFFFF_FFFF, 0xFF_FFFF) == ACTION_DOWN
    assert rate_action(1 << 20, 1, 0) == ACTION_UP
    assert rate_action(1 << 20, 0, 0) == ACTION_HOLD
    assert rate_action(0, 0, 0) == ACTION_HOLD
    assert rate_action(0, 1 << 31, 0) == ACTION_DOWN


def test_band_edges_in_model():
    model = SaqModel()
    model.commit(registers(band=500))
    bits = copy.deepcopy(model).superblock(noise_beats(6), sof=True).bits
    outcomes = {}
    for target in (bits - 500, bits - 501, bits + 500, bits + 501):
        trial = copy.deepcopy(model)
        outcomes[target - bits] = trial.superblock(noise_beats(6), sof=True, rt_target=target).action
    assert outcomes == {-500: ACTION_HOLD, -501: ACTION_UP, 500: ACTION_HOLD, 501: ACTION_DOWN}
    assert model.superblock(noise_beats(6), sof=True, rt_target=1 << 24).action == ACTION_DOWN


def test_deltas_move_after_each_superblock():
    model = SaqModel()
    model.commit(registers(step=2, band=0, segments=[segment_register(s, -32, 31) for s in range(8)]))
    first = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
    second = model.superblock(flat_beats(100), rt_target=0xFFFF_FFFF)
    third = model.superblock(flat_beats(100), rt_target=LOW_TARGET)
    assert first.delta == list(range(8))
    assert first.action == ACTION_UP
    assert second.delta == [s + 2 for s in range(8)]
    assert second.action == ACTION_DOWN
    assert third.delta == list(range(8))
    assert third.qindices == [128 + s for s in range(8)]


def test_zero_target_holds_moved_deltas():
    model = SaqModel()
    model.commit(registers(step=2, band=0, segments=SPREAD))
    first = model.superblock(noise_beats(11), sof=True, rt_target=LOW_TARGET)
    second = model.superblock(noise_beats(12), rt_target=LOW_TARGET)
    held = model.superblock(noise_beats(13), rt_target=0)
    after = model.superblock(noise_beats(14), rt_target=0)
    assert (first.action, second.action) == (ACTION_UP, ACTION_UP)
    assert held.delta == [6 * (s - 4) + 4 for s in range(8)]
    assert held.bits > 0
    assert held.action == ACTION_HOLD
    assert after.delta == held.delta
    assert after.action == ACTION_HOLD
    assert model.deltas == held.delta


def test_target_after_zero_moves_deltas():
    model = SaqModel()
    model.commit(registers(step=3, band=0, segments=SPREAD))
    held = model.superblock(noise_beats(21), sof=True, rt_target=0)
    up = model.superblock(noise_beats(22), rt_target=LOW_TARGET)
    again = model.superblock(noise_beats(23), rt_target=0)
    down = model.superblock(noise_beats(24), rt_target=1 << 31)
    last = model.superblock(noise_beats(25), rt_target=0)
    assert held.action == ACTION_HOLD
    assert up.delta == held.delta
    assert up.action == ACTION_UP
    assert again.delta == [clamp(6 * (s - 4) + 3, -32, 31) for s in range(8)]
    assert again.action == ACTION_HOLD
    assert down.delta == again.delta
    assert down.action == ACTION_DOWN
    assert last.delta == held.delta


def test_zero_target_across_commit():
    model = SaqModel()
    model.commit(registers(step=3, band=0, segments=SPREAD))
    model.superblock(noise_beats(31), sof=True, rt_target=LOW_TARGET)
    model.commit(moving_registers(base_q=90))
    last = model.superblock(noise_beats(32), rt_target=0)
    first = model.superblock(noise_beats(33), sof=True, rt_target=0)
    second = model.superblock(noise_beats(34), rt_target=0)
    assert last.action == ACTION_HOLD
    assert last.delta == [6 * (s - 4) + 3 for s in range(8)]
    assert first.base_q == 90
    assert first.delta == [5] * 8
    assert first.action == ACTION_HOLD
    assert second.delta == [5] * 8


def test_zero_target_after_core_reset():
    model = SaqModel()
    model.commit(moving_registers(base_q=60))
    model.superblock(noise_beats(41), sof=True, rt_target=LOW_TARGET)
    model.core_reset()
    first = model.superblock(noise_beats(42), rt_target=0)
    second = model.superblock(noise_beats(43), rt_target=LOW_TARGET)
    third = model.superblock(noise_beats(44), rt_target=0)
    assert first.bits > RESET_REGISTERS[2]
    assert first.delta == [0] * 8
    assert first.action == ACTION_HOLD
    assert second.delta == [0] * 8
    assert second.action == ACTION_UP
    assert third.delta == [1] * 8


def test_qindex_clamped_to_ladder():
    model = SaqModel()
    segments = [segment_register(-32, -32, 31)] * 4 + [segment_register(31, -32, 31)] * 4
    model.commit(registers(base_q=250, segments=segments))
    assert model.superblock(flat_beats(1), sof=True).qindices == [218] * 4 + [255] * 4
    model.commit(registers(base_q=5, segments=segments))
    assert model.superblock(flat_beats(1), sof=True).qindices == [0] * 4 + [36] * 4


# configuration and frames

def test_register_decode():
    config = Config.from_registers(RESET_REGISTERS)
    assert (config.base_q, config.step, config.lam, config.band) == (128, 1, 64, 256)
    assert (config.frame_w, config.frame_h) == (60, 34)
    assert config.dinit == (0,) * 8
    assert config.dmin == (-32,) * 8
    assert config.dmax == (31,) * 8
    config = Config.from_registers([0xFFFF_FFFF] * 4 + [0x0003_0906] * 8)
    assert (config.base_q, config.step, config.lam, config.band) == (255, 7, 0xFFFF, 0xFF_FFFF)
    assert (config.frame_w, config.frame_h) == (127, 127)
    assert config.dinit == (6,) * 8
    assert config.dmin == (9,) * 8
    assert config.dmax == (3,) * 8


def moving_registers(**changes):
    return registers(step=3, band=0, segments=[segment_register(5, -10, 10)] * 8, **changes)


def test_commit_waits_for_sof():
    model = SaqModel()
    model.superblock(flat_beats(100), rt_target=LOW_TARGET)
    model.commit(moving_registers(base_q=60))
    record = model.superblock(flat_beats(100))
    assert record.base_q == 128
    assert record.delta == [1] * 8
    record = model.superblock(flat_beats(100), sof=True)
    assert record.base_q == 60
    assert record.delta == [5] * 8


def test_later_commit_replaces_pending():
    model = SaqModel()
    model.commit(moving_registers(base_q=60))
    model.commit(moving_registers(base_q=70))
    assert model.superblock(flat_beats(100), sof=True).base_q == 70


def test_delta_restart_at_commit():
    model = SaqModel()
    model.commit(moving_registers())
    assert model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET).delta == [5] * 8
    assert model.superblock(flat_beats(100), rt_target=LOW_TARGET).delta == [8] * 8
    model.commit(moving_registers())
    record = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
    assert record.delta == [5] * 8
    assert record.sof and record.index == 0


def test_delta_carry_without_commit():
    model = SaqModel()
    model.commit(moving_registers())
    model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
    model.superblock(flat_beats(100), rt_target=LOW_TARGET)
    record = model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
    assert record.delta == [10] * 8
    assert record.base_q == 128


def test_core_reset_restores_reset_configuration():
    model = SaqModel()
    model.commit(moving_registers(base_q=60, lam=1000))
    model.superblock(flat_beats(100), sof=True, rt_target=LOW_TARGET)
    model.commit(moving_registers(base_q=90))
    model.core_reset()
    record = model.superblock(flat_beats(100), rt_target=LOW_TARGET)
    assert record.base_q == 128
    assert record.delta == [0] * 8
    assert not record.sof and record.index == 0
    # no commit survives the reset, so the deltas carry into the first frame
    record = model.superblock(flat_beats(100), sof=True, rt_target=0)
    assert record.base_q == 128
    assert record.delta == [1] * 8


# prediction and prev_valid

def run_frame(model, count, beats=None, target=0):
    beats = beats or flat_beats(300)
    records = [model.superblock(beats, sof=True, rt_target=target)]
    for _ in range(count - 1):
        records.append(model.superblock(beats, rt_target=target))
    return records


def predicted(records):
    return [sum(record.pred) for record in records]


def test_frames_of_1_2_9_2_with_matching_size():
    model = SaqModel()
    frames = []
    for count in (1, 2, 9, 2, 2):
        model.commit(registers(frame_w=count, frame_h=1))
        frames.append(run_frame(model, count))
    assert [predicted(records) for records in frames] == [
        [0], [0, 0], [0] * 9, [0, 0], [16, 16]]


def test_frames_of_1_2_9_2_with_fixed_size():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    frames = [run_frame(model, count) for count in (1, 2, 9, 2, 2)]
    assert [predicted(records) for records in frames] == [
        [0], [0, 0], [16, 16] + [0] * 7, [0, 0], [16, 16]]


def test_equal_count_different_width():
    model = SaqModel()
    model.commit(registers(frame_w=40, frame_h=30))
    run_frame(model, 1200)
    model.commit(registers(frame_w=30, frame_h=40))
    records = run_frame(model, 1200)
    assert not model.prev_valid
    assert sum(predicted(records)) == 0
    records = run_frame(model, 1200)
    assert model.prev_valid
    assert sum(predicted(records)) == 1200 * 16


def test_count_above_sram():
    model = SaqModel()
    model.commit(registers(frame_w=64, frame_h=33))
    first = run_frame(model, 2112, beats=flat_beats(1000))
    run_frame(model, 1)
    assert not model.prev_valid
    assert first[2048].value() >> 124 == 0


def test_no_access_at_2048_and_above():
    model = SaqModel()
    model.commit(registers(frame_w=64, frame_h=33))
    model.superblock(flat_beats(1000), sof=True)
    word0 = None
    for s in range(1, 2052):
        model.superblock(flat_beats(10))
        if s == 1:
            word0 = model.sram[0][0]
    assert word0 is not None
    assert model.sram[0][0] == word0
    assert model.sram[7][255] is not None
    assert model.sram[1][0] != word0


def test_sram_mapping_and_write_order():
    model = SaqModel()
    model.commit(registers(frame_w=10, frame_h=1))
    records = run_frame(model, 10, beats=noise_beats(8))
    assert model.sram[1][1] is None
    model.superblock(flat_beats(5))
    word = model.sram[9 % BANKS][9 // BANKS]
    assert word & ((1 << 48) - 1) == sum(seg << (3 * j) for j, seg in enumerate(records[9].seg))
    assert (word >> 48) & ((1 << 26) - 1) == records[9].activity
    assert (word >> 74) & ((1 << 21) - 1) == records[9].bits
    assert (word >> 95) & 0xFFFF_FFFF == records[9].dist
    assert word >> 127 == 0


def test_one_superblock_frame_reads_last_word():
    model = SaqModel()
    model.commit(registers(step=0, lam=48, base_q=64, frame_w=1, frame_h=1, segments=SPREAD))
    first = model.superblock(noise_beats(9), sof=True)
    second = model.superblock(noise_beats(9), sof=True)
    assert second.pred == [True] * 16
    beats = flat_beats(512)[:256] + noise_beats(9)[256:]
    third = model.superblock(beats, sof=True)
    assert third.pred == [third.seg[j] == second.seg[j] for j in range(16)]
    assert 0 < sum(third.pred) < 16
    assert first.seg == second.seg


def test_bist_inside_previous_frame():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    run_frame(model, 2)
    first = model.superblock(flat_beats(300), sof=True)
    assert first.pred == [True] * 16
    model.bist_run()
    assert not model.prev_valid
    second = model.superblock(flat_beats(300))
    assert second.pred == [False] * 16
    assert predicted(run_frame(model, 2)) == [0, 0]
    assert predicted(run_frame(model, 2)) == [16, 16]


def test_bist_between_frames():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    last = run_frame(model, 2)[1]
    model.bist_run()
    assert model.sram[0][0] == 0 and model.sram[1][0] == 0
    assert model.bist_done and not model.bist_fail

    # the word held over the run is dropped with the run
    assert model.superblock(flat_beats(300), sof=True).pred == [False] * 16
    assert model.sram[1][0] == 0 and last.seg is not None
    assert model.sram[0][0] == 0
    model.superblock(flat_beats(300))
    assert predicted(run_frame(model, 2)) == [16, 16]


def test_bist_before_previous_frame():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    run_frame(model, 2)
    model.core_reset()
    model.commit(registers(frame_w=2, frame_h=1))
    model.bist_run()
    assert predicted(run_frame(model, 2)) == [0, 0]
    assert predicted(run_frame(model, 2)) == [16, 16]


def test_core_reset_clears_prev_valid():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    run_frame(model, 2)
    assert model.sram[1][0] is None
    model.core_reset()
    model.commit(registers(frame_w=2, frame_h=1))

    # the word held at the reset is dropped, not written
    assert model.superblock(flat_beats(300), sof=True).pred == [False] * 16
    assert model.sram[1][0] is None
    model.superblock(flat_beats(300))
    assert predicted(run_frame(model, 2)) == [16, 16]
    assert model.sram[1][0] is not None


def test_frame_before_first_sof_is_incomplete():
    model = SaqModel()
    for _ in range(2040):
        model.superblock(flat_beats(300))
    run_frame(model, 2040)
    assert not model.prev_valid
    run_frame(model, 1)
    assert model.prev_valid


def test_early_sof():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    beats = noise_beats(10)
    model.superblock(beats, sof=True)
    reference = copy.deepcopy(model)
    padded = model.superblock(beats, cut=100)
    expected = reference.superblock(beats[:100] + [0] * 412)
    assert padded.padded and not expected.padded
    assert padded.index == 1
    assert (padded.seg, padded.bits, padded.dist, padded.activity) == (
        expected.seg, expected.bits, expected.dist, expected.activity)
    assert model.sof_early
    with pytest.raises(ValueError):
        copy.deepcopy(model).superblock(beats)

    record = model.superblock(flat_beats(300), sof=True)
    assert record.index == 0 and record.sof and not record.padded
    assert model.sram[1][0] >> 127 == 1
    assert not model.prev_valid
    model.superblock(flat_beats(300))
    assert predicted(run_frame(model, 2)) == [16, 16]


def test_core_reset_clears_sof_early():
    model = SaqModel()
    model.superblock(flat_beats(1), sof=True)
    model.superblock(flat_beats(1), cut=1)
    model.core_reset()
    assert not model.sof_early
    assert model.superblock(flat_beats(1)).index == 0


# record and word layout

def test_record_layout():
    def record(**fields):
        values = dict(seg=[0] * 16, pred=[False] * 16, delta=[0] * 8, base_q=0,
                      sof=False, padded=False, action=0, index=0)
        values.update(fields)
        return Record(**values).value()

    assert record(seg=[7] + [0] * 15) == 0x7
    assert record(seg=[0] * 15 + [5]) == 0x5 << 45
    assert record(pred=[True] + [False] * 15) == 1 << 48
    assert record(pred=[False] * 15 + [True]) == 1 << 63
    assert record(delta=[-1] + [0] * 7) == 0x3F << 64
    assert record(delta=[0] * 7 + [-32]) == 0x20 << 106
    assert record(delta=[0] * 7 + [31]) == 0x1F << 106
    assert record(base_q=0xA5) == 0xA5 << 112
    assert record(sof=True) == 1 << 120
    assert record(padded=True) == 1 << 121
    assert record(action=ACTION_DOWN) == 1 << 122
    assert record(action=ACTION_UP) == 1 << 123
    assert record(index=0x13) == 0x3 << 124
    words = Record([1] * 16, [True] * 16, [-2] * 8, 0xFF, True, True, 2, 15).words()
    assert words == [0xFBFF_FBEF, 0xBEFB_EFBE, 0xFFFF_2492, 0x4924_9249]


def test_word_layout():
    assert Word([0] * 15 + [7], 0, 0, 0, False).value() == 0x7 << 45
    assert Word([0] * 16, (1 << 26) - 1, 0, 0, False).value() == ((1 << 26) - 1) << 48
    assert Word([0] * 16, 0, 1, 0, False).value() == 1 << 74
    assert Word([0] * 16, 0, (1 << 21) - 1, 0, False).value() == ((1 << 21) - 1) << 74
    assert Word([0] * 16, 0, 0, 1, False).value() == 1 << 95
    assert Word([0] * 16, 0, 0, 0, True).value() == 1 << 127


# vector case

def test_vectors_reproducible(tmp_path):
    script = pathlib.Path(gen_vectors.__file__)
    outputs = []
    for name in ("first.hex", "second.hex"):
        subprocess.run([sys.executable, str(script), str(tmp_path / name)], check=True)
        outputs.append((tmp_path / name).read_text())
    assert outputs[0] == outputs[1]
    assert outputs[0] == gen_vectors.DEFAULT_OUTPUT.read_text()


def test_vector_content():
    superblocks = gen_vectors.build_case()
    records = [record for _, _, _, record in superblocks]
    text = gen_vectors.render(superblocks)
    lines = text.splitlines()
    assert lines[0].startswith("// generated by model/gen_vectors.py of release 1.1")
    assert len(lines) == 1 + 1 + 12 + 6 * (2 + 3 * 512 + 4) < 10000
    assert int(lines[1], 16) == 6
    assert [int(line, 16) for line in lines[2:14]] == [value & 0xFFFF_FFFF for value in gen_vectors.REGISTERS]
    assert len({segment for record in records for segment in record.seg}) >= 3
    assert sum(records[2].pred) + sum(records[3].pred) > 0
    assert sum(records[0].pred) + sum(records[1].pred) == 0
    actions = [record.action for record in records]
    assert ACTION_UP in actions and ACTION_DOWN in actions and ACTION_HOLD in actions
    assert [record.sof for record in records] == [True, False] * 3

    # blocks that keep a stored segment above the winner
    kept = [[j for j in range(16) if record.seg[j] != record.winners[j]] for record in records]
    assert kept == [[], [], [], [5], [], [1, 2, 3, 10, 12, 14]]
    assert records[3].qindices[5] == records[3].qindices[7] == 73
    assert records[5].qindices[5] == records[5].qindices[6] == 67


def test_vector_file_replays():
    text = gen_vectors.DEFAULT_OUTPUT.read_text()
    words = [int(line, 16) for line in text.splitlines() if not line.startswith("//")]
    count = words[0]
    model = SaqModel()
    model.commit(words[1:13])
    position = 13
    for _ in range(count):
        flags, target = words[position:position + 2]
        position += 2
        beats = []
        for _ in range(512):
            low, middle, high = words[position:position + 3]
            assert high >> 16 == 0
            beats.append(low | middle << 32 | high << 64)
            position += 3
        record = model.superblock(beats, sof=bool(flags & 1), rt_target=target)
        assert record.words() == words[position:position + 4]
        position += 4
    assert position == len(words)


def test_frame_statistics():
    model = SaqModel()
    model.commit(registers(frame_w=2, frame_h=1))
    first = run_frame(model, 2)
    assert model.stats == (0, 0, 0, 0) and model.stat_seq == 1
    run_frame(model, 1)
    expected = (sum(r.bits for r in first), sum(r.dist for r in first), sum(r.activity for r in first), 2)
    assert model.stats == expected and model.stat_seq == 2

    # a core reset clears the sums and keeps the last set
    model.core_reset()
    assert model.stats == expected
    model.hreset()
    assert model.stats == (0, 0, 0, 0) and model.stat_seq == 0


# release 1.1: a block keeps its stored segment on the winner's quantizer

def flat_blocks(levels):
    """Superblock whose 16x16 block j is flat at levels[j]: only the four DC terms differ by segment."""
    image = [[levels[(y // 16) * 4 + x // 16] for x in range(64)] for y in range(64)]
    return beats_from_image(image)


def deltas_register(deltas, lam, base_q=100, step=1, bounds=None, frame_w=1):
    bounds = bounds or [(-32, 31)] * 8
    segments = [segment_register(d, low, high) for d, (low, high) in zip(deltas, bounds)]
    return registers(base_q=base_q, step=step, lam=lam, band=0xFF_FFFF, frame_w=frame_w, frame_h=1,
                     segments=segments)


# Winners 1 3 4 7 0 2 5 5 6 7 2 6 1 5 7 3 on distinct indices, then, with the
# ties 0-1, 2-3-4 and 6-7, winners 0 2 2 6 2 5 6 0 2 5 2 6 0 0 0 0. Blocks 12
# to 14 are zero, so all eight costs are equal there. The testbench's run
# +test=ties uses the same levels.
SPREAD_DELTAS = [0, 1, 6, 7, 8, 12, 20, 21]
EQUAL_DELTAS = [0, 0, 6, 6, 6, 12, 20, 20]
SPREAD_LEVELS = [238, 622, 218, 852, 29, 741, 136, 135, 1007, 853, 742, 1006, 237, 134, 854, 621]
EQUAL_LEVELS = [37, 940, 939, 175, 938, 332, 174, 235, 484, 522, 937, 367, 0, 0, 0, 878]
STORED = [1, 3, 4, 7, 0, 2, 5, 5, 6, 7, 2, 6, 1, 5, 7, 3]
WINNERS = [0, 2, 2, 6, 2, 5, 6, 0, 2, 5, 2, 6, 0, 0, 0, 0]
KEPT = [1, 3, 4, 7, 2, 5, 6, 0, 2, 5, 2, 6, 1, 0, 0, 0]


def stored_then_equal(between=None, equal=None):
    model = SaqModel()
    model.commit(deltas_register(SPREAD_DELTAS, 64))
    setup = model.superblock(flat_blocks(SPREAD_LEVELS), sof=True)
    if between:
        between(model)
    model.commit(equal or deltas_register(EQUAL_DELTAS, 64))
    return model, setup, model.superblock(flat_blocks(EQUAL_LEVELS), sof=True)


def test_keep_stored_rule():
    q = [100, 100, 106, 106, 106, 112, 120, 120]
    assert keep_stored(WINNERS, STORED, q) == KEPT
    assert keep_stored(WINNERS, WINNERS, q) == WINNERS
    assert keep_stored([0] * 16, [7] * 16, [255] * 8) == [7] * 16
    assert keep_stored([0] * 16, [7] * 16, [255] * 7 + [254]) == [0] * 16


def test_keep_on_equal_deltas():
    model, setup, record = stored_then_equal()
    assert setup.seg == setup.winners == STORED
    assert record.qindices == [100, 100, 106, 106, 106, 112, 120, 120]
    assert record.winners == WINNERS
    assert record.seg == KEPT
    assert [j for j in range(16) if record.seg[j] != record.winners[j]] == [0, 1, 2, 3, 12]

    # Stored below the winner (blocks 4 to 6), above it on another index
    # (7 to 9) and equal cost on another index (13 to 15) all give the winner.
    assert record.pred == [record.seg[j] == STORED[j] for j in range(16)]
    assert sum(record.pred) == 7

    # the stored word follows the record
    assert unpack_segments(model.held[1].value()) == KEPT


def test_keep_changes_no_sum():
    model, _, record = stored_then_equal()
    result = analyse(flat_blocks(EQUAL_LEVELS), record.qindices, 64)
    for j in range(16):
        assert result.block_cost[j][record.seg[j]] == result.block_cost[j][record.winners[j]]
        assert result.block_rate[j][record.seg[j]] == result.block_rate[j][record.winners[j]]
    assert (record.bits, record.dist) == (result.bits, result.dist)
    assert record.action == ACTION_HOLD
    assert model.deltas == EQUAL_DELTAS


def test_keep_on_both_clamps():
    # indices 0 to 2 clamp to 0; lambda 0 makes segment 0 the winner everywhere
    model = SaqModel()
    model.commit(deltas_register([-4, -3, -2, -1, 0, 4, 8, 12], 1, base_q=4))
    setup = model.superblock(flat_blocks([527, 146, 536, 147, 272, 143, 49, 32,
                                          14, 275, 537, 280, 276, 149, 281, 54]), sof=True)
    assert setup.seg == [1, 2, 1, 2, 3, 4, 5, 6, 7, 2, 1, 2, 3, 4, 2, 5]
    model.commit(deltas_register([-16, -12, -8, 0, 4, 8, 12, 16], 0, base_q=4))
    record = model.superblock(flat_blocks([0, 37, 242, 945, 47, 479, 20, 938,
                                           344, 1023, 512, 100, 7, 3, 600, 801]), sof=True)
    assert record.qindices == [0, 0, 0, 4, 8, 12, 16, 20]
    assert record.winners == [0] * 16
    assert record.seg == [s if s in (1, 2) else 0 for s in setup.seg]

    # segments 0, 2, 5 and 7 clamp to 255, and every level quantizes to 0 there
    model = SaqModel()
    model.commit(deltas_register([0, -10, -20, -30, -5, -15, -25, -2], 64, base_q=140))
    setup = model.superblock(flat_blocks([921, 320, 392, 841, 54, 686, 495, 855,
                                          920, 321, 393, 53, 856, 394, 322, 621]), sof=True)
    assert setup.seg == [2, 5, 7, 1, 3, 4, 6, 0, 2, 5, 7, 3, 0, 7, 5, 2]
    model.commit(deltas_register([6, -31, 10, -20, -10, 20, -1, 31], 64, base_q=250))
    record = model.superblock(flat_blocks([1023, 0, 512, 700, 37, 242, 945, 47,
                                           479, 20, 938, 344, 1, 100, 300, 850]), sof=True)
    assert record.qindices == [255, 219, 255, 230, 240, 255, 249, 255]
    assert record.winners == [0] * 16
    assert record.seg == [s if s in (2, 5, 7) else 0 for s in setup.seg]
    assert record.pred == [s in (0, 2, 5, 7) for s in setup.seg]


def test_no_keep_without_prev_ok():
    # core reset
    model, _, record = stored_then_equal(between=SaqModel.core_reset)
    assert not model.prev_valid
    assert record.seg == WINNERS and record.pred == [False] * 16

    # BIST run, then the frame after the next keeps again
    model, _, record = stored_then_equal(between=SaqModel.bist_run)
    assert record.seg == WINNERS and record.pred == [False] * 16
    model.commit(deltas_register(SPREAD_DELTAS, 64))
    model.superblock(flat_blocks(SPREAD_LEVELS), sof=True)
    model.commit(deltas_register(EQUAL_DELTAS, 64))
    assert model.superblock(flat_blocks(EQUAL_LEVELS), sof=True).seg == KEPT

    # new frame size, and a superblock past the frame's count
    model, _, record = stored_then_equal(equal=deltas_register(EQUAL_DELTAS, 64, frame_w=2))
    assert record.seg == WINNERS and record.pred == [False] * 16
    model = SaqModel()
    model.commit(deltas_register(SPREAD_DELTAS, 64))
    model.superblock(flat_blocks(SPREAD_LEVELS), sof=True)
    model.superblock(flat_blocks(SPREAD_LEVELS), sof=True)
    model.commit(deltas_register(EQUAL_DELTAS, 64))
    model.superblock(flat_blocks(EQUAL_LEVELS), sof=True)
    beyond = model.superblock(flat_blocks(EQUAL_LEVELS))
    assert beyond.index == 1 and beyond.seg == WINNERS


# Design review E1: base 100, step 4, delta -12 for segment 0 in [-16, 16]
# and -8 for segment 3 in [-16, -8]. At level 242 index 92 costs least, at
# level 47 index 88. The testbench's run +test=captured uses the same values.
E1_BOUNDS = [(-16, 16), (-32, 31), (-16, -8), (-16, -8)] + [(-32, 31)] * 4
E1_SETUP_BOUNDS = [(-16, 16), (-32, 31), (-32, 31), (-16, -8)] + [(-32, 31)] * 4
E1_SETUP = [-12, 12, 22, -8, 16, 20, 24, 28]
E1_DELTAS = [-12, 12, -8, -8, 16, 20, 24, 28]


def e1_register(base_q=100, lam=64, deltas=E1_DELTAS, bounds=E1_BOUNDS):
    segments = [segment_register(d, low, high) for d, (low, high) in zip(deltas, bounds)]
    return registers(base_q=base_q, step=4, lam=lam, band=256, frame_w=1, frame_h=1, segments=segments)


def e1_setup():
    model = SaqModel()
    model.commit(e1_register(deltas=E1_SETUP, bounds=E1_SETUP_BOUNDS))
    setup = model.superblock(flat_blocks([242] * 16), sof=True, rt_target=1 << 24)
    assert setup.qindices == [88, 112, 122, 92, 116, 120, 124, 128]
    assert setup.seg == [3] * 16
    model.commit(e1_register())
    return model


def test_e1_case_a_action_up():
    model = e1_setup()
    record = model.superblock(flat_blocks([242] * 15 + [47]), sof=True, rt_target=LOW_TARGET)
    assert record.qindices[0] == 88 and record.qindices[3] == 92
    assert record.action == ACTION_UP
    assert record.winners == [2] * 15 + [0]
    assert record.seg == [3] * 15 + [0]
    assert record.pred == [True] * 15 + [False]

    # After the action delta 0 moves to -8 and delta 3 stays at its bound, so
    # the deltas in force next would put both on 92 and keep segment 3.
    assert model.deltas[0] == model.deltas[3] == -8
    live = [clamp(100 + delta, 0, 255) for delta in model.deltas]
    assert live[0] == live[3] == 92
    assert keep_stored(record.winners, [3] * 16, live)[15] == 3

    # The next superblock runs on them, and its ties on 92 keep segment 3.
    following = model.superblock(flat_blocks([242] * 16), sof=True, rt_target=1 << 24)
    assert following.qindices[:4] == [92, 116, 92, 92]
    assert following.winners == [0] * 16
    assert following.seg == [3] * 15 + [0]


def test_e1_case_b_commit_for_next_frame():
    model = e1_setup()
    beats = flat_blocks([242] * 12 + [47] * 4)
    bits = copy.deepcopy(model).superblock(beats, sof=True).bits
    record = model.superblock(beats, sof=True, rt_target=bits)
    model.commit(e1_register(base_q=4, lam=0))
    assert record.action == ACTION_HOLD
    assert record.winners == [2] * 12 + [0] * 4
    assert record.seg == [3] * 12 + [0] * 4

    # The committed base 4 puts deltas -12 and -8 both on index 0, which
    # would keep segment 3 in the last blocks.
    committed = [clamp(4 + delta, 0, 255) for delta in E1_DELTAS]
    assert committed[0] == committed[3] == 0
    assert keep_stored(record.winners, [3] * 16, committed)[12:] == [3] * 4

    # The next frame runs on the commit, and its ties on 0 keep segment 3.
    following = model.superblock(flat_blocks([242] * 16), sof=True)
    assert following.qindices[:4] == [0, 16, 0, 0]
    assert following.winners == [0] * 16
    assert following.seg == [3] * 12 + [0] * 4
    assert following.pred == [True] * 16
