"""Spoiled copies of the 1.1 abstract, which the compare with 1.0's must fail."""

import pathlib
import re
import sys


def moved_pin(text):
    """clk_core one track east."""
    def shift(found):
        values = [float(value) for value in found[2].split()]
        values[0] += 0.288
        values[2] += 0.288
        return found[1] + " ".join(f"{value:.3f}" for value in values) + " ;"
    return re.sub(r"(PIN clk_core\n(?:(?!END clk_core).)*?RECT\s+)([-\d. ]+?)\s*;", shift, text, count=1, flags=re.S)


def grown_outline(text):
    """The die 0.054 um taller."""
    return re.sub(r"SIZE ([\d.]+) BY ([\d.]+) ;", lambda found: f"SIZE {found[1]} BY {float(found[2]) + 0.054:.3f} ;", text, count=1)


def strap_gone(text):
    """The first M8 obstruction taken out."""
    return re.sub(r"(LAYER M8 ;\n)\s*RECT[^\n]*\n", r"\1", text, count=1)


def main():
    lef, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = lef.read_text()
    for name, spoil in (("moved_pin", moved_pin), ("grown_outline", grown_outline), ("strap_gone", strap_gone)):
        spoiled = spoil(text)
        if spoiled == text:
            raise SystemExit(f"ERROR {name}: {lef} was left as it was")
        (out / f"bad_{name}.lef").write_text(spoiled)


main()
