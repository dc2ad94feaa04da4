#!/usr/bin/env python3
"""Copy of a hold-buffer table whose scan links carry release 1.1's 3,222 buffers or more."""

import csv
import math
import sys

RELEASE_1_1_LINKS = 3222

source, target = sys.argv[1], sys.argv[2]
with open(source) as table:
    reader = csv.DictReader(table, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)
links = [row for row in rows if row["hold_end"].endswith("/SI")]
count = sum(int(row["buffers"]) for row in links)
if count == 0:
    sys.exit(f"{source} has no hold buffers on scan links to scale")
factor = math.ceil(RELEASE_1_1_LINKS / count)
for row in links:
    row["buffers"] = str(int(row["buffers"]) * factor)
with open(target, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{len(links)} scan-link rows scaled by {factor}, {count * factor} buffers")
