#!/usr/bin/env python3
"""Turns an output port of a flat netlist's top module into a plain wire."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is no port of the module")
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"{port} has no single output declaration")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
