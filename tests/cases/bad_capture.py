#!/usr/bin/env python3
"""Writes netlists that each capture wrongly in scan mode, for the capture simulation to fail on."""

import argparse
import os
import re
import shutil

from bad_scan import instance_span, read_chains, scan_input, set_scan_input, write_case

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
KEYWORDS = {"module", "input", "output", "wire", "assign"}

# The dispatch's popped-block gate is closed in almost every random state,
# so its flops hold in the reference and load with the test enable tied.
GATE = "u_dispatch.u_pop_gate.u_cell"
SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND = 5, 100, 300
BANKS = 8
ENABLE_DEPTH = 4


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\((\\\S+\s|[^()])*\)", lambda _: f".{pin}({net})",
                               text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def read_cells(text):
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = plain(name)
    return cells, drivers


def scan_mode_nets(cells):
    """scan_mode and the nets that carry it through buffers."""
    nets = {"scan_mode"}
    grown = True
    while grown:
        grown = False
        for master, pins in cells.values():
            if master.startswith("BUF") and pins.get("A") in nets and pins.get("Y") not in nets:
                nets.add(pins["Y"])
                grown = True
    return nets


def enable_cells(cells, drivers, macro, mode_nets):
    """Cells in the fan-in of a macro's ce_in that read a scan_mode net."""
    found = set()
    frontier = [cells[macro][1]["ce_in"]]
    for _ in range(ENABLE_DEPTH):
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None:
                continue
            master, pins = cells[name]
            if master.startswith(("SDF", "DFF", "ICG")) or net in mode_nets:
                continue
            for pin, source in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if source in mode_nets:
                    found.add((name, pin))
                else:
                    following.append(source)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    lines, chains = read_chains(args.chains)
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    cells, drivers = read_cells(text)

    # Test enable tied high: the gate opens at the capture pulse whatever
    # its functional enable
    if GATE not in cells or not cells[GATE][0].startswith("ICG"):
        raise SystemExit(f"no clock gate {GATE} in {args.netlist}")
    write_case(args.out, "gate_test_enable", set_pin(text, GATE, "SE", "1'b1"), lines,
               f"{GATE} with its test enable tied high")

    # Two flops exchange places, so that both links into them and both out
    # of them are swapped. Positions of equal parity keep the shift itself
    # right, and only what the flops capture shows the exchange.
    names = [chains[SWAP_CHAIN][p] for p in (SWAP_FIRST, SWAP_FIRST + 1, SWAP_SECOND, SWAP_SECOND + 1)]
    nets = [scan_input(text, name) for name in names]
    swapped = text
    for name, net in zip(names, (nets[2], nets[3], nets[0], nets[1])):
        swapped = set_scan_input(swapped, name, net)
    write_case(args.out, "swapped_links", swapped, lines,
               f"chain {SWAP_CHAIN}: the flops at positions {SWAP_FIRST} and {SWAP_SECOND} exchanged")

    # Release 1.2's SRAM enable (tests/cases/sram_enable_1_2.patch): the cell
    # that cuts each bank's macro enable with scan_mode takes scan_en instead.
    mode_nets = scan_mode_nets(cells)
    macros = sorted(name for name, (master, _) in cells.items() if master.startswith("fakeram"))
    if len(macros) != BANKS:
        raise SystemExit(f"{len(macros)} SRAM macros in {args.netlist}, not {BANKS}")
    changed = text
    edits = set()
    for macro in macros:
        found = enable_cells(cells, drivers, macro, mode_nets)
        if len(found) != 1:
            raise SystemExit(f"{len(found)} cells cut the enable of {macro} with scan_mode, not one: {sorted(found)}")
        edits |= found
    if len(edits) != BANKS:
        raise SystemExit(f"the {BANKS} bank enables share their scan_mode cells: {sorted(edits)}")
    for name, pin in sorted(edits):
        changed = set_pin(changed, name, pin, "scan_en")
        print(f"sram_enable_1_2: {name}/{pin} takes scan_en")
    write_case(args.out, "sram_enable_1_2", changed, lines,
               f"the {BANKS} SRAM enables cut by scan_en instead of scan_mode, as in release 1.2")


if __name__ == "__main__":
    main()
