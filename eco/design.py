#!/usr/bin/env python3
"""Design file of the patched copy: design.json with its sources moved under the copy."""

import json
import sys

TREES = ("rtl/", "tb/", "model/", "doc/")
# Sign-off takes at most twelve bench runs, so the zero-target run joins
# the rate run.
RUNS = {"+test=rate": "+test=rate_zero_target"}


def moved(path, root):
    return f"{root}/{path}" if path.startswith(TREES) or path in ("rtl", "tb", "model", "doc") else path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py DESIGN_JSON COPY_ROOT")
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]
    bench["plusargs"] = [RUNS.get(run, run) for run in bench["plusargs"]]
    if not set(RUNS.values()) <= set(bench["plusargs"]):
        sys.exit("the design file has no run that the zero-target run can join")
    design["model"] = moved(design["model"], root)
    design["spec"] = moved(design["spec"], root)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
