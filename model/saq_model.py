"""Bit-exact transaction model of Guillemot-SAQ.

We model the unit one superblock at a time, without cycles. Events arrive in
order (commit, superblock, BIST run, core reset), and each superblock returns
its 128-bit record while the model keeps the eight SRAM banks, the deltas and
the frame bookkeeping that decides prev_valid.
"""

from dataclasses import dataclass, field
from functools import lru_cache

# quantizer and rate tables
MANT = (64, 67, 70, 73, 76, 79, 83, 87, 91, 95, 99, 103, 108, 112, 117, 123)
RECIP = (16384, 15650, 14979, 14364, 13797, 13273, 12633, 12052,
         11522, 11037, 10591, 10180, 9709, 9362, 8962, 8525)
LCOST = (4, 20, 32, 40, 46, 52, 56, 60, 64, 67, 70, 73, 76, 78, 80, 82)

ACTION_HOLD = 0
ACTION_DOWN = 1
ACTION_UP = 2

BEATS = 512
BANKS = 8
ROWS = 256
SRAM_WORDS = BANKS * ROWS
INDEX_MODULO = 4096
STAT_MAX = (1 << 32) - 1
STAT_COUNT_MAX = 4095
DIST_MAX = (1 << 32) - 1

# reset values of QCFG, LAMBDA, BAND, FRAME, SEG0..SEG7
RESET_REGISTERS = (0x0001_0080, 0x0000_0040, 0x0000_0100, 0x0022_003C) + (0x001F_2000,) * 8

HADAMARD = tuple(tuple(-1 if bin(u & i).count("1") & 1 else 1 for i in range(8)) for u in range(8))


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def quantizer_step(qindex):
    return (MANT[qindex % 16] << (qindex // 16)) >> 4


def level_rate(level):
    if level < 16:
        return LCOST[level]
    return 82 + 16 * (level - 15).bit_length()


def lane(magnitude, qindex, lam):
    """Return (level, rate, dq, err, cost) of one work item."""
    mantissa = qindex % 16
    exponent = qindex // 16
    level = (magnitude * RECIP[mantissa] + (1 << (14 + exponent))) >> (16 + exponent)
    rate = level_rate(level)
    dq = (level * MANT[mantissa] << exponent) >> 4
    err = magnitude - dq
    cost = err * err + lam * rate
    return level, rate, dq, err, cost


@lru_cache(maxsize=1 << 20)
def _cost_rate(magnitude, qindex, lam):
    _, rate, _, _, cost = lane(magnitude, qindex, lam)
    return cost, rate


def unpack_beat(beat):
    return tuple((beat >> (10 * k)) & 0x3FF for k in range(8))


def pack_beat(samples):
    beat = 0
    for k, sample in enumerate(samples):
        beat |= (sample & 0x3FF) << (10 * k)
    return beat


def sample_position(beat_index, column):
    """Return (y, x) of a sample inside the 64x64 superblock."""
    block8 = beat_index // 8
    row = beat_index % 8
    block16 = block8 // 4
    quadrant = block8 % 4
    y = (block16 // 4) * 16 + (quadrant // 2) * 8 + row
    x = (block16 % 4) * 16 + (quadrant % 2) * 8 + column
    return y, x


def beats_from_image(image):
    """Turn a 64x64 image (image[y][x]) into the 512 beats of one superblock."""
    beats = []
    for beat_index in range(BEATS):
        samples = []
        for column in range(8):
            y, x = sample_position(beat_index, column)
            samples.append(image[y][x])
        beats.append(pack_beat(samples))
    return beats


def transform(rows):
    """Return a[u][v] of one 8x8 block given as eight rows of samples."""
    partial = [[sum(HADAMARD[v][j] * rows[i][j] for j in range(8)) for v in range(8)] for i in range(8)]
    return tuple(tuple(abs(sum(HADAMARD[u][i] * partial[i][v] for i in range(8))) >> 3 for v in range(8))
                 for u in range(8))


@lru_cache(maxsize=1 << 16)
def block_from_beats(beats):
    magnitudes = transform([unpack_beat(beat) for beat in beats])
    flat = tuple(value for row in magnitudes for value in row)
    activity = sum(flat) - flat[0]
    return flat, activity


@dataclass(frozen=True)
class Config:
    base_q: int
    step: int
    lam: int
    band: int
    frame_w: int
    frame_h: int
    dinit: tuple
    dmin: tuple
    dmax: tuple

    @classmethod
    def from_registers(cls, registers):
        qcfg, lam, band, frame = registers[:4]
        segments = registers[4:12]
        return cls(base_q=qcfg & 0xFF,
                   step=(qcfg >> 16) & 0x7,
                   lam=lam & 0xFFFF,
                   band=band & 0xFF_FFFF,
                   frame_w=frame & 0x7F,
                   frame_h=(frame >> 16) & 0x7F,
                   dinit=tuple(signed6(value) for value in segments),
                   dmin=tuple(signed6(value >> 8) for value in segments),
                   dmax=tuple(signed6(value >> 16) for value in segments))

    def initial_deltas(self):
        return [clamp(self.dinit[s], self.dmin[s], self.dmax[s]) for s in range(8)]

    @property
    def frame_count(self):
        return self.frame_w * self.frame_h


RESET_CONFIG = Config.from_registers(RESET_REGISTERS)


@dataclass
class Analysis:
    seg: list
    block_cost: list
    block_rate: list
    activity: int
    bits: int
    dist: int


def analyse(beats, qindices, lam):
    """Transform, quantize for all eight segments, and decide one superblock."""
    blocks = [block_from_beats(tuple(beats[8 * b:8 * b + 8])) for b in range(64)]
    activity = sum(block_activity for _, block_activity in blocks)

    seg = []
    block_cost = []
    block_rate = []
    for j in range(16):
        histogram = {}
        for quadrant in range(4):
            for magnitude in blocks[4 * j + quadrant][0]:
                histogram[magnitude] = histogram.get(magnitude, 0) + 1
        costs = []
        rates = []
        for s in range(8):
            cost_sum = 0
            rate_sum = 0
            for magnitude, count in histogram.items():
                cost, rate = _cost_rate(magnitude, qindices[s], lam)
                cost_sum += count * cost
                rate_sum += count * rate
            costs.append(cost_sum)
            rates.append(rate_sum)

        # strict compare keeps the lower index on a tie
        best = 0
        for s in range(1, 8):
            if costs[s] < costs[best]:
                best = s
        seg.append(best)
        block_cost.append(costs)
        block_rate.append(rates)

    bits = sum(block_rate[j][seg[j]] for j in range(16))
    dist = sum(block_cost[j][seg[j]] - lam * block_rate[j][seg[j]] for j in range(16))
    return Analysis(seg, block_cost, block_rate, activity, bits, min(dist, DIST_MAX))


def keep_stored(winners, stored, qindices):
    """Segments of the 16 blocks under the stored-segment rule.

    A block keeps its stored segment when that segment's quantizer index
    equals the winner's. Both then have the same cost, rate and distortion.
    """
    return [stored[j] if qindices[stored[j]] == qindices[winners[j]] else winners[j]
            for j in range(16)]


def rate_action(bits, target, band):
    # Frame rate control holds the target at zero until it has an estimate,
    # so a zero target keeps the deltas whatever the estimate.
    if target == 0:
        return ACTION_HOLD
    if bits > target + band:
        return ACTION_UP
    if bits + band < target:
        return ACTION_DOWN
    return ACTION_HOLD


def update_deltas(deltas, action, config):
    if action == ACTION_UP:
        return [clamp(deltas[s] + config.step, config.dmin[s], config.dmax[s]) for s in range(8)]
    if action == ACTION_DOWN:
        return [clamp(deltas[s] - config.step, config.dmin[s], config.dmax[s]) for s in range(8)]
    return list(deltas)


def pack_segments(seg):
    value = 0
    for j, segment in enumerate(seg):
        value |= segment << (3 * j)
    return value


def unpack_segments(value):
    return [(value >> (3 * j)) & 0x7 for j in range(16)]


@dataclass
class Word:
    seg: list
    activity: int
    bits: int
    dist: int
    padded: bool

    def value(self):
        return (pack_segments(self.seg)
                | self.activity << 48
                | self.bits << 74
                | self.dist << 95
                | int(self.padded) << 127)


@dataclass
class Record:
    seg: list
    pred: list
    delta: list
    base_q: int
    sof: bool
    padded: bool
    action: int
    index: int
    bits: int = 0
    dist: int = 0
    activity: int = 0
    qindices: list = field(default_factory=list)
    winners: list = field(default_factory=list)

    def value(self):
        value = pack_segments(self.seg)
        for j, flag in enumerate(self.pred):
            value |= int(flag) << (48 + j)
        for s, delta in enumerate(self.delta):
            value |= (delta & 0x3F) << (64 + 6 * s)
        value |= self.base_q << 112
        value |= int(self.sof) << 120
        value |= int(self.padded) << 121
        value |= self.action << 122
        value |= (self.index & 0xF) << 124
        return value

    def words(self):
        """rec_data[127:96], [95:64], [63:32], [31:0]"""
        value = self.value()
        return [(value >> shift) & 0xFFFF_FFFF for shift in (96, 64, 32, 0)]


@dataclass
class Frame:
    began_with_sof: bool
    frame_w: int
    frame_h: int
    prev_valid: bool
    count: int = 0
    padded: bool = False
    disturbed: bool = False

    def complete(self):
        return (self.began_with_sof
                and not self.padded
                and not self.disturbed
                and self.count == self.frame_w * self.frame_h
                and self.count <= SRAM_WORDS)


class SaqModel:

    def __init__(self):
        # power-up contents are unknown, so None stands for a word never written
        self.sram = [[None] * ROWS for _ in range(BANKS)]
        self.core_reset()

    def core_reset(self):
        # The pending commit is dropped with the rest of the core side, so
        # deltas moved by superblocks before the first pix_sof carry into it.
        # The held word is predictor state as well and is never written.
        self.config = RESET_CONFIG
        self.pending = None
        self.deltas = RESET_CONFIG.initial_deltas()
        self.frame = None
        self.held = None
        self.expect_sof = False
        self.sof_early = False
        self.bist_done = False
        self.bist_fail = False
        # frame statistics: the sums restart, the last set sent to hclk stays
        self.stat_sums = [0, 0, 0, 0]
        if not hasattr(self, "stats"):
            self.stats = (0, 0, 0, 0)
            self.stat_seq = 0

    def hreset(self):
        self.stats = (0, 0, 0, 0)
        self.stat_seq = 0

    def commit(self, registers):
        if len(registers) != 12:
            raise ValueError("a commit takes QCFG, LAMBDA, BAND, FRAME and SEG0..SEG7")
        self.pending = Config.from_registers(registers)

    def bist_run(self):
        # The held word of the last superblock is a pending access, so the
        # run drops it like the predictor's other accesses.
        # Marking the frame in progress covers the window up to the write of
        # its last word, because that write comes with the next frame's start.
        for bank in self.sram:
            bank[:] = [0] * ROWS
        if self.frame is not None:
            self.frame.prev_valid = False
            self.frame.disturbed = True
        self.held = None
        self.bist_done = True
        self.bist_fail = False

    @property
    def prev_valid(self):
        return self.frame is not None and self.frame.prev_valid

    def _start_frame(self):
        previous = self.frame
        if self.pending is not None:
            self.config = self.pending
            self.pending = None
            self.deltas = self.config.initial_deltas()
        prev_valid = (previous is not None
                      and previous.complete()
                      and previous.frame_w == self.config.frame_w
                      and previous.frame_h == self.config.frame_h)
        self.frame = Frame(True, self.config.frame_w, self.config.frame_h, prev_valid)

    def superblock(self, beats, sof=False, rt_target=0, cut=None):
        """Run one superblock and return its Record.

        A beat is pix_data as an integer or as its eight samples. cut is the
        number of real beats taken before an early pix_sof. The rest are
        padded with zeros and the next superblock must carry sof.
        """
        if len(beats) != BEATS:
            raise ValueError("a superblock has 512 beats")
        beats = [beat if isinstance(beat, int) else pack_beat(beat) for beat in beats]
        if self.expect_sof and not sof:
            raise ValueError("the beat held after an early pix_sof starts a frame")
        padded = cut is not None
        if padded:
            if not 1 <= cut < BEATS:
                raise ValueError("an early pix_sof comes after 1 to 511 beats")
            beats = list(beats[:cut]) + [0] * (BEATS - cut)

        # Frame and configuration. The superblock number is kept modulo 4096.
        if sof:
            self._start_frame()
            self.stats = tuple(self.stat_sums)
            self.stat_seq = (self.stat_seq + 1) & 0xFFFF
            self.stat_sums = [0, 0, 0, 0]
        elif self.frame is None:
            self.frame = Frame(False, self.config.frame_w, self.config.frame_h, False)
        frame = self.frame
        index = frame.count % INDEX_MODULO
        config = self.config
        deltas = list(self.deltas)
        qindices = [clamp(config.base_q + deltas[s], 0, 255) for s in range(8)]

        # predictor write, then read
        if self.held is not None:
            held_index, held_word = self.held
            if held_index < SRAM_WORDS:
                self.sram[held_index % BANKS][held_index // BANKS] = held_word.value()
        stored = None
        if index < SRAM_WORDS:
            stored = self.sram[index % BANKS][index // BANKS]
        predict_ok = frame.prev_valid and index < config.frame_count
        if predict_ok and stored is None:
            raise AssertionError("prev_valid is set over a word never written")

        # A padded superblock is decided, flagged and moves the deltas like
        # any other.
        result = analyse(beats, qindices, config.lam)
        seg = result.seg
        pred = [False] * 16

        # The tie rule compares this superblock's own quantizers, never the
        # deltas that its rate action or a commit puts in force next.
        if predict_ok:
            previous_seg = unpack_segments(stored)
            seg = keep_stored(result.seg, previous_seg, qindices)
            pred = [previous_seg[j] == seg[j] for j in range(16)]

        # rate action for the next superblock
        action = rate_action(result.bits, rt_target & 0xFFFF_FFFF, config.band)
        self.deltas = update_deltas(deltas, action, config)

        record = Record(seg=seg, pred=pred, delta=deltas, base_q=config.base_q,
                        sof=sof, padded=padded, action=action, index=index,
                        bits=result.bits, dist=result.dist, activity=result.activity,
                        qindices=qindices, winners=result.seg)
        self.held = (index, Word(seg, result.activity, result.bits, result.dist, padded))
        for k, value in enumerate((result.bits, result.dist, result.activity)):
            self.stat_sums[k] = min(self.stat_sums[k] + value, STAT_MAX)
        self.stat_sums[3] = min(self.stat_sums[3] + 1, STAT_COUNT_MAX)
        frame.count += 1
        frame.padded = frame.padded or padded
        self.expect_sof = padded
        if padded:
            self.sof_early = True
        return record
