"""Spoiled copies of the abstract, which the compare with release 1.4's must fail."""

import pathlib
import re
import sys


def pin_rect(text, name):
    found = re.search(rf"PIN {re.escape(name)}\n(?:(?!END {re.escape(name)}\n).)*?RECT\s+([-\d. ]+?)\s*;", text, re.S)
    if not found:
        raise SystemExit(f"ERROR pin {name} has no shape")
    return found


def swapped_pins(text):
    """clk_core and its east neighbour rst_n in each other's place on the south edge."""
    clock, reset = pin_rect(text, "clk_core"), pin_rect(text, "rst_n")
    first, second = sorted((clock, reset), key=lambda found: found.start(1))
    return (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)] + first[1]
            + text[second.end(1):])


def moved_pin(text):
    """tdo 0.1 um east along the north edge, still 0.93 um short of scan_mode."""
    found = pin_rect(text, "tdo")
    x1, y1, x2, y2 = box(found[1])
    return text[:found.start(1)] + f"{x1 + 0.1:.3f} {y1:g} {x2 + 0.1:.3f} {y2:g}" + text[found.end(1):]


def grown_outline(text):
    """The die 0.054 um taller."""
    return re.sub(r"SIZE ([\d.]+) BY ([\d.]+) ;", lambda found: f"SIZE {found[1]} BY {float(found[2]) + 0.054:.3f} ;", text, count=1)


def obstruction_layer(text, layer):
    """The abstract split around the rectangles of one OBS layer: head, rectangles, tail."""
    found = re.search(rf"(^\s*OBS\s*\n(?:(?!^\s*END\b).)*?^\s*LAYER {layer} ;\n)((?:\s*RECT[^\n]*\n)+)", text, re.M | re.S)
    if not found:
        raise SystemExit(f"ERROR the abstract has no {layer} obstructions")
    return text[:found.end(1)], found[2], text[found.end(2):]


def box(line):
    return [float(value) for value in re.findall(r"-?[\d.]+", line)]


def strap_gone(text):
    """The largest M8 obstruction taken out."""
    head, rects, tail = obstruction_layer(text, "M8")
    lines = rects.splitlines(keepends=True)
    largest = max(lines, key=lambda line: (box(line)[2] - box(line)[0]) * (box(line)[3] - box(line)[1]))
    lines.remove(largest)
    return head + "".join(lines) + tail


def m8_gone(text):
    """Every M8 obstruction taken out, with its layer."""
    head, _, tail = obstruction_layer(text, "M8")
    return re.sub(r"\s*LAYER M8 ;\n$", "\n", head) + tail


def supply_column_gone(text):
    """The west VDD column taken out on M9: its straps in the pin and its obstruction."""
    pin = re.search(r"(PIN VDD\n(?:(?!END VDD\n).)*?LAYER M9 ;\n)((?:\s*RECT[^\n]*\n)+)", text, re.S)
    if not pin:
        raise SystemExit("ERROR VDD has no M9 straps")
    straps = pin[2].splitlines(keepends=True)
    west = min(box(line)[0] for line in straps)
    head, columns, tail = obstruction_layer(text, "M9")
    column = next((line for line in columns.splitlines(keepends=True) if box(line)[0] <= west < box(line)[2]), None)
    if column is None:
        raise SystemExit("ERROR no M9 obstruction holds the west VDD column")
    x1, x2 = box(column)[0], box(column)[2]
    kept = [line for line in straps if not x1 <= box(line)[0] < x2]
    spoiled = text[:pin.start(2)] + "".join(kept) + text[pin.end(2):]
    head, columns, tail = obstruction_layer(spoiled, "M9")
    return head + columns.replace(column, "", 1) + tail


def main():
    lef, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = lef.read_text()
    for name, spoil in (("swapped_pins", swapped_pins), ("moved_pin", moved_pin), ("grown_outline", grown_outline),
                        ("strap_gone", strap_gone), ("m8_gone", m8_gone), ("supply_column_gone", supply_column_gone)):
        spoiled = spoil(text)
        if spoiled == text:
            raise SystemExit(f"ERROR {name}: {lef} was left as it was")
        (out / f"bad_{name}.lef").write_text(spoiled)


main()
