#!/usr/bin/env python3
"""Writes netlist and chain file pairs that each break one scan chain, for the scan simulation to fail on."""

import argparse
import os
import re
import shutil


def instance_span(text, name):
    """Start and end of the statement that instantiates the named cell."""
    plain = re.sub(r"\\(.)", r"\1", name)
    escaped = re.escape(plain) if re.fullmatch(r"\w+", plain) else re.escape("\\" + plain) + " "
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{plain} is not in the netlist")
    return match.start(), match.end()


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not pin:
        raise SystemExit(f"{name} has no SI pin")
    return pin.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def read_chains(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    chains = {}
    for line in lines[1:]:
        chain, position, name = line.split()
        chains.setdefault(int(chain), {})[int(position)] = name
    return lines, chains


def write_case(out, case, netlist, chain_lines, note):
    folder = os.path.join(out, case)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "netlist.v"), "w") as stream:
        stream.write(netlist)
    with open(os.path.join(folder, "scan_chains.txt"), "w") as stream:
        stream.write("\n".join(chain_lines) + "\n")
    with open(os.path.join(folder, "case.txt"), "w") as stream:
        stream.write(note + "\n")
    print(f"{case}: {note}")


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

    # Link cut: the SI pin of a flop in mid-chain is left open
    chain, position = 3, len(chains[3]) // 2
    name = chains[chain][position]
    write_case(args.out, "cut", set_scan_input(text, name, ""), lines,
               f"chain {chain}: SI of position {position} ({name}) left open")

    # Two flops exchange places: the SI nets of both and of their successors
    # are permuted, so the chain keeps its length and inversion but no longer
    # holds the order that the chain file gives.
    chain, first, second = 5, 100, 300
    names = [chains[chain][p] for p in (first, first + 1, second, second + 1)]
    nets = [scan_input(text, name) for name in names]
    swapped = text
    for name, net in zip(names, (nets[2], nets[3], nets[0], nets[1])):
        swapped = set_scan_input(swapped, name, net)
    write_case(args.out, "swap", swapped, lines,
               f"chain {chain}: positions {first} and {second} exchanged")

    # Stuck output: the gate that drives scan_out loses its output and the
    # port is tied low
    chain = 15
    port = f"scan_out[{chain}]"
    driver = re.search(r"\.Y\(" + re.escape(port) + r"\)", text)
    if not driver:
        raise SystemExit(f"no cell output drives {port}")
    stuck = text[:driver.start()] + ".Y()" + text[driver.end():]
    stuck = re.sub(r"^endmodule", f" assign {port} = 1'b0;\nendmodule", stuck, count=1, flags=re.M)
    write_case(args.out, "stuck", stuck, lines, f"chain {chain}: {port} tied low")

    # Wrong length: the chain file leaves out the last flop of a chain
    chain = 0
    last = max(chains[chain])
    short = [line for line in lines if line.split()[:2] != [str(chain), str(last)]]
    write_case(args.out, "short", text, short,
               f"chain {chain}: the chain file lists {last} flops, the netlist has {last + 1}")


if __name__ == "__main__":
    main()
