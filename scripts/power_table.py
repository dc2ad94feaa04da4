#!/usr/bin/env python3
"""Power of a sign-off run by unit and class, in mW, from its per-instance table."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import lef_cells

UNITS = ["u_intake"] + [f"u_lane[{lane}]" for lane in range(8)] + [
    "u_gather", "u_decision", "u_ratectl", "u_predictor", "u_cdc", "u_ahb", "u_stats", "u_record",
    "u_dispatch", "u_tap", "u_mbist"]
OTHER = "tree and repair cells"
SRAM = "SRAM macros"
CLASSES = ("clock", "sequential", "combinational")
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw", "total": "power_mw"}
TOLERANCE = 0.01

# ASAP7 names its flops DFF and SDF, its latches DHL and DLL, and its clock gates ICG
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CREATE_CLOCK = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", re.M)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def unit_of(name):
    """First level of the name. Cells that an ECO copied into a unit keep the
    unit after the eco_ prefix."""
    first = name.split(".")[0] if "." in name else ""
    if first.startswith("eco_u_"):
        first = first[len("eco_"):]
    return first if first.startswith("u_") else OTHER


def read_lefs(lef_dir):
    cells = lef_cells.read_lefs(lef_dir)
    if not cells:
        fail(f"no LEF in {lef_dir}")
    return cells


def read_netlist(path):
    """Instances of a flat netlist: name, cell and the net on each pin."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body) if net.strip()}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def clock_ports(sdc):
    with open(sdc) as stream:
        ports = CREATE_CLOCK.findall(stream.read())
    if not ports:
        fail(f"{sdc}: no create_clock on a port")
    return ports


def clock_cells(instances, lefs, ports):
    """Cells with an output in a clock network: forward from the clock ports
    through every cell except registers and macros, as the timer propagates
    clocks."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in lefs[cell]["inputs"]:
                loads.setdefault(net, []).append(name)
    found = set()
    nets = list(ports)
    seen = set(nets)
    while nets:
        for name in loads.get(nets.pop(), []):
            cell, pins = instances[name]
            if name in found or REGISTER.match(cell) or lefs[cell]["class"] == "BLOCK":
                continue
            found.add(name)
            for pin, net in pins.items():
                if pin in lefs[cell]["outputs"] and net not in seen:
                    seen.add(net)
                    nets.append(net)
    return found


def classify(cell, name, clocks, lefs):
    if lefs[cell]["class"] == "BLOCK":
        return "macro"
    if name in clocks or CLOCK_GATE.match(cell):
        return "clock"
    if REGISTER.match(cell):
        return "sequential"
    return "combinational"


def read_run(run, netlist, lefs, ports, macro_mw):
    """Table of one run, checked against its report's class figures."""
    table_path = os.path.join(run, "power", "instances.tsv")
    report_path = os.path.join(run, "report.json")
    for path in (table_path, report_path, netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_path) as stream:
        figures = json.load(stream).get("figures", {})
    missing = [figure for figure in FIGURES.values() if not isinstance(figures.get(figure), (int, float))]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}")

    instances = read_netlist(netlist)
    for cell, _ in instances.values():
        if cell not in lefs:
            fail(f"{netlist}: cell {cell} is in no LEF")
    clocks = clock_cells(instances, lefs, ports)

    power = {}
    macro_count = {}
    seen = set()
    with open(table_path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table_path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{table_path}:{number}: {len(row)} columns")
            name, cell = row[0], row[1]
            try:
                total = float(row[5]) * 1e3
            except ValueError:
                fail(f"{table_path}:{number}: total {row[5]!r} is not a number")
            if not math.isfinite(total):
                fail(f"{table_path}:{number}: total {row[5]!r}")
            if name not in instances:
                # fill, decap and taps are not in the netlist and draw nothing here
                if total != 0.0:
                    fail(f"{table_path}:{number}: {name} draws {total:.6f} mW and is not in {netlist}")
                continue
            if instances[name][0] != cell:
                fail(f"{table_path}:{number}: {name} is {cell} here and {instances[name][0]} in {netlist}")
            seen.add(name)
            kind = classify(cell, name, clocks, lefs)
            if kind == "macro":
                unit = SRAM
                macro_count[cell] = macro_count.get(cell, 0) + 1
            else:
                unit = unit_of(name)
            power.setdefault(unit, dict.fromkeys(CLASSES + ("macro",), 0.0))[kind] += total
    absent = len(instances) - len(seen)
    if absent:
        fail(f"{absent} instances of {netlist} are not in {table_path}, so the netlist is not the run's")

    # Sign-off counts each SRAM at its own power plus the specified load
    for cell, count in macro_count.items():
        if cell not in macro_mw:
            fail(f"no macro_mw for {cell} in the power settings")
        power[SRAM]["macro"] += count * macro_mw[cell]

    sums = {kind: sum(row[kind] for row in power.values()) for kind in CLASSES + ("macro",)}
    sums["total"] = sum(sums.values())
    problems = []
    agreement = []
    for kind, figure in FIGURES.items():
        expected = figures[figure]
        difference = sums[kind] - expected
        agreement.append((kind, sums[kind], expected, difference))
        if abs(difference) > TOLERANCE * abs(expected) and abs(difference) > 1e-6:
            problems.append(f"{kind} {sums[kind]:.3f} mW against {figure} {expected:.3f} mW")
    return {"power": power, "agreement": agreement, "problems": problems, "clocks": len(clocks),
            "macros": macro_count}


def row_order(*tables):
    units = set()
    for table in tables:
        units.update(table)
    extra = sorted(units - set(UNITS) - {OTHER, SRAM})
    return [unit for unit in UNITS + extra + [OTHER] if unit in units], SRAM in units


def total_of(row):
    return sum(row.values())


def print_single(result):
    power = result["power"]
    units, has_sram = row_order(power)
    print(f"{'unit':<24}{'clock':>10}{'sequential':>12}{'combinational':>15}{'total':>10}")
    for unit in units:
        row = power[unit]
        print(f"{unit:<24}{row['clock']:>10.3f}{row['sequential']:>12.3f}{row['combinational']:>15.3f}"
              f"{total_of(row):>10.3f}")
    if has_sram:
        print(f"{SRAM:<24}{'':>10}{'':>12}{'':>15}{total_of(power[SRAM]):>10.3f}")
    sums = {kind: value for kind, value, _, _ in result["agreement"]}
    print(f"{'total':<24}{sums['clock']:>10.3f}{sums['sequential']:>12.3f}{sums['combinational']:>15.3f}"
          f"{sums['total']:>10.3f}")


def print_compare(before, after):
    units, has_sram = row_order(before["power"], after["power"])
    empty = dict.fromkeys(CLASSES + ("macro",), 0.0)
    columns = CLASSES + ("total",)
    print((f"{'':<24}" + "".join(f"{kind:^24}" for kind in columns)).rstrip())
    print(f"{'unit':<24}" + f"{'before':>8}{'after':>8}{'change':>8}" * len(columns))

    def line(label, old, new, kinds):
        cells = []
        for kind in columns:
            if kind in kinds:
                cells.append(f"{old[kind]:>8.3f}{new[kind]:>8.3f}{new[kind] - old[kind]:>+8.3f}")
            else:
                cells.append(f"{'':>24}")
        print(f"{label:<24}" + "".join(cells))

    def with_total(row):
        return dict(row, total=total_of(row))

    for unit in units:
        line(unit, with_total(before["power"].get(unit, empty)), with_total(after["power"].get(unit, empty)),
             columns)
    if has_sram:
        line(SRAM, with_total(before["power"].get(SRAM, empty)), with_total(after["power"].get(SRAM, empty)),
             ("total",))
    old = {kind: value for kind, value, _, _ in before["agreement"]}
    new = {kind: value for kind, value, _, _ in after["agreement"]}
    line("total", old, new, columns)


def print_agreement(label, result):
    print(f"\n{label}: class totals against the run's report")
    print(f"  {'class':<14}{'table':>10}{'report':>10}{'apart':>10}{'share':>9}")
    for kind, value, expected, difference in result["agreement"]:
        share = 100.0 * difference / expected if expected else 0.0
        print(f"  {kind:<14}{value:>10.3f}{expected:>10.3f}{difference:>+10.3f}{share:>+8.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist that the run signed off")
    parser.add_argument("--before", help="an earlier sign-off run, printed beside the first")
    parser.add_argument("--before-netlist", help="final netlist of the earlier run")
    parser.add_argument("--settings", default="signoff/guillemot_saq.limits.toml",
                        help="sign-off settings with [power] macro_mw")
    parser.add_argument("--clocks", default="constraints/clocks.sdc", help="SDC that creates the clocks")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()
    if args.before and not args.before_netlist:
        fail("--before needs --before-netlist")

    for path in (args.settings, args.clocks):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(args.settings, "rb") as stream:
        macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    lefs = read_lefs(args.lef_dir)
    ports = clock_ports(args.clocks)

    after = read_run(args.run, args.netlist, lefs, ports, macro_mw)
    runs = [(args.run, after)]
    if args.before:
        before = read_run(args.before, args.before_netlist, lefs, ports, macro_mw)
        runs = [(f"before, {args.before}", before), (f"after, {args.run}", after)]
        print(f"Power by unit and class (mW), before {args.before}, after {args.run}\n")
        print_compare(before, after)
    else:
        print(f"Power by unit and class (mW), {args.run}\n")
        print_single(after)

    for label, result in runs:
        counted = ", ".join(f"{count} x {cell} at its own power plus {macro_mw[cell]} mW"
                            for cell, count in sorted(result["macros"].items()))
        print(f"\n{label}: {result['clocks']} cells on clock nets from {', '.join(ports)}; SRAM: {counted}")
        print_agreement(label, result)

    failed = False
    for label, result in runs:
        for problem in result["problems"]:
            print(f"FAIL {label}: {problem}, more than {100 * TOLERANCE:.0f}% apart")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
