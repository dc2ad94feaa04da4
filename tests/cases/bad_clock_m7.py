#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one clock net given a short M7 segment."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_clock_m7.py ROUTED_DEF BAD_DEF")
    text = open(sys.argv[1]).read()
    nets = text.index("\nNETS ")
    match = re.compile(r"\n    - (\S+) [^;]*?\+ USE CLOCK[^;]*?\+ ROUTED (M\d) \( (\d+) (\d+) \)", re.S).search(text, nets)
    if match is None:
        sys.exit("no routed clock net found")
    name, x, y = match.group(1), int(match.group(3)), int(match.group(4))
    segment = f"+ ROUTED M7 ( {x} {y} ) ( {x + 400} * )\n      NEW {match.group(2)} "
    start = match.start(2) - len("+ ROUTED ")
    bad = text[:start] + segment + text[match.start(2) + len(match.group(2)) + 1:]
    open(sys.argv[2], "w").write(bad)
    print(f"bad_clock_m7: {name} given M7 from ({x}, {y})")


if __name__ == "__main__":
    main()
