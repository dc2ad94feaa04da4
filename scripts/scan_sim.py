#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist of guillemot_saq through every chain."""

import argparse
import glob
import os
import re
import subprocess
import sys

# The stitch states its inversion rule in the first line of the chain file.
POSITION_RULE = "position k holds the scan_in bit inverted when k is odd"
OUTPUT_RULE = "scan_out shows the last flop inverted"

KIT_SUFFIX = "_ASAP7_75t_R"
SEQUENTIAL = re.compile(r"^(DFF|SDF)")

# A flop's output moves 100 ps after its clock edge, so that a zero-delay
# clock tree of any depth cannot race the data of the next link.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLOP_DELAY = "#(0.1) "

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+): (pass|FAIL)(.*)$", re.M)
SUMMARY = re.compile(r"^SCAN (\d+) shifts, (\d+) chains passed, (\d+) failed$", re.M)


def fail(message):
    print(f"scan-sim: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_chains(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} has no header line with the inversion rule")
    header = " ".join(lines[0].split())
    if POSITION_RULE not in header or OUTPUT_RULE not in header:
        fail(f"{path} states an inversion rule this script does not know: {lines[0]!r}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number} is not 'chain position instance': {line!r}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    for chain, links in chains.items():
        if sorted(position for position, _ in links) != list(range(len(links))):
            fail(f"chain {chain} in {path} has gaps or repeats in its positions")
        chains[chain] = [name for _, name in sorted(links)]
    return chains


def netlist_instances(path):
    with open(path) as stream:
        text = stream.read()
    instances = {}
    connected = set()
    for master, name, empty in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
        if not empty:
            connected.add(master)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        fail(f"{path} has no scan_in bus")
    # taps, fillers and decaps have no pins in the netlist
    physical = set(instances.values()) - connected
    return instances, physical, int(width.group(1)) + 1


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_chain_header(path, chains, instances, chain_count):
    lengths = [len(chains[chain]) for chain in range(chain_count)]
    lines = [
        f"localparam int CHAIN_COUNT = {chain_count};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "localparam bit POSITION_INVERTS = 1'b1;",
        "localparam bit OUTPUT_INVERTS = 1'b1;",
        "",
        "task automatic check_positions(int shift);",
    ]
    for chain in range(chain_count):
        for position, name in enumerate(chains[chain]):
            # the chain file escapes brackets, the netlist does not
            plain = re.sub(r"\\(.)", r"\1", name)
            master = instances.get(plain)
            if master is None:
                fail(f"chain {chain} position {position}: {name} is not in the netlist")
            if not master.startswith("SDFH"):
                fail(f"chain {chain} position {position}: {name} is a {master}, not an SDFH scan flop")
            quoted = plain.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'  check_position({chain}, {position}, "{quoted}", '
                         f"dut.{verilog_name(plain)}.QN, shift);")
    lines.append("endtask")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_cell_models(out, kit_dir, own_cells, masters, physical):
    """Kit models renamed to each threshold voltage that the netlist uses."""
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not kit_files:
        fail(f"no kit cell models in {kit_dir}")
    kit_text = ""
    for path in kit_files:
        with open(path) as stream:
            kit_text += stream.read() + "\n"
    kit_cells = set(re.findall(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b", kit_text, re.M))

    # flop outputs delayed, module by module
    undelayed = []

    def delay_flops(match):
        body = match.group(0)
        if SEQUENTIAL.match(match.group(1)):
            body, count = FLOP_OUTPUT.subn(lambda line: f"{line.group(1)}buf {FLOP_DELAY}({line.group(2)}, "
                                                        f"{line.group(3)});", body)
            if count != 1:
                undelayed.append(match.group(1))
        return body
    kit_text = MODULE.sub(delay_flops, kit_text)
    if undelayed:
        fail(f"no single output buffer to delay in the kit models of {', '.join(undelayed)}")

    files = []
    suffixes = sorted({re.search(r"_ASAP7_75t_\w+$", master).group(0)
                       for master in masters if "_ASAP7_75t_" in master})
    for suffix in suffixes:
        path = os.path.join(out, f"cells{suffix}.v")
        with open(path, "w") as stream:
            stream.write(kit_text.replace(KIT_SUFFIX, suffix))
        files.append(path)

    with open(own_cells) as stream:
        own_modules = {match.group(1): match.group(0) for match in MODULE.finditer(stream.read())}
    missing = []
    extra = []
    for master in sorted(masters):
        if "_ASAP7_75t_" not in master:
            continue
        if master.rsplit("_ASAP7_75t_", 1)[0] in kit_cells:
            continue
        if master in own_modules:
            extra.append(own_modules[master])
        elif master in physical:
            extra.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    if extra:
        path = os.path.join(out, "cells_own.sv")
        with open(path, "w") as stream:
            stream.write("\n\n".join(extra) + "\n")
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of guillemot_saq")
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--own-cells", default="rtl/sim/asap7_cells.sv")
    parser.add_argument("--sram-model", default="rtl/sim/fakeram_256x128.sv")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--files", required=True, help="file list to write for the simulator")
    parser.add_argument("--run", required=True, help="simulator command that reads that file list")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    out = os.path.dirname(os.path.abspath(args.files))
    os.makedirs(out, exist_ok=True)
    for path in (args.netlist, args.chains, args.own_cells, args.sram_model, args.bench):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # inputs
    chains = read_chains(args.chains)
    instances, physical, chain_count = netlist_instances(args.netlist)
    if sorted(chains) != list(range(chain_count)):
        fail(f"chain file has chains {sorted(chains)}, the netlist has scan_in[{chain_count - 1}:0]")
    write_chain_header(os.path.join(out, "scan_chains.svh"), chains, instances, chain_count)
    models = write_cell_models(out, args.kit_models, args.own_cells, set(instances.values()), physical)
    with open(args.files, "w") as stream:
        stream.write("\n".join([f"+incdir+{out}", *models, os.path.abspath(args.sram_model),
                                os.path.abspath(args.netlist), os.path.abspath(args.bench)]) + "\n")

    # simulation
    log_path = os.path.join(out, "sim.log")
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(args.run, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s, see {log_path}")
    with open(log_path) as stream:
        log_text = stream.read()

    # results
    results = {int(chain): (int(length), verdict, rest)
               for chain, length, verdict, rest in RESULT.findall(log_text)}
    passed = 0
    failed = 0
    for chain in range(chain_count):
        length = len(chains[chain])
        if chain not in results:
            print(f"FAIL chain {chain}: no result in {log_path}")
            failed += 1
            continue
        reported, verdict, rest = results[chain]
        if reported != length or verdict != "pass":
            print(f"FAIL chain {chain} length {length}{rest}")
            failed += 1
        else:
            print(f"pass chain {chain} length {length}{rest}")
            passed += 1
    summary = SUMMARY.search(log_text)
    if not summary:
        print(f"FAIL the bench gave no summary, see {log_path}")
        failed += 1
    if status != 0:
        print(f"FAIL the simulator exited with {status}, see {log_path}")
        if failed == 0:
            failed = 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and status == 0 else 1)


if __name__ == "__main__":
    main()
