#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and the cells that rebuild their cones in the routed database.

Both netlists are simulated on the same random values at registers, macros
and ports. An input of a register or macro, or an output port, whose values
differ is changed; one whose values agree on every vector is taken as
unchanged, which only an equivalence check of the result proves. Each
changed cone is copied from the patched netlist down to the first net that
the routed database already carries. Nets are matched by a key built from
the cells that drive them, cut at registers, macros and ports, in which
sizes, threshold flavors, buffers and inverter pairs make no difference, so
two nets with the same key carry the same function.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|/\*.*?\*/|//[^\n]*|(\S)", re.S)
SIZE = re.compile(r"^(.+?)x(p?\d+\w*)_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ)$")
TRANSPARENT = re.compile(r"^(BUF|HB\d|CKBUF)$")


def compile_function(expression):
    """Python function of a Liberty expression on words of bits: pins by name, mask of all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = alternative()
            if take() != ")":
                raise ValueError(expression)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternative():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = alternative()
    if position != len(tokens):
        raise ValueError(expression)
    return eval(f"lambda pins, mask: {code}")


class Library:
    """Pin directions and widths from LEF, and the cells that hold state from Liberty."""

    def __init__(self, lefs, liberties):
        self.pins = defaultdict(dict)
        self.blocks = set()
        for path in lefs:
            self.read_lef(path)
        self.sequential = set()
        self.functions = {}
        for path in liberties:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    match = re.match(r"^(.*)\[(\d+)\]$", pin)
                    base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
                    entry = self.pins[macro].setdefault(base, {"direction": words[1], "width": 0, "bus": False})
                    if bit is not None:
                        entry["bus"] = True
                        entry["width"] = max(entry["width"], bit + 1)
                    else:
                        entry["width"] = 1
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = re.split(r"\n\s*cell\s*\(\s*\"?", text)
        for chunk in cells[1:]:
            name = re.match(r"([^\"\)\s]+)", chunk).group(1)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk) or "clock_gating_integrated_cell" in chunk:
                self.sequential.add(name)
                continue
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", chunk))
            for index, match in enumerate(pins):
                end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk[match.end():end])
                if function:
                    self.functions.setdefault(name, {})[match.group(1)] = compile_function(function.group(1))

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if master not in self.pins or base not in self.pins[master]:
            sys.exit(f"ERROR: no pin {pin} on {master} in the LEF files")
        return self.pins[master][base]["direction"]

    def is_boundary(self, master):
        return master in self.sequential or master in self.blocks


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


class Netlist:
    """A flat structural Verilog netlist: cells, their pins and nets."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.ranges = {}
        with open(path) as stream:
            self.tokens = [next(group for group in match.groups() if group is not None)
                           for match in TOKEN.finditer(stream.read()) if any(match.groups())]
        self.position = 0
        self.parse()
        del self.tokens
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"ERROR: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            sys.exit(f"ERROR: expected '{token}' in the netlist, found '{found}'")

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.take()
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "endmodule":
                continue
            elif token == "assign":
                sys.exit("ERROR: assign statements are not expected in a mapped netlist")
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.take()
            if width:
                self.ranges[name] = width
            bits = self.bus_bits(name) if width else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            token = self.take()
            if token == ";":
                return

    def bus_bits(self, name):
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def reference(self):
        name = self.take()
        if re.match(r"^\d+'", name):
            sys.exit(f"ERROR: constant {name} in the netlist; constants are expected as tie cells")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bus_bits(name)
        return [name]

    def instance(self, master):
        if self.peek() == "#":
            sys.exit(f"ERROR: parameters on a {master} cell")
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            nets = []
            if self.peek() == "{":
                self.take()
                while self.peek() != "}":
                    nets.extend(self.reference())
                    if self.peek() == ",":
                        self.take()
                self.take()
            elif self.peek() != ")":
                nets = self.reference()
            self.expect(")")
            if self.peek() == ",":
                self.take()
            if not nets:
                continue
            entry = self.library.pins.get(master, {}).get(pin)
            if entry is None:
                sys.exit(f"ERROR: {master} has no pin {pin} in the LEF files")
            if entry["bus"]:
                if len(nets) != entry["width"]:
                    sys.exit(f"ERROR: {name}.{pin} has {len(nets)} bits, its LEF {entry['width']}")
                for bit, net in zip(range(entry["width"] - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
            else:
                pins[pin] = nets[0]
        self.take()
        self.expect(";")
        self.cells[name] = (master, pins)


class Simulation:
    """Words of random values at every net, from the same values at registers, macros and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        library = netlist.library
        self.gates = []
        self.leaves = []
        waiting = {}
        readers_of = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            outputs = [(pin, net) for pin, net in pins.items() if library.direction(master, pin) == "OUTPUT"]
            if library.is_boundary(master):
                self.leaves.extend((f"{name}/{pin}", net) for pin, net in outputs)
                continue
            functions = library.functions.get(master)
            if functions is None or any(pin not in functions for pin, _ in outputs):
                sys.exit(f"ERROR: no Liberty function for the outputs of {master}")
            inputs = {pin: net for pin, net in pins.items() if library.direction(master, pin) != "OUTPUT"}
            gate = (name, [(functions[pin], net) for pin, net in outputs], inputs)
            driven = [net for net in inputs.values() if net in netlist.driver
                      and not library.is_boundary(netlist.cells[netlist.driver[net][0]][0])]
            waiting[name] = [gate, len(driven)]
            for net in driven:
                readers_of[net].append(name)
        self.leaves.extend((f"port/{net}", net) for net in netlist.inputs)
        ready = [entry[0] for entry in waiting.values() if entry[1] == 0]
        while ready:
            gate = ready.pop()
            self.gates.append(gate)
            for _, net in gate[1]:
                for reader in readers_of[net]:
                    waiting[reader][1] -= 1
                    if waiting[reader][1] == 0:
                        ready.append(waiting[reader][0])
        if len(self.gates) != len(waiting):
            sys.exit("ERROR: combinational loop in the netlist")

    def run(self, stimulus, width):
        mask = (1 << width) - 1
        values = {net: stimulus(leaf) for leaf, net in self.leaves}
        for _, outputs, inputs in self.gates:
            pins = {pin: values.get(net, 0) for pin, net in inputs.items()}
            for function, net in outputs:
                values[net] = function(pins, mask)
        return values


def stimuli(blocks, width):
    """Random words by leaf name, so that both netlists see the same values. Blocks
    alternate between even odds and words that are mostly 0 or mostly 1, which
    reach the equal operands and full decodes that even odds seldom give."""
    for block in range(blocks):
        depth = (0, 0, 2, 2, 3, 3, 5, 5)[block % 8]
        ones = block % 2 == 1

        def stimulus(leaf, block=block, depth=depth, ones=ones):
            generator = random.Random(hashlib.blake2b(f"{block}/{leaf}".encode(), digest_size=8).digest())
            word = generator.getrandbits(width)
            for _ in range(depth - 1):
                word = word | generator.getrandbits(width) if ones else word & generator.getrandbits(width)
            return word

        yield stimulus


class Keys:
    """Key of every net of a netlist, cut at registers, macros and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.key = {}
        self.inverse = {}

    @staticmethod
    def digest(*parts):
        return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()

    def of(self, net):
        if net in self.key:
            return self.key[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.key:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            pending = [net_in for _, net_in in inputs if net_in not in self.key]
            if pending:
                stack.extend(pending)
                continue
            self.key[current] = self.combine(current, inputs)
            stack.pop()
        return self.key[net]

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return []
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if self.netlist.library.is_boundary(master):
            return []
        return [(pin_in, net_in) for pin_in, net_in in sorted(pins.items())
                if self.netlist.library.direction(master, pin_in) != "OUTPUT"]

    def combine(self, net, inputs):
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return self.digest("port", net)
            return self.digest("open")
        name, pin = driver
        master, _ = self.netlist.cells[name]
        if self.netlist.library.is_boundary(master):
            return self.digest("register", name, pin)
        function = function_of(master)
        if function.startswith("TIEHI"):
            return self.digest("constant", 1)
        if function.startswith("TIELO"):
            return self.digest("constant", 0)
        if TRANSPARENT.match(function) and len(inputs) == 1:
            return self.key[inputs[0][1]]
        if function == "INV" and len(inputs) == 1:
            inner = self.key[inputs[0][1]]
            if inner in self.inverse:
                return self.inverse[inner]
            key = self.digest("not", inner)
            self.inverse[key] = inner
            return key
        if SYMMETRIC.match(function):
            return self.digest(function, pin, sorted(self.key[net_in] for _, net_in in inputs))
        return self.digest(function, pin, [(pin_in, self.key[net_in]) for pin_in, net_in in inputs])


def boundary_cells(netlist):
    return {name for name, (master, _) in netlist.cells.items() if netlist.library.is_boundary(master)}


def input_pins(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: net for pin, net in pins.items() if netlist.library.direction(master, pin) != "OUTPUT"}


def endpoint_nets(netlist, registers):
    """Net at each input pin of the registers and macros, and at each output port (name None)."""
    found = {}
    for name in registers:
        for pin, net in input_pins(netlist, name).items():
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[(None, port)] = port
    return found


def is_clock_pin(master, pin):
    return pin.upper() in ("CLK", "CK", "GCLK_IN") or pin == "clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of the names of new cells")
    parser.add_argument("--blocks", type=int, default=16, help="blocks of random values")
    parser.add_argument("--width", type=int, default=4096, help="values in a block")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.lef, arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    new_keys = Keys(new)

    # registers and ports of both releases
    old_registers = boundary_cells(old)
    new_registers = boundary_cells(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit("ERROR: registers of the routed release that the patched netlist lacks: " + " ".join(removed[:20]))
    if new.inputs != old.inputs or new.outputs != old.outputs:
        sys.exit("ERROR: the patched netlist has other ports than the routed release")
    for name in added:
        if name in layout.cells:
            sys.exit(f"ERROR: new register {name} has the name of a cell of the routed database")

    # changed inputs of the kept registers and of the output ports
    endpoints_old = endpoint_nets(old, old_registers & new_registers)
    endpoints_new = endpoint_nets(new, old_registers & new_registers)
    for name in sorted(old_registers & new_registers):
        old_master, _ = old.cells[name]
        new_master, _ = new.cells[name]
        if function_of(old_master) != function_of(new_master):
            sys.exit(f"ERROR: register {name} changes from {old_master} to {new_master}")
    if set(endpoints_old) != set(endpoints_new):
        sys.exit("ERROR: registers of both netlists differ in their pins")
    differing = set()
    old_simulation = Simulation(old)
    new_simulation = Simulation(new)
    for stimulus in stimuli(arguments.blocks, arguments.width):
        old_values = old_simulation.run(stimulus, arguments.width)
        new_values = new_simulation.run(stimulus, arguments.width)
        for endpoint, net in endpoints_new.items():
            if old_values.get(endpoints_old[endpoint], 0) != new_values.get(net, 0):
                differing.add(endpoint)
    changed = defaultdict(list)
    changed_ports = []
    for endpoint in sorted(differing):
        name, pin = endpoint
        if name is None:
            changed_ports.append(pin)
        elif is_clock_pin(new.cells[name][0], pin):
            sys.exit(f"ERROR: the clock of {name} changes, which the ECO does not handle")
        else:
            changed[name].append(pin)

    # Nets of the layout by key. Repair may have rebuilt logic under old names,
    # so a cone is taken from the layout only where the layout's own cells
    # give the same key, buffers and sizes aside.
    layout_keys = Keys(layout)
    standing = {}
    for net, (name, pin) in layout.driver.items():
        master, _ = layout.cells[name]
        if not library.is_boundary(master) and TRANSPARENT.match(function_of(master)):
            continue
        standing.setdefault(layout_keys.of(net), ("inst", name, pin))
    for port in layout.inputs:
        standing.setdefault(layout_keys.of(port), ("port", port, ""))

    # cells of the patched netlist that rebuild the changed cones
    # Cones can be deep, so they are walked on a stack: every net below a cell
    # is resolved before the cell is written.
    resolved = {}
    created = {}
    patch_cells = []
    names_taken = set(layout.cells)
    taken_from = defaultdict(int)

    def resolve(net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            key = new_keys.of(current)
            if key in standing:
                resolved[current] = standing[key]
                taken_from[standing[key][0]] += 1
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                sys.exit(f"ERROR: net {current} of the patched netlist has no driver and no match in the routed release")
            name, pin = driver
            master, _ = new.cells[name]
            if library.is_boundary(master):
                if name not in added:
                    sys.exit(f"ERROR: register {name} has no net of the routed release at {pin}")
                resolved[current] = ("inst", name, pin)
                stack.pop()
                continue
            inputs = sorted(input_pins(new, name).items())
            pending = [net_in for _, net_in in inputs if net_in not in resolved]
            if pending:
                if current in visiting:
                    sys.exit(f"ERROR: combinational loop through {name} in the patched netlist")
                visiting.add(current)
                stack.extend(pending)
                continue
            if name not in created:
                copy = arguments.prefix + name
                while copy in names_taken:
                    copy += "_"
                names_taken.add(copy)
                created[name] = copy
                patch_cells.append((copy, master, name, [(pin_in, resolved[net_in]) for pin_in, net_in in inputs]))
            resolved[current] = ("inst", created[name], pin)
            stack.pop()
        return resolved[net]

    endpoints = []
    for name in added:
        for pin, net in sorted(input_pins(new, name).items()):
            if not is_clock_pin(new.cells[name][0], pin):
                endpoints.append(("inst", name, pin, resolve(net)))
    for name, pins in changed.items():
        for pin in pins:
            endpoints.append(("inst", name, pin, resolve(input_pins(new, name)[pin])))
    for port in changed_ports:
        endpoints.append(("port", port, "", resolve(port)))

    # clock references of new registers: kept registers on the same clock net
    clock_references = {}
    for name in added:
        master, pins = new.cells[name]
        clock_pins = [pin for pin in pins if is_clock_pin(master, pin)]
        if len(clock_pins) != 1:
            sys.exit(f"ERROR: new register {name} has no single clock pin")
        net = pins[clock_pins[0]]
        references = sorted(load for load, pin in new.loads[net]
                            if load in old_registers and is_clock_pin(new.cells[load][0], pin))
        if not references:
            sys.exit(f"ERROR: new register {name} shares its clock net with no register of the routed release")
        clock_references[name] = (clock_pins[0], references)

    # neighbors of new registers: registers of the routed release that they read or feed
    neighbors = {}
    for name in added:
        found = set()
        for net in input_pins(new, name).values():
            found.update(leaf for leaf in cone_leaves(new, net) if leaf in old_registers)
        found.update(reader for reader in readers(new, name) if reader in old_registers)
        neighbors[name] = sorted(found)

    # The database keeps brackets in cell names escaped; ports keep theirs.
    def database(kind, name):
        return name.replace("[", "\\[").replace("]", "\\]") if kind == "inst" else name

    with open(arguments.patch, "w") as stream:
        stream.write("# generated by eco/netlist_compare.py from the two synthesized netlists\n")
        for name in added:
            clock_pin, references = clock_references[name]
            stream.write("\t".join(["register", database("inst", name), new.cells[name][0], clock_pin]
                                   + [database("inst", reference) for reference in references[:50]]) + "\n")
            stream.write("\t".join(["neighbors", database("inst", name)]
                                   + [database("inst", neighbor) for neighbor in neighbors[name][:50]]) + "\n")
        for copy, master, source, connections in patch_cells:
            stream.write("\t".join(["cell", database("inst", copy), master, source]) + "\n")
        for copy, master, source, connections in patch_cells:
            for pin, (kind, name, pin_out) in connections:
                stream.write("\t".join(["pin", database("inst", copy), pin, kind, database(kind, name), pin_out]) + "\n")
        for kind_end, name_end, pin_end, (kind, name, pin_out) in endpoints:
            stream.write("\t".join(["endpoint", kind_end, database(kind_end, name_end), pin_end,
                                    kind, database(kind, name), pin_out]) + "\n")

    by_master = defaultdict(int)
    for _, master, _, _ in patch_cells:
        by_master[function_of(master)] += 1
    with open(arguments.report, "w") as stream:
        stream.write("Netlist comparison\n")
        stream.write(f"the routed release:  {arguments.old}, {len(old.cells)} cells, {len(old_registers)} registers and macros\n")
        stream.write(f"patched:      {arguments.new}, {len(new.cells)} cells, {len(new_registers)} registers and macros\n")
        stream.write(f"layout:       {arguments.layout}, {len(layout.cells)} cells\n\n")
        stream.write(f"vectors: {arguments.blocks * arguments.width} at every register, macro and input port; inputs that\n"
                     "agree on all of them are taken as unchanged until the equivalence check of the result\n\n")
        stream.write(f"new registers: {len(added)}\n")
        for name in added:
            stream.write(f"  {name} {new.cells[name][0]}\n")
        stream.write(f"\nchanged registers: {len(changed)} (pins {sum(len(pins) for pins in changed.values())})\n")
        for name, pins in changed.items():
            stream.write(f"  {name} {' '.join(pins)}\n")
        stream.write(f"\nchanged output ports: {len(changed_ports)}\n")
        for port in changed_ports:
            stream.write(f"  {port}\n")
        stream.write(f"\ncells copied from the patched netlist: {len(patch_cells)}\n")
        for function, count in sorted(by_master.items()):
            stream.write(f"  {function} {count}\n")
        stream.write(f"cone nets taken from the layout: {taken_from['inst']} at cells and registers, "
                     f"{taken_from['port']} at ports\n")
        stream.write(f"endpoints reconnected: {len(endpoints)}\n")
    print(f"{len(added)} new registers, {len(changed)} changed registers, {len(changed_ports)} changed ports, "
          f"{len(patch_cells)} cells to copy")


def cone_leaves(netlist, net):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        name, _ = driver
        master, pins = netlist.cells[name]
        if netlist.library.is_boundary(master):
            leaves.add(name)
            continue
        stack.extend(input_pins(netlist, name).values())
    return leaves


def readers(netlist, name):
    found = set()
    seen = set()
    stack = [name]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        master, pins = netlist.cells[current]
        if netlist.library.is_boundary(master) and current != name:
            found.add(current)
            continue
        for pin, net in pins.items():
            if netlist.library.direction(master, pin) == "OUTPUT":
                stack.extend(load for load, _ in netlist.loads[net])
    return found


if __name__ == "__main__":
    main()
