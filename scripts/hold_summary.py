"""Sums the hold-buffer table of scripts/hold_classes.tcl by endpoint class and binding scene."""

import argparse
import collections
import csv
import re
import sys

SETUP_NEAR_PS = 60.0


def endpoint_class(start, end, leaves="-", end_cell="-"):
    pin = end.rsplit("/", 1)[-1]
    if end_cell.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        if start.startswith("scan_in"):
            return "scan link, first"
        return {"one": "scan link, one leaf", "two": "scan link, two leaves"}.get(leaves, "scan link")
    if re.search(r"u_bank\d*\.|u_sram|sram", end) and pin not in ("D", "SI", "SE"):
        return "SRAM input"
    if re.search(r"sync\.stage1|u_cdc\.cfg_pend|u_cdc\.bus_stat_", end):
        return "crossing"
    if "/" not in start:
        port = re.sub(r"\[.*", "", start)
        return f"port input ({port})"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--link-limit", type=int, help="most hold buffers allowed on scan links")
    args = parser.parse_args()
    path = args.table
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"{path} has no rows")
    buffers = collections.Counter()
    near = collections.Counter()
    near_paths = collections.Counter()
    total = 0
    for row in rows:
        if row["hold_end"] == "-":
            key = ("no hold path", "-")
        else:
            key = (endpoint_class(row["hold_start"], row["hold_end"], row.get("leaves", "-"), row.get("end_cell", "-")),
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
    print(f"{'endpoint class':32} {'binding scene':14} {'buffers':>8} {'on setup paths under 60 ps':>28}")
    for key, count in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{key[0]:32} {key[1]:14} {count:8d} {near[key]:28d}")
    print("setup paths under 60 ps at SS through hold buffers (start, end, buffers):")
    for (start, end), count in near_paths.most_common(15):
        print(f"  {start} -> {end}: {count}")
    if args.link_limit is not None:
        verdict = "PASS" if links <= args.link_limit else "FAIL"
        print(f"{verdict} {links} hold buffers on scan links, at most {args.link_limit}")
        if verdict == "FAIL":
            sys.exit(1)


main()
