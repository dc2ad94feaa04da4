#!/usr/bin/env python3
"""Share of the flops behind a clock gate, by unit, in a synthesized or routed netlist."""

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unit_of(name):
    """First level of the hierarchy, with the lane index dropped."""
    name = name.lstrip("\\")
    top = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", top) if "." in name else "top"


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    flops = []
    gated_nets = set()
    buffers = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if FLOP.match(master):
            if "CLK" not in pins:
                raise SystemExit(f"ERROR flop {name} has no clock pin")
            flops.append((name, pins["CLK"]))
        elif GATE.match(master):
            gated_nets.add(pins.get("GCLK"))
        elif re.match(r"^(BUF|CKBUF|HB)\w*_ASAP7", master) and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = pins["A"]
        elif re.match(r"^(INV|CKINV)\w*_ASAP7", master) and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = "!" + pins["A"]
    return flops, gated_nets, buffers


def behind_gate(net, gated_nets, buffers):
    """Walk back through clock buffers to a gate's output; inverters end the walk."""
    seen = set()
    while net not in gated_nets:
        if net in seen or net not in buffers or buffers[net].startswith("!"):
            return False
        seen.add(net)
        net = buffers[net]
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-share", type=float, default=65.0, help="least share of gated flops, in percent")
    args = parser.parse_args()

    flops, gated_nets, buffers = read_netlist(args.netlist)
    if not flops:
        raise SystemExit(f"ERROR no flops found in {args.netlist}")
    total = Counter()
    gated = Counter()
    for name, clock in flops:
        unit = unit_of(name)
        total[unit] += 1
        if behind_gate(clock, gated_nets, buffers):
            gated[unit] += 1

    print(f"{'unit':<14} {'flops':>7} {'gated':>7} {'share':>7}")
    for unit in sorted(total, key=lambda name: -total[name]):
        print(f"{unit:<14} {total[unit]:>7} {gated[unit]:>7} {100.0 * gated[unit] / total[unit]:>6.1f}%")
    all_flops = sum(total.values())
    all_gated = sum(gated.values())
    share = 100.0 * all_gated / all_flops
    print(f"{'all':<14} {all_flops:>7} {all_gated:>7} {share:>6.1f}%")
    print(f"gates: {len(gated_nets)}")
    if share < args.min_share:
        print(f"FAIL {share:.1f}% of the flops are behind a clock gate, under {args.min_share:.1f}%")
        sys.exit(1)
    print(f"PASS {share:.1f}% of the flops are behind a clock gate, at least {args.min_share:.1f}%")


if __name__ == "__main__":
    main()
