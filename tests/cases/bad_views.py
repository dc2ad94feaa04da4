"""Spoiled copies of guillemot_saq's abstract, which the view read-back must fail."""

import pathlib
import re
import sys

# the second band, 19.2 to 24.0 um, and the start of the M7 strip before it
BAND_UM = (19.2, 24.0)
STRIP_START_UM = 9.6


def m7_obstructions(text):
    """The abstract split around the rectangles of its M7 obstructions: head, rectangles, tail."""
    found = re.search(r"(^\s*OBS\s*\n(?:(?!^\s*END\b).)*?^\s*LAYER M7 ;\n)((?:\s*RECT[^\n]*\n)+)", text, re.M | re.S)
    if not found:
        raise SystemExit("ERROR the abstract has no M7 obstructions")
    return text[:found.end(1)], found[2], text[found.end(2):]


def blocked_band(text):
    """The abstract with an M7 obstruction in the middle of the band."""
    head, rects, tail = m7_obstructions(text)
    return head + f"     RECT  {BAND_UM[0] + 1} 90 {BAND_UM[1] - 1} 110 ;\n" + rects + tail


def open_strip(text):
    """The abstract with the M7 obstruction between the first two bands taken out."""
    head, rects, tail = m7_obstructions(text)
    kept = [line for line in rects.splitlines(keepends=True) if not re.match(rf"\s*RECT\s+{STRIP_START_UM}\s", line)]
    return head + "".join(kept) + tail


def pin_in_band(text):
    """The abstract with a second shape on M7, in the middle of the band, for the first signal pin."""
    middle = sum(BAND_UM) / 2
    shape = f"      LAYER M7 ;\n        RECT {middle - 0.05:.3f} 100 {middle + 0.05:.3f} 100.5 ;\n"
    return re.sub(r"(USE SIGNAL ;\s*\n\s*PORT\s*\n)", lambda found: found[1] + shape, text, count=1)


def main():
    lef, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = lef.read_text()
    for name, spoil in (("blocked_band", blocked_band), ("open_strip", open_strip), ("pin_in_band", pin_in_band)):
        spoiled = spoil(text)
        if spoiled == text:
            raise SystemExit(f"ERROR {name}: {lef} was left as it was")
        (out / f"bad_{name}.lef").write_text(spoiled)


main()
