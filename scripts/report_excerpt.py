#!/usr/bin/env python3
"""Short excerpt of a sign-off report.json: verdict, figures, and every check with its failed items."""

import json
import re
import sys

# Figures repeated by layer, mode or corner that the excerpt leaves out
DETAIL = re.compile(r"^(wire_length_|clock_arrival_|wire_capacitance_|(setup|hold)_slack_mbist_|bench_m|period_)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report_excerpt.py REPORT.json RUN_NAME")
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            sys.exit(f"{sys.argv[1]} has no '{key}'")

    lines = [f"# Excerpt of sign-off report.json, run {sys.argv[2]}, written by scripts/report_excerpt.py",
             f"verdict {report['verdict']} (signoff {report.get('version', '?')})"]
    for name, digest in sorted(report["inputs"].items()):
        if name.startswith("build/"):
            lines.append(f"input {name} sha256 {digest[:16]}")
    for name, value in report["figures"].items():
        if not DETAIL.match(name):
            lines.append(f"figure {name} {value:.6g}" if isinstance(value, float) else f"figure {name} {value}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"{check['status'].upper():7} {name}: {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"    {item['status']} {item['name']}: {item['text'][:200]}")
        if check["status"] not in ("pass", "n/a"):
            for note in check.get("notes", []):
                lines.append(f"    note: {note[:200]}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
