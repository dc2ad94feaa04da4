#!/usr/bin/env python3
"""Holds a part's design list, sign-off level and build folder to the part that the constraints name."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

failed = False


def verdict(ok, message):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} part {message}")
    failed = failed or not ok


def part_periods(sdc):
    match = re.search(r"^set saq_part_periods \{([^}]*)\}", sdc.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"FAIL part: no saq_part_periods in {sdc}")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/part.sdc"))
    args = parser.parse_args()

    periods = part_periods(args.sdc)
    if args.part not in periods:
        sys.exit(f"FAIL part: {args.part} is not one of {', '.join(periods)} in {args.sdc}")
    period_ns = periods[args.part] / 1000
    design = json.loads(args.design.read_text())
    config = tomllib.loads(args.config.read_text())

    # design list
    define = f"SAQ_{args.part.upper()}"
    defines = design.get("defines") or []
    verdict(defines == [define], f"{args.part} define: {args.design} names {defines}, expected [{define}]")
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    listed = [(clock.get("period_ns"), clock.get("target_ns")) for clock in clocks]
    verdict(listed == [(period_ns, period_ns)],
            f"{args.part} period: {args.design} gives clk_core {listed}, {args.sdc} {period_ns} ns")

    # sign-off level
    verdict(Path(config.get("design", "")) == args.design,
            f"{args.part} level: {args.config} reads {config.get('design')}, expected {args.design}")
    modes = config.get("mode", [])
    wrong = [mode.get("name") for mode in modes if mode.get("vars", {}).get("SAQ_PART") != args.part]
    verdict(modes and not wrong,
            f"{args.part} modes: {len(modes)} in {args.config}, SAQ_PART other than {args.part} in {wrong or 'none'}")
    files = list(config.get("files", {}).values()) + [item.get("built", "") for item in config.get("rebuilt", [])]
    outside = [path for path in files if not path.startswith(args.build.rstrip("/") + "/")]
    verdict(files and not outside, f"{args.part} files: {len(files)} in {args.config}, outside {args.build}: {outside or 'none'}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
