"""Sums the hold-buffer table of scripts/hold_classes.tcl by endpoint class and binding scene."""

import argparse
import collections
import csv
import re
import sys

SETUP_NEAR_PS = 60.0

# one hold column per scene of the repair steps
SCENES = ("fast", "slow", "shift_fast", "shift_slow", "capture_fast", "capture_slow")
COLUMNS = ("head", "buffers", "source", "sink_class", "sinks", "first_sink", "setup_slow", "setup_start", "setup_end",
           *(f"hold_{scene}" for scene in SCENES), "binding", "hold_start", "hold_end", "leaves", "end_cell")
CAPTURE_ONLY = "capture-only endpoints"


def bound_only_in_capture(row):
    """A hold path runs through the chain in a capture scene and in no other scene."""
    timed = [scene for scene in SCENES if row[f"hold_{scene}"] != "-"]
    return bool(timed) and all(scene.startswith("capture_") for scene in timed)


def endpoint_class(start, end, leaves="-", end_cell="-", capture_only=False):
    pin = end.rsplit("/", 1)[-1]
    if pin == "SI":
        if start.startswith("scan_in"):
            return "scan link, first"
        return {"one": "scan link, one leaf", "two": "scan link, two leaves"}.get(leaves, "scan link")
    if capture_only:
        return CAPTURE_ONLY
    if end_cell.startswith("ICG"):
        return "clock gate enable"
    if re.search(r"u_bank\d*\.|u_sram|sram", end) and pin not in ("D", "SI", "SE"):
        return "SRAM input"
    if re.search(r"u_cdc\.cfg_pend", end):
        return "crossing to cfg_pend"
    if re.search(r"u_cdc\.bus_stat_", end):
        return "crossing to bus_stat"
    if re.search(r"sync\.stage1", end):
        return "crossing to a synchronizer"
    if "/" not in start:
        port = re.sub(r"\[.*", "", start)
        return f"port input ({port})"
    return "register to register"


def read_table(path):
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"ERROR {path} lacks the columns {' '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                sys.exit(f"ERROR {path} line {number}: {len(reader.fieldnames)} fields expected")
            if not re.fullmatch(r"[1-9]\d*", row["buffers"]):
                sys.exit(f"ERROR {path} line {number}: cannot read the buffer count {row['buffers']!r}")
            if row["binding"] != "-" and row["binding"].removeprefix("hold_") not in SCENES:
                sys.exit(f"ERROR {path} line {number}: unknown binding scene {row['binding']!r}")
            rows.append(row)
    if not rows:
        sys.exit(f"ERROR {path} has no rows")
    return rows


def read_reference(path):
    """Counts by endpoint class from a table with the columns class, r17 and expected, after # comments."""
    counts = {}
    with open(path) as table:
        lines = table.readlines()
    comments = sum(1 for line in lines if line.startswith("#"))
    reader = csv.DictReader([line for line in lines if not line.startswith("#")], delimiter="\t")
    if reader.fieldnames != ["class", "r17", "expected"]:
        sys.exit(f"ERROR {path} must have the columns class, r17 and expected, not {reader.fieldnames}")
    for number, row in enumerate(reader, start=comments + 2):
        if None in row or None in row.values() or not all(re.fullmatch(r"\d+", row[key]) for key in ("r17", "expected")):
            sys.exit(f"ERROR {path} line {number}: cannot read the counts of {row}")
        if row["class"] in counts:
            sys.exit(f"ERROR {path}: class {row['class']!r} is listed twice")
        counts[row["class"]] = (int(row["r17"]), int(row["expected"]))
    if not counts:
        sys.exit(f"ERROR {path} has no classes")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--link-limit", type=int, help="most hold buffers allowed on scan links")
    parser.add_argument("--total-limit", type=int, help="most hold buffers allowed in all")
    parser.add_argument("--reference", help="table of R17's and the expected count by endpoint class")
    args = parser.parse_args()
    rows = read_table(args.table)
    reference = read_reference(args.reference) if args.reference else None
    buffers = collections.Counter()
    near = collections.Counter()
    near_paths = collections.Counter()
    total = 0
    for row in rows:
        if row["hold_end"] == "-":
            key = ("no hold path", "-")
        else:
            key = (endpoint_class(row["hold_start"], row["hold_end"], row["leaves"], row["end_cell"],
                                  bound_only_in_capture(row)),
                   row["binding"].removeprefix("hold_"))
        count = int(row["buffers"])
        total += count
        buffers[key] += count
        if row["setup_slow"] != "-" and float(row["setup_slow"]) < SETUP_NEAR_PS:
            near[key] += count
            near_paths[(row["setup_start"], re.sub(r"\[\d+\]", "[*]", row["setup_end"]))] += count
    print(f"{total} hold buffers in {len(rows)} chains")
    links = sum(count for key, count in buffers.items() if key[0].startswith("scan link"))
    print(f"{links} of them on scan links")
    capture = sum(count for key, count in buffers.items() if key[0] == CAPTURE_ONLY)
    print(f"{capture} of them on {CAPTURE_ONLY}")
    print(f"{'endpoint class':32} {'binding scene':14} {'buffers':>8} {'on setup paths under 60 ps':>28}")
    for key, count in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{key[0]:32} {key[1]:14} {count:8d} {near[key]:28d}")
    if reference is not None:
        measured = collections.Counter()
        for key, count in buffers.items():
            measured[key[0]] += count
        print(f"{'endpoint class':32} {'buffers':>8} {'R17':>8} {'expected':>8}")
        for name in sorted(set(measured) | set(reference), key=lambda name: -measured[name]):
            r17, expected = reference.get(name, ("-", "-"))
            print(f"{name:32} {measured[name]:8d} {r17:>8} {expected:>8}")
        sums = [sum(values[index] for values in reference.values()) for index in (0, 1)]
        print(f"{'all':32} {total:8d} {sums[0]:8d} {sums[1]:8d}")
    print("setup paths under 60 ps at SS through hold buffers (start, end, buffers):")
    for (start, end), count in near_paths.most_common(15):
        print(f"  {start} -> {end}: {count}")
    failed = False
    if args.link_limit is not None:
        verdict = "PASS" if links <= args.link_limit else "FAIL"
        print(f"{verdict} {links} hold buffers on scan links, at most {args.link_limit}")
        failed |= verdict == "FAIL"
    if args.total_limit is not None:
        verdict = "PASS" if total <= args.total_limit else "FAIL"
        print(f"{verdict} {total} hold buffers in all, at most {args.total_limit}")
        failed |= verdict == "FAIL"
    if failed:
        sys.exit(1)


main()
