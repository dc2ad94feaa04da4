#!/usr/bin/env python3
"""Copy of a hold-buffer table with one buffer more than a limit, the last of them on a chain bound only in capture."""

import csv
import sys

source, target, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as table:
    reader = csv.DictReader(table, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)
scenes = [field for field in fields if field.startswith("hold_") and field not in ("hold_start", "hold_end")]
if "hold_capture_fast" not in scenes:
    sys.exit(f"{source} has no capture scenes")
links = [row for row in rows if row["hold_end"].endswith("/SI")]
others = [row for row in rows if not row["hold_end"].endswith("/SI")]
template = next((row for row in others if row["hold_end"] not in ("-", "")), None)
if template is None:
    sys.exit(f"{source} has no hold path off the scan links to copy")

# The scan links stay whole. Chains off them are left out where the table
# is already over the limit, so that the added chain always decides it.
kept = list(links)
total = sum(int(row["buffers"]) for row in links)
for row in others:
    if total + int(row["buffers"]) <= limit:
        kept.append(row)
        total += int(row["buffers"])

# The added chain keeps the template's path and slack, but only capture times it.
added = max(1, limit + 1 - total)
chain = dict(template, head="bad_capture_hold", buffers=str(added), binding="hold_capture_fast",
             setup_slow="-", setup_start="-", setup_end="-")
slack = min(float(template[scene]) for scene in scenes if template[scene] != "-")
for scene in scenes:
    chain[scene] = f"{slack:.1f}" if scene.startswith("hold_capture_") else "-"
kept.append(chain)

with open(target, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(kept)
print(f"{len(rows) + 1 - len(kept)} chains left out and a chain bound only in capture added, "
      f"{total + added} buffers in all")
