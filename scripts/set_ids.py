#!/usr/bin/env python3
"""Sets ID constants of a source tree to one literal, in place, so that two releases can be compared."""

import argparse
import json
import re
import sys
from pathlib import Path

LITERAL = re.compile(r"32'[hH][0-9a-fA-F_]+")


def declaration(name):
    return re.compile(r"\b(?:localparam|parameter)\b[^;=]*\b" + re.escape(name) + r"\s*=\s*([^;,)]+?)\s*[;,)]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", type=Path, help="folder with design.json and the sources it lists")
    parser.add_argument("value", help="32-bit literal, such as 32'h0000_0000")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    if not LITERAL.fullmatch(args.value):
        sys.exit(f"ERROR {args.value} is no 32-bit hex literal")

    design = args.tree / "design.json"
    if not design.is_file():
        sys.exit(f"ERROR no {design}")
    files = [args.tree / path for path in json.loads(design.read_text())["files"]]
    texts = {}
    for path in files:
        if not path.is_file():
            sys.exit(f"ERROR {path} is listed in {design} but missing")
        texts[path] = path.read_text()

    # Each name must be declared with a plain literal, once for each part
    # that the sources tell apart by a define, or a renamed or moved constant
    # would pass unseen. Every declaration is set.
    failed = False
    for name in args.names:
        found = [(path, match) for path, text in texts.items() for match in declaration(name).finditer(text)]
        if not found:
            print(f"ERROR {name} is not declared in {args.tree}")
            failed = True
            continue
        for path, match in reversed(found):
            old = match.group(1)
            if not LITERAL.fullmatch(old):
                print(f"ERROR {name} in {path} is {old}, not a 32-bit hex literal")
                failed = True
                continue
            text = texts[path]
            texts[path] = text[:match.start(1)] + args.value + text[match.end(1):]
            print(f"{name} in {path}: {old} set to {args.value}")
    if failed:
        sys.exit(1)

    for path, text in texts.items():
        if text != path.read_text():
            path.write_text(text)


if __name__ == "__main__":
    main()
