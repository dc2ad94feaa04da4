#!/usr/bin/env python3
"""Copies an RTL file with the reset of one register taken out, for the reset simulation to fail on."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bad_reset.py SOURCE REGISTER COPY")
    source, register, copy = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()

    # The first assignment to the register inside a reset branch becomes a
    # null statement, so the branch stays legal with or without begin and end.
    assignment = re.compile(r"\b" + re.escape(register) + r"\s*<=\s*[^;]*;")
    for branch in re.finditer(r"if\s*\(\s*!\s*(rst_n|hresetn|trst_n)\s*\)", text):
        end = text.find("else", branch.end())
        found = assignment.search(text, branch.end(), end if end >= 0 else len(text))
        if found:
            text = text[:found.start()] + ";" + text[found.end():]
            break
    else:
        sys.exit(f"{source} has no reset of {register}")

    with open(copy, "w") as stream:
        stream.write(text)
    print(f"{copy}: {source} with the reset of {register} taken out")


if __name__ == "__main__":
    main()
