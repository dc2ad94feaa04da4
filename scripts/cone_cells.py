#!/usr/bin/env python3
"""Cell functions in the fan-in cones of named registers of a flat netlist."""

import argparse
import collections
import fnmatch
import os
import re
import sys

import lef_cells

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# First match wins, so the narrow names come before the wide ones.
FUNCTIONS = [
    ("inverter", r"(INV|CKINV)"),
    ("buffer", r"(BUF|HB\d)"),
    ("tie", r"TIE(HI|LO)"),
    ("NAND2", r"NAND2x"),
    ("NOR2", r"NOR2x"),
    ("AND2, OR2", r"(AND2|OR2)x"),
    ("AND3, OR3", r"(AND3|OR3)x"),
    ("NAND3, NOR3", r"(NAND3|NOR3)x"),
    ("4 or 5 inputs", r"(AND4|AND5|OR4|OR5|NAND4|NAND5|NOR4|NOR5)x"),
    ("AOI21, OAI21", r"(AOI21|OAI21)x"),
    ("AOI22, OAI22", r"(AOI22|OAI22)x"),
    ("other AOI, OAI", r"(AOI\d|OAI\d|A2O1A1|O2A1O1)"),
    ("AO21, OA21", r"(AO21|OA21)x"),
    ("AO22, OA22", r"(AO22|OA22)x"),
    ("other AO, OA", r"(AO|OA)\d"),
    ("XOR2, XNOR2", r"(XOR2|XNOR2)x"),
    ("majority", r"MAJI?x"),
    ("adder", r"(FA|HA)x"),
    ("flop", r"(DFF|SDF)"),
    ("latch", r"(DHL|DLL)x"),
    ("clock gate", r"ICG"),
]
SEQUENTIAL = {"flop", "latch", "clock gate"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def function_of(master):
    for name, pattern in FUNCTIONS:
        if re.match(pattern, master):
            return name
    return "other"


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def register_name(instance):
    """The RTL register behind a flop, without synthesis's $_DFF suffix."""
    return instance.split("$")[0]


def read_netlist(path):
    """Instances, input port bits and assigns of a one-module netlist."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = tokens.count("module")
    if modules != 1:
        fail(f"{path} holds {modules} modules, and only a flat netlist of one module is read")

    statements = [[]]
    for token in tokens:
        if token == ";":
            statements.append([])
        elif token != "endmodule":
            statements[-1].append(token)

    instances = {}
    inputs = set()
    widths = {}
    aliases = []
    for number, words in enumerate(statements):
        if not words or words[0] == "module":
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            rest = words[1:]
            if rest[:1] == ["["]:
                span = (min(int(rest[1]), int(rest[3])), max(int(rest[1]), int(rest[3])))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = net_name(word)
                if span is not None:
                    widths[name] = span
                if keyword == "input":
                    if span is None:
                        inputs.add(name)
                    else:
                        inputs.update(f"{name}[{bit}]" for bit in range(span[0], span[1] + 1))
            continue
        if keyword == "assign":
            if "=" not in words:
                fail(f"statement {number} is an assign that is not read: {' '.join(words)[:120]}")
            split = words.index("=")
            left, right = parse_nets(words[1:split], widths), parse_nets(words[split + 1:], widths)
            if len(left) != len(right):
                fail(f"statement {number} assigns {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"statement {number} is not read: {' '.join(words)[:120]}")
        master, name = words[0], net_name(words[1])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"instance {name} has a connection that is not read (positional or malformed)")
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[words[position + 1]] = parse_nets(words[position + 3:end], widths)
            position = end + 1
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (master, pins)
    return instances, inputs, aliases


def parse_nets(words, widths):
    """Bits of a connection, most significant first; constant bits are None."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif "'" in word:
            bits.extend([None] * int(word.split("'")[0]))
            position += 1
        elif words[position + 1:position + 2] == ["["]:
            name = net_name(word)
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{name}[{int(words[position + 2])}]")
                position += 4
        else:
            name = net_name(word)
            if name in widths:
                low, high = widths[name]
                bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
            else:
                bits.append(name)
            position += 1
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", required=True,
                        help="register name pattern, * and ? as wildcards, e.g. 'u_decision.segments[*]'")
    parser.add_argument("--pins", default="D", help="register input pins whose fan-in is traced, comma-separated")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--cells", action="store_true", help="also count the cone by cell master")
    arguments = parser.parse_args()

    lefs = lef_cells.read_lefs(arguments.lef_dir)
    if not lefs:
        fail(f"no LEF in {arguments.lef_dir}")
    instances, inputs, aliases = read_netlist(arguments.netlist)

    # Drivers of every net
    drivers = {}
    unknown = sorted({master for master, _ in instances.values() if master not in lefs})
    if unknown:
        fail(f"{len(unknown)} masters have no LEF, so their outputs are unknown: {', '.join(unknown[:8])}")
    for name, (master, pins) in instances.items():
        for pin in lefs[master]["outputs"]:
            for net in pins.get(pin, []):
                if net is None:
                    continue
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    for left, right in aliases:
        if left in drivers:
            fail(f"net {left} is both assigned and driven by {drivers[left][0]}")
        drivers[left] = ("assign", right)

    def is_register(name):
        return function_of(instances[name][0]) in SEQUENTIAL

    def is_macro(name):
        return lefs[instances[name][0]]["class"].startswith("BLOCK")

    # Start points
    trace_pins = [pin for pin in arguments.pins.split(",") if pin]
    starts = collections.OrderedDict()
    for pattern in arguments.register:
        regex = re.compile(fnmatch.translate(pattern.replace("[", "[[]")))
        matched = sorted(name for name in instances if is_register(name) and regex.match(register_name(name)))
        if not matched:
            fail(f"no register matches {pattern}")
        starts[pattern] = matched

    cone = set()
    boundary = collections.Counter()
    boundary_registers = set()
    per_pattern = {}
    for pattern, registers in starts.items():
        own = set()
        stack = []
        for register in registers:
            master, pins = instances[register]
            present = [pin for pin in trace_pins if pin in pins]
            if not present:
                fail(f"register {register} ({master}) has none of the pins {arguments.pins}")
            for pin in present:
                stack.extend(pins[pin])
        seen = set()
        while stack:
            net = stack.pop()
            if net is None:
                boundary["constant"] += 1
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                boundary["input port"] += 1
                continue
            if net not in drivers:
                fail(f"net {net} in the cone of {pattern} has no driver")
            driver, pin = drivers[net]
            if driver == "assign":
                stack.append(pin)
                continue
            if is_register(driver):
                boundary_registers.add(driver)
                continue
            if is_macro(driver):
                boundary["macro output"] += 1
                continue
            if driver in own:
                continue
            own.add(driver)
            master, pins = instances[driver]
            for input_pin in lefs[master]["inputs"]:
                stack.extend(pins.get(input_pin, []))
        per_pattern[pattern] = own
        cone |= own

    functions = collections.Counter(function_of(instances[name][0]) for name in cone)
    total = sum(functions.values())
    registers = sum(len(names) for names in starts.values())
    print(f"Fan-in cones of {registers} registers in {arguments.netlist}, traced from pin {arguments.pins}")
    print("and stopped at registers, input ports and macros.")
    print()
    width = max(len(pattern) for pattern in starts)
    for pattern, names in starts.items():
        print(f"  {pattern:<{width}}  {len(names):5d} {'register ' if len(names) == 1 else 'registers'}  "
              f"{len(per_pattern[pattern]):6d} cells")
    print()
    print(f"{'function':<16} {'cells':>6} {'share':>6}")
    for name, _ in FUNCTIONS + [("other", "")]:
        if functions[name]:
            print(f"{name:<16} {functions[name]:6d} {100.0 * functions[name] / total:5.1f}%")
    print(f"{'total':<16} {total:6d} {100.0:5.1f}%")
    print()
    print(f"boundary: {len(boundary_registers)} registers, {boundary['input port']} input port bits, "
          f"{boundary['macro output']} macro outputs, {boundary['constant']} constants")
    if arguments.cells:
        print()
        masters = collections.Counter(instances[name][0] for name in cone)
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {master:<28} {count:6d}  {function_of(master)}")


if __name__ == "__main__":
    main()
