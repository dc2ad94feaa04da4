#!/usr/bin/env python3
"""Copy a sign-off run's power table with the switching power of the clock tree buffers left out of their totals."""

import csv
import os
import shutil
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_power.py RUN OUT")
    run, out = sys.argv[1:]
    os.makedirs(os.path.join(out, "power"), exist_ok=True)
    shutil.copy(os.path.join(run, "report.json"), os.path.join(out, "report.json"))

    spoiled = 0
    with open(os.path.join(run, "power", "instances.tsv"), newline="") as source, \
            open(os.path.join(out, "power", "instances.tsv"), "w", newline="") as target:
        rows = csv.reader(source, delimiter="\t")
        writer = csv.writer(target, delimiter="\t", lineterminator="\n")
        writer.writerow(next(rows))
        for row in rows:
            if row[0].startswith("clkbuf_"):
                row[5] = repr(float(row[2]) + float(row[4]))
                spoiled += 1
            writer.writerow(row)
    if not spoiled:
        sys.exit("ERROR no clock tree buffer in the power table")
    print(f"{spoiled} clock tree buffers without their switching power")


if __name__ == "__main__":
    main()
