"""Holds the revision tie cells of a placed or routed DEF to their pairs, their loads and the expected ID bits."""

import argparse
import math
import os
import re
import sys


from layout_check import default_lefs, failures, read_def, report


# Field, wrapper instance, register and the register bit of the wrapper's bit 0
FIELDS = {
    "id": ("u_ahb.u_id_revision", "ID", 12),
    "version": ("u_tap.u_version", "IDCODE", 28),
}
BITS = 4
CELLS = {"u_high": "TIEHI", "u_low": "TIELO"}
TIE = re.compile(r"^TIE(HI|LO)")

# The unloaded cell is set against its twin after global placement, and
# legalization moves it a few sites at most. 3 um centre to centre is about
# ten such cells apart, so a partner that the placer carried off fails.
PAIR_DISTANCE_UM = 3.0

def plain(name):
    return name.replace("\\", "")


def cell_name(field, bit, cell):
    return f"{FIELDS[field][0]}.g_bit[{bit}].{cell}"


def read_netlist(path):
    """Instances of a flat netlist as name: (cell, {pin: net})."""
    if not os.path.isfile(path):
        report(False, "inputs", f"netlist {path!r} is missing")
        return None
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for part in text.split(";"):
        words = part.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = statement.match(part)
        if words[0] == "assign" or not match:
            report(False, "inputs", f"{path}: statement not read: {part.strip()[:80]}")
            return None
        cell, name, body = match.groups()
        instances[plain(name)] = (cell, {pin_name: plain(net.strip()) for pin_name, net in pin.findall(body)
                                         if net.strip()})
    if not instances:
        report(False, "inputs", f"{path}: no instances")
        return None
    return instances


def synthesis_loads(instances):
    """For each revision bit, the pins of each load instance on either of its
    cells' nets, and for every instance the pins on any tie cell's net."""
    tie_nets = {}
    for name, (cell, pins) in instances.items():
        if TIE.match(cell):
            for net in pins.values():
                tie_nets[net] = name
    tied = {}
    by_tie = {}
    for name, (cell, pins) in instances.items():
        if TIE.match(cell):
            continue
        for pin_name, net in pins.items():
            if net in tie_nets:
                tied[name] = tied.get(name, 0) + 1
                by_tie.setdefault(tie_nets[net], {}).setdefault(name, []).append(pin_name)
    loads = {}
    for field in FIELDS:
        for bit in range(BITS):
            found = {}
            for cell in CELLS:
                for name, pins in by_tie.get(cell_name(field, bit, cell), {}).items():
                    found[name] = found.get(name, 0) + len(pins)
            loads[(field, bit)] = found
    return loads, tied


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def net_loads(inst):
    """Input pins and ports on the net of a tie cell's output."""
    output = inst.getFirstOutput()
    net = output.getNet() if output is not None else None
    if net is None:
        return None, [], []
    pins = [iterm for iterm in net.getITerms() if iterm.getInst().getId() != inst.getId()]
    return net, pins, [term.getName() for term in net.getBTerms()]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def find(block, name):
    return block.findInst(name.replace("[", "\\[").replace("]", "\\]")) or block.findInst(name)


def check_bit(block, field, bit, reference, tied):
    """Value of one bit as its loaded cell gives it, or None where no single
    cell is loaded, and whether the bit passes."""
    wrapper, register, base = FIELDS[field]
    label = f"{register}[{base + bit}]"
    dbu = block.getDefUnits()
    problems = []
    insts = {}
    for cell, kind in CELLS.items():
        name = cell_name(field, bit, cell)
        inst = find(block, name)
        if inst is None:
            problems.append(f"{cell} is missing")
            continue
        if not inst.getMaster().getName().startswith(kind):
            problems.append(f"{cell} is a {inst.getMaster().getName()}, not a {kind}")
        if not inst.isPlaced():
            problems.append(f"{cell} is not placed")
        insts[cell] = inst

    loaded = {}
    for cell, inst in insts.items():
        net, pins, ports = net_loads(inst)
        if ports:
            problems.append(f"{cell} drives the port {ports[0]}")
        if pins:
            loaded[cell] = (net, pins)
    value = None
    summary = "no cell of the pair is loaded" if not loaded else "both cells of the pair are loaded"
    single = len(loaded) == 1
    if single:
        (cell, (net, pins)), = loaded.items()
        value = 1 if cell == "u_high" else 0
        loads = ", ".join(sorted(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"
                                 for iterm in pins))
        summary = f"{value} from {cell} on {plain(net.getName())} to {loads}"
    else:
        cell, pins = None, []

    # Loads against the bit's read logic in synthesis
    on_net = {}
    for iterm in pins:
        name = plain(iterm.getInst().getName())
        on_net[name] = on_net.get(name, 0) + 1
    for name in sorted(set(on_net) - set(reference)):
        problems.append(f"{name} is on the net of {cell} but reads no revision bit in synthesis")
    for name, count in sorted(reference.items()):
        if cell is not None and on_net.get(name, 0) != count:
            problems.append(f"{name} has {on_net.get(name, 0)} inputs on the net of {cell}, "
                            f"{count} in synthesis")
        inst = find(block, name)
        if inst is None:
            problems.append(f"{name}, a load in synthesis, is missing")
            continue
        others = []
        for iterm in inst.getITerms():
            source = driver(iterm.getNet()) if iterm.isInputSignal() else None
            if (source is not None and TIE.match(source.getMaster().getName())
                    and not plain(source.getName()).startswith(wrapper + ".")):
                others.append(f"{iterm.getMTerm().getName()} from {plain(source.getName())}")
        if len(others) > tied.get(name, 0) - count:
            problems.append(f"{name} takes {', '.join(others)}, more pins from tie cells outside "
                            f"the pair than the {tied.get(name, 0) - count} of synthesis")

    if cell is not None:
        partner = next(other for other in CELLS if other != cell)
        if partner in insts:
            (x1, y1), (x2, y2) = centre(insts[cell]), centre(insts[partner])
            distance = math.hypot(x1 - x2, y1 - y2) / dbu
            summary += f"; {partner} unloaded, {distance:.2f} um away"
            if distance > PAIR_DISTANCE_UM:
                problems.append(f"beyond the {PAIR_DISTANCE_UM} um limit")
    ok = single and not problems
    report(ok, f"revision {label}", "; ".join([summary] + problems))
    return value, ok


def parse_expectations(texts):
    expected = {}
    for text in texts or []:
        match = re.fullmatch(r"(\w+)=(0x[0-9a-fA-F]+|\d+)", text)
        if not match or match.group(1) not in FIELDS:
            report(False, "inputs", f"--expect {text} is not {'|'.join(FIELDS)}=VALUE")
            continue
        value = int(match.group(2), 0)
        if value >= 1 << BITS:
            report(False, "inputs", f"--expect {text} does not fit {BITS} bits")
            continue
        expected[match.group(1)] = value
    for field in FIELDS:
        if field not in expected:
            report(False, "inputs", f"no expected value for {field} (--expect {field}=VALUE)")
    return expected


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="run as: openroad -python -exit scripts/revision_cells.py "
        "--def P.def --netlist S.v --expect id=0x0 --expect version=0x7; any miss or "
        "unreadable input exits 1")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True,
                        help="synthesized netlist, which names each revision bit's read logic")
    parser.add_argument("--expect", action="append", help="field=value, for id and version")
    parser.add_argument("--lef", action="append", help="LEF files, technology first")
    args = parser.parse_args(sys.argv[1:])

    expected = parse_expectations(args.expect)
    lefs = args.lef or default_lefs()
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    for lef in missing:
        report(False, "inputs", f"LEF {lef} is missing")
    instances = read_netlist(args.netlist)
    block = read_def([lef for lef in lefs if lef not in missing], args.def_path)
    if block is None or instances is None:
        sys.exit(1)

    # Every revision cell of synthesis and of the layout is one of the pairs
    named = {cell_name(field, bit, cell) for field in FIELDS for bit in range(BITS) for cell in CELLS}
    prefixes = tuple(wrapper + "." for wrapper, _, _ in FIELDS.values())
    for source, names in (("synthesis", set(instances)),
                          ("layout", {plain(inst.getName()) for inst in block.getInsts()})):
        extra = sorted(name for name in names if name.startswith(prefixes) and name not in named)
        absent = sorted(named - names)
        pairs = len(FIELDS) * BITS - len({name.rsplit(".", 1)[0] for name in absent})
        report(not extra and not absent, f"revision pairs in {source}",
               f"{pairs} of {len(FIELDS) * BITS} pairs whole" +
               (f"; missing {', '.join(absent[:4])}" if absent else "") +
               (f"; other cells {', '.join(extra[:4])}" if extra else ""))
    loads, tied = synthesis_loads(instances)
    for (field, bit), found in loads.items():
        if not found:
            report(False, f"revision {FIELDS[field][1]}[{FIELDS[field][2] + bit}]",
                   "no load on either cell in synthesis")

    for field, (wrapper, register, base) in FIELDS.items():
        values = [check_bit(block, field, bit, loads[(field, bit)], tied)[0] for bit in range(BITS)]
        if None in values:
            report(False, f"revision {field}", f"{register}[{base + BITS - 1}:{base}] cannot be read")
            continue
        value = sum(bit_value << bit for bit, bit_value in enumerate(values))
        if field in expected:
            report(value == expected[field], f"revision {field}",
                   f"{register}[{base + BITS - 1}:{base}] reads 0x{value:x}, expected 0x{expected[field]:x}")

    print(f"{len(failures)} failed" if failures else "revision checks passed")
    sys.exit(1 if failures else 0)


main()
