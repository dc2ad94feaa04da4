"""Write the model's vector case of release 1.1 for the testbench run +test=vectors."""

import argparse
import copy
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from saq_model import (ACTION_DOWN, ACTION_HOLD, ACTION_UP, SaqModel,  # noqa: E402
                       beats_from_image)

# The patched copy lives under build/, so the case file is named from the
# project root, where make, the tests and the testbench run.
DEFAULT_OUTPUT = pathlib.Path("tests") / "cases" / "model_vectors_1_1.hex"
SEED = 0x5A51_0100

BAND = 600
STEP = 3


def segment_register(dinit, dmin, dmax):
    return (dinit & 0x3F) | (dmin & 0x3F) << 8 | (dmax & 0x3F) << 16


# Segment 5 has dmin above dmax on purpose, so every clamp of it shows the
# evaluation order. Segment 0 starts clamped and segment 7 clamps on the way up.
REGISTERS = [
    STEP << 16 | 64,
    48,
    BAND,
    1 << 16 | 2,
    segment_register(-24, -22, 31),
    segment_register(-18, -32, 31),
    segment_register(-12, -32, 31),
    segment_register(-6, -32, 31),
    segment_register(0, -32, 31),
    segment_register(6, 9, 3),
    segment_register(12, -32, 31),
    segment_register(18, -32, 20),
]


class Xorshift32:
    """Fixed generator, so the file does not depend on the Python release."""

    def __init__(self, seed):
        self.state = seed & 0xFFFF_FFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFF_FFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFF_FFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit


def tile(kind, level, generator):
    pixels = [[0] * 16 for _ in range(16)]
    for y in range(16):
        for x in range(16):
            if kind == "flat":
                value = level
            elif kind == "hgrad":
                value = level + 24 * x
            elif kind == "vgrad":
                value = level + 40 * y
            elif kind == "dgrad":
                value = level + 13 * (x + y)
            elif kind == "noise":
                value = generator.below(1024)
            elif kind == "mnoise":
                value = level + generator.below(193) - 96
            elif kind == "lnoise":
                value = level + generator.below(25) - 12
            elif kind == "checker":
                value = 1023 if (x + y) % 2 else 0
            else:
                raise ValueError(kind)
            pixels[y][x] = max(0, min(1023, value))
    return pixels


def image(tiles, generator):
    pixels = [[0] * 64 for _ in range(64)]
    for j, (kind, level) in enumerate(tiles):
        block = tile(kind, level, generator)
        for y in range(16):
            for x in range(16):
                pixels[(j // 4) * 16 + y][(j % 4) * 16 + x] = block[y][x]
    return pixels


# 16x16 blocks in raster order, as (kind, level)
FRAME1 = [
    [("flat", 100), ("hgrad", 200), ("noise", 0), ("lnoise", 512),
     ("vgrad", 100), ("mnoise", 512), ("flat", 1023), ("checker", 0),
     ("dgrad", 300), ("flat", 0), ("noise", 0), ("mnoise", 300),
     ("lnoise", 700), ("hgrad", 500), ("flat", 613), ("dgrad", 150)],
    [("noise", 0), ("noise", 0), ("flat", 40), ("vgrad", 300),
     ("mnoise", 800), ("lnoise", 200), ("hgrad", 50), ("flat", 777),
     ("dgrad", 600), ("checker", 0), ("mnoise", 150), ("lnoise", 950),
     ("vgrad", 20), ("flat", 333), ("noise", 0), ("hgrad", 400)],
]

# frame 2 repeats frame 1 except for these blocks, and frame 3 repeats frame 2
FRAME2_CHANGES = [
    {2: ("flat", 250), 5: ("hgrad", 100), 11: ("noise", 0), 14: ("checker", 0)},
    {0: ("lnoise", 400), 3: ("noise", 0), 4: ("flat", 900), 7: ("mnoise", 600),
     9: ("dgrad", 50), 10: ("vgrad", 500), 12: ("noise", 0), 15: ("flat", 5)},
]

# Band edges picked from each superblock's own estimate. The steps down and
# then up put two segments on one index (5 and 7 in superblock 3, 5 and 6 in
# superblock 5), where blocks keep a stored segment above the lowest index.
TARGET_RULES = [ACTION_DOWN, ACTION_DOWN, ACTION_DOWN, ACTION_DOWN, ACTION_UP, "hold_low"]


def target_for(rule, bits):
    if rule == ACTION_UP:
        return bits - BAND - 1
    if rule == ACTION_DOWN:
        return bits + BAND + 1
    if rule == "hold_high":
        return bits + BAND
    return bits - BAND


def build_case():
    generator = Xorshift32(SEED)
    frame2 = [[changes.get(j, tiles[j]) for j in range(16)]
              for tiles, changes in zip(FRAME1, FRAME2_CHANGES)]
    stimulus = []
    for tiles in FRAME1 + frame2 + frame2:
        stimulus.append(beats_from_image(image(tiles, generator)))

    model = SaqModel()
    model.commit(REGISTERS)
    superblocks = []
    for number, beats in enumerate(stimulus):
        sof = number % 2 == 0
        trial = copy.deepcopy(model).superblock(beats, sof=sof, rt_target=0)
        target = target_for(TARGET_RULES[number], trial.bits)
        record = model.superblock(beats, sof=sof, rt_target=target)
        superblocks.append((sof, target, beats, record))
    return superblocks


def render(superblocks):
    # One word a line: N, the twelve registers, then per superblock the
    # flags, the rate target, three words a beat (pix_data low first) and
    # the record from rec_data[127:96] down.
    lines = ["// generated by model/gen_vectors.py of release 1.1 (eco/model.patch), do not edit"]
    lines.append(f"{len(superblocks):08x}")
    lines.extend(f"{value & 0xFFFF_FFFF:08x}" for value in REGISTERS)
    for sof, target, beats, record in superblocks:
        lines.append(f"{int(sof):08x}")
        lines.append(f"{target:08x}")
        for beat in beats:
            lines.append(f"{beat & 0xFFFF_FFFF:08x}")
            lines.append(f"{(beat >> 32) & 0xFFFF_FFFF:08x}")
            lines.append(f"{(beat >> 64) & 0xFFFF:08x}")
        lines.extend(f"{word:08x}" for word in record.words())
    return "\n".join(lines) + "\n"


def summary(superblocks):
    names = {ACTION_HOLD: "hold", ACTION_DOWN: "down", ACTION_UP: "up"}
    rows = []
    for number, (sof, target, _, record) in enumerate(superblocks):
        kept = sum(1 for seg, winner in zip(record.seg, record.winners) if seg != winner)
        rows.append(f"sb {number} sof {int(sof)} q {record.qindices} seg {record.seg} "
                    f"pred {sum(record.pred)} kept {kept} bits {record.bits} target {target} "
                    f"action {names[record.action]}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default=str(DEFAULT_OUTPUT))
    parser.add_argument("--summary", action="store_true", help="print each superblock's result")
    arguments = parser.parse_args()
    superblocks = build_case()
    pathlib.Path(arguments.output).write_text(render(superblocks))
    if arguments.summary:
        print(summary(superblocks))


if __name__ == "__main__":
    main()
