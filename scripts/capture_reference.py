"""Clock edges of a kit-cell netlist in three-valued logic, from its cells' Liberty functions."""

import gzip
import re

BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;")
HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*$", re.S)


class NetlistError(Exception):
    pass


# Liberty

def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def block_end(text, start):
    """Index of the brace that closes the group whose body starts at start."""
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise NetlistError("unbalanced braces in a Liberty file")


def split_group(body):
    """Attributes at the top of a group body, and its child groups as (kind, arguments, body)."""
    groups = []
    flat = []
    depth = 0
    last = 0
    header_start = 0
    for match in BRACE.finditer(body):
        if match.group() == "{":
            if depth == 0:
                flat.append(body[last:match.start()])
                header_text = body[header_start:match.start()]
                child_start = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                header = HEADER.search(header_text.rsplit(";", 1)[-1].strip())
                if header:
                    groups.append((header.group(1), header.group(2).strip().strip('"'),
                                   body[child_start:match.start()]))
                last = match.end()
                header_start = match.end()
    flat.append(body[last:])
    attributes = {}
    for name, value in ATTRIBUTE.findall("".join(flat)):
        attributes[name] = value.strip().strip('"')
    return attributes, groups


class Cell:
    """Pins, output functions and state of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}
        self.kind = "comb"
        self.state = None
        self.gate = None
        self.clocks = []


def parse_cell(name, body):
    cell = Cell(name)
    attributes, groups = split_group(body)
    for kind, arguments, child in groups:
        child_attributes, child_groups = split_group(child)
        if kind in ("pin", "bus"):
            direction = child_attributes.get("direction")
            if child_attributes.get("clock") == "true":
                cell.clocks.append(arguments)
            if kind == "bus":
                cell.buses[arguments] = direction
            if direction == "input":
                cell.inputs.append(arguments)
            elif direction == "output":
                cell.outputs.append(arguments)
                function = child_attributes.get("function") or child_attributes.get("state_function")
                if function:
                    cell.functions[arguments] = function
            if child_attributes.get("clock_gate_enable_pin") == "true" or \
                    child_attributes.get("clock_gate_test_pin") == "true":
                cell.gate = cell.gate or {"enables": [], "clock": None}
                cell.gate["enables"].append(arguments)
            if child_attributes.get("clock_gate_clock_pin") == "true":
                cell.gate = cell.gate or {"enables": [], "clock": None}
                cell.gate["clock"] = arguments
        elif kind == "ff":
            variables = [part.strip() for part in arguments.split(",")]
            cell.kind = "ff"
            cell.state = {
                "variables": variables,
                "next_state": child_attributes["next_state"],
                "clocked_on": child_attributes["clocked_on"],
                "clear": child_attributes.get("clear"),
                "preset": child_attributes.get("preset"),
            }
        elif kind in ("latch", "ff_bank", "latch_bank"):
            cell.kind = "unsupported " + kind
        elif kind == "statetable" and not attributes.get("clock_gating_integrated_cell"):
            cell.kind = "unsupported statetable"
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge") or not cell.gate or not cell.gate["clock"]:
            cell.kind = f"unsupported clock gate {gating}"
        else:
            cell.kind = "gate"
    if attributes.get("is_macro_cell") == "true" or any(cell.buses.values()):
        cell.kind = "macro"
    if cell.kind == "comb" and not cell.outputs:
        cell.kind = "physical"
    return cell


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first file that defines each."""
    cells = {}
    for path in paths:
        text = None
        missing = wanted - set(cells)
        if not missing:
            break
        text = COMMENT.sub("", read_text(path).replace("\\\n", " "))
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in missing and name not in cells:
                end = block_end(text, match.end())
                cells[name] = parse_cell(name, text[match.end():end])
    return cells


# Boolean functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Liberty function text to a tree of ('var', name), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = [match.groups() for match in TOKEN.finditer(text) if match.group(0).strip()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        name, constant, symbol = take()
        if name:
            node = ("var", name)
        elif constant:
            node = ("const", int(constant))
        elif symbol == "(":
            node = disjunction()
            if take()[2] != ")":
                raise NetlistError(f"unbalanced parentheses in function {text!r}")
        elif symbol == "!":
            return ("not", primary())
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek()[2] == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek()[2] == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            name, constant, symbol = peek()
            if symbol in ("*", "&"):
                take()
            elif not (name or constant or symbol in ("(", "!")):
                break
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek()[2] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    return tree


def variables_of(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables_of(child, found)
    return found


def compile_functions(trees, arguments):
    """Python function of (one, zero) per argument and the all-patterns mask, giving (one, zero) per tree."""
    lines = []
    counter = [0]

    def temporary():
        counter[0] += 1
        return f"t{counter[0]}"

    def emit(tree):
        kind = tree[0]
        if kind == "var":
            index = arguments.index(tree[1])
            return f"a{index}", f"b{index}"
        if kind == "const":
            return ("mask", "0") if tree[1] else ("0", "mask")
        if kind == "not":
            one, zero = emit(tree[1])
            return zero, one
        left_one, left_zero = emit(tree[1])
        right_one, right_zero = emit(tree[2])
        one, zero = temporary(), temporary()
        if kind == "and":
            lines.append(f"{one} = {left_one} & {right_one}; {zero} = {left_zero} | {right_zero}")
        elif kind == "or":
            lines.append(f"{one} = {left_one} | {right_one}; {zero} = {left_zero} & {right_zero}")
        else:
            lines.append(f"{one} = ({left_one} & {right_zero}) | ({left_zero} & {right_one}); "
                         f"{zero} = ({left_one} & {right_one}) | ({left_zero} & {right_zero})")
        return one, zero

    results = [emit(tree) for tree in trees]
    parameters = ", ".join(f"a{index}, b{index}" for index in range(len(arguments)))
    body = "\n".join(f"    {line}" for line in lines)
    returned = ", ".join(f"{one}, {zero}" for one, zero in results)
    source = f"def function({parameters}{', ' if parameters else ''}mask):\n{body}\n    return ({returned},)\n"
    scope = {}
    exec(compile(source, "<cell function>", "exec"), scope)
    return scope["function"]


# Netlist

MODULE = re.compile(r"^\s*module\s+([\w$]+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", re.S | re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S | re.M)
PIN = re.compile(r"\.([\w$]+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", re.S)
SIMPLE = re.compile(r"(\\\S+)(?:\s+(\[\d+\]))?|([A-Za-z_][\w$]*)(\s*\[\d+(?::\d+)?\])?|(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain_name(name):
    """Net or instance name as text, without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    """Flat module of kit cells and macros, as net indices per pin."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat module")
        self.top, _, body = modules[0]
        self.net_index = {}
        self.net_names = []
        self.ports = {}
        self.widths = {}
        self.constant = {0: self.net("1'b0"), 1: self.net("1'b1")}
        for kind, high, low, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = plain_name(name)
                if not name:
                    continue
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
        for name in self.ports:
            self.port_bits(name)
        self.instances = []
        self.aliases = []
        for master, name, connections in STATEMENT.findall(body):
            if master in KEYWORDS:
                continue
            pins = {pin: self.bits(expression) for pin, expression in PIN.findall(connections)}
            self.instances.append((master, plain_name(name), pins))
        for left, right in ASSIGN.findall(body):
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}: {left} = {right}")
            self.aliases.extend(zip(left_bits, right_bits))

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def bus_bits(self, name, select=None):
        if select:
            numbers = [int(part) for part in select.strip(" []").split(":")]
            if len(numbers) == 1:
                return [self.net(f"{name}[{numbers[0]}]")]
            high, low = numbers
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [self.net(name)]
        step = -1 if high >= low else 1
        return [self.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]

    def bits(self, expression):
        """Net indices of an expression, most significant first."""
        result = []
        for match in SIMPLE.finditer(expression):
            escaped, escaped_select, name, select, width, base, digits, symbol = match.groups()
            if symbol:
                continue
            if escaped:
                result.extend(self.bus_bits(escaped[1:], escaped_select) if escaped_select
                              else [self.net(escaped[1:])])
            elif name:
                result.extend(self.bus_bits(name, select))
            else:
                digits = digits.replace("_", "").lower()
                if "x" in digits or "z" in digits:
                    raise NetlistError(f"unknown constant {expression!r} in the netlist")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                count = int(width) if width else max(1, value.bit_length())
                result.extend(self.constant[(value >> bit) & 1] for bit in range(count - 1, -1, -1))
        return result

    def port_bits(self, name):
        return self.bus_bits(name)


# Evaluation

class Design:
    """A netlist bound to its cells, levelized for evaluation."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        count = len(netlist.net_names)
        self.count = count
        self.driver = [None] * count
        self.flops = {}
        self.gates = []
        self.macros = {}
        self.combinational = []
        functions = {}

        def drive(net, owner):
            if self.driver[net] is not None and self.driver[net] != owner:
                raise NetlistError(f"net {netlist.net_names[net]} has two drivers, "
                                   f"{self.driver[net][1]} and {owner[1]}")
            self.driver[net] = owner

        for net in netlist.constant.values():
            self.driver[net] = ("constant", "")
        for name, kind in netlist.ports.items():
            if kind == "input":
                for net in netlist.port_bits(name):
                    drive(net, ("input", name))

        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                raise NetlistError(f"no Liberty cell {master} (instance {name})")
            if cell.kind == "macro":
                self.macros[name] = {"cell": master, "pins": pins}
                for out in cell.outputs:
                    for net in pins.get(out, []):
                        drive(net, ("macro", name))
                continue
            if cell.kind == "physical":
                continue
            if cell.kind.startswith("unsupported"):
                raise NetlistError(f"{name} is a {master}, whose {cell.kind[12:]} this evaluation does not model")
            connected = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            for pin in cell.inputs:
                if pin not in connected:
                    raise NetlistError(f"input {pin} of {name} ({master}) is not connected")
            if cell.kind == "ff":
                self.add_flop(name, cell, connected, drive)
            elif cell.kind == "gate":
                out = cell.outputs[0]
                drive(connected[out], ("gate", name))
                self.gates.append({"name": name, "clock": connected[cell.gate["clock"]],
                                   "enables": [connected[pin] for pin in cell.gate["enables"]],
                                   "out": connected[out]})
            else:
                if master not in functions:
                    blank = [out for out in cell.outputs if out not in cell.functions]
                    if blank:
                        raise NetlistError(f"output {blank[0]} of {master} has no function in its Liberty cell")
                    trees = [parse_function(cell.functions[out]) for out in cell.outputs]
                    arguments = []
                    for tree in trees:
                        variables_of(tree, arguments)
                    functions[master] = (compile_functions(trees, arguments), arguments)
                function, arguments = functions[master]
                outputs = []
                for out in cell.outputs:
                    if out in connected:
                        outputs.append(connected[out])
                        drive(connected[out], ("cell", name))
                    else:
                        outputs.append(None)
                self.combinational.append((function, [connected[pin] for pin in arguments], outputs, name))

        for left, right in netlist.aliases:
            owner = f"assign {netlist.net_names[left]}"
            self.combinational.append((BUFFER, [right], [left], owner))
            drive(left, ("cell", owner))

        self.order = self.levelize()
        clock_roots = [flop["pins"][pin] for flop in self.flops.values() for pin in flop["clock_pins"]]
        clock_roots += [gate["clock"] for gate in self.gates]
        for macro in self.macros.values():
            for pin in cells[macro["cell"]].clocks:
                clock_roots += macro["pins"].get(pin, [])
        self.clock_order = self.cone(clock_roots)

    def add_flop(self, name, cell, connected, drive):
        state = cell.state
        variables = state["variables"]
        trees = {"next": parse_function(state["next_state"]), "clock": parse_function(state["clocked_on"])}
        for key in ("clear", "preset"):
            if state[key]:
                trees[key] = parse_function(state[key])
        pins = {}
        for tree in trees.values():
            for pin in variables_of(tree):
                if pin not in connected:
                    raise NetlistError(f"pin {pin} of {name} ({cell.name}) is not connected")
                pins[pin] = connected[pin]
        outputs = {}
        for out in cell.outputs:
            tree = parse_function(cell.functions[out])
            names = variables_of(tree)
            if len(names) != 1 or names[0] not in variables:
                raise NetlistError(f"output {out} of {cell.name} is not a plain state variable")
            inverted = tree[0] == "not"
            if names[0] == variables[1]:
                inverted = not inverted
            if out in connected:
                outputs[out] = (connected[out], inverted)
                drive(connected[out], ("flop", name))
        flop = {"cell": cell.name, "pins": pins, "outputs": outputs, "clock_pins": variables_of(trees["clock"])}
        for key, tree in trees.items():
            arguments = variables_of(tree)
            flop[key] = (compile_functions([tree], arguments), [pins[pin] for pin in arguments])
        self.flops[name] = flop

    def levelize(self):
        ready = []
        items = [("cell", item) for item in self.combinational] + [("gate", gate) for gate in self.gates]
        consumers = {}
        pending = []
        for number, (kind, item) in enumerate(items):
            inputs = item[1] if kind == "cell" else [item["clock"], *item["enables"]]
            count = 0
            for net in set(inputs):
                if self.driver[net] is None:
                    raise NetlistError(f"net {self.netlist.net_names[net]} has no driver")
                if self.driver[net][0] in ("cell", "gate"):
                    count += 1
                    consumers.setdefault(net, []).append(number)
            pending.append(count)
            if count == 0:
                ready.append(number)
        order = []
        while ready:
            number = ready.pop()
            order.append(items[number])
            kind, item = items[number]
            outputs = item[2] if kind == "cell" else [item["out"]]
            for net in outputs:
                if net is None:
                    continue
                for consumer in consumers.get(net, []):
                    pending[consumer] -= 1
                    if pending[consumer] == 0:
                        ready.append(consumer)
        if len(order) != len(items):
            stuck = [items[number][1][3] if items[number][0] == "cell" else items[number][1]["name"]
                     for number in range(len(items)) if pending[number] > 0]
            raise NetlistError(f"combinational loop through {len(stuck)} cells, among them {stuck[:5]}")
        return order

    def cone(self, roots):
        """Cells of the order that drive the roots, through clock pins of gates only."""
        wanted = set()
        driven_by = {}
        for kind, item in self.order:
            outputs = item[2] if kind == "cell" else [item["out"]]
            for net in outputs:
                if net is not None:
                    driven_by[net] = (kind, item)
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driven_by:
                continue
            seen.add(net)
            kind, item = driven_by[net]
            wanted.add(id(item))
            stack.extend(item[1] if kind == "cell" else [item["clock"]])
        return [(kind, item) for kind, item in self.order if id(item) in wanted]


def BUFFER(a0, b0, mask):
    return (a0, b0)


# Each net holds two integers with one bit per pattern: the patterns in which
# it is known to be 1 and those in which it is known to be 0. A bit set in
# neither is unknown. Inversion is then a swap, and 64 patterns take one pass.
class Evaluator:
    """Values of every net for a number of patterns, and the state of flops and gate latches."""

    def __init__(self, design, patterns):
        self.design = design
        self.mask = (1 << patterns) - 1
        self.one = [0] * design.count
        self.zero = [0] * design.count
        for value, net in design.netlist.constant.items():
            self.set(net, value)
        self.state = {name: (0, 0) for name in design.flops}
        self.latch = {gate["name"]: (0, 0) for gate in design.gates}

    def set(self, net, value):
        """value: 0, 1, None for unknown, or a pair (one, zero) of pattern words."""
        if value is None:
            self.one[net] = self.zero[net] = 0
        elif isinstance(value, tuple):
            self.one[net], self.zero[net] = value
        elif value:
            self.one[net], self.zero[net] = self.mask, 0
        else:
            self.one[net], self.zero[net] = 0, self.mask

    def get(self, net):
        return self.one[net], self.zero[net]

    def drive_flops(self):
        for name, flop in self.design.flops.items():
            one, zero = self.state[name]
            for net, inverted in flop["outputs"].values():
                if inverted:
                    self.one[net], self.zero[net] = zero, one
                else:
                    self.one[net], self.zero[net] = one, zero

    def run(self, order):
        one = self.one
        zero = self.zero
        mask = self.mask
        for kind, item in order:
            if kind == "cell":
                function, inputs, outputs, _ = item
                arguments = []
                for net in inputs:
                    arguments.append(one[net])
                    arguments.append(zero[net])
                result = function(*arguments, mask)
                for position, net in enumerate(outputs):
                    if net is not None:
                        one[net] = result[2 * position]
                        zero[net] = result[2 * position + 1]
            else:
                clock_one, clock_zero = one[item["clock"]], zero[item["clock"]]
                enable_one = 0
                enable_zero = mask
                for net in item["enables"]:
                    enable_one |= one[net]
                    enable_zero &= zero[net]
                held_one, held_zero = self.latch[item["name"]]
                # transparent while the clock is low, holding while it is high
                latch_one = (clock_zero & enable_one) | (clock_one & held_one) | (enable_one & held_one)
                latch_zero = (clock_zero & enable_zero) | (clock_one & held_zero) | (enable_zero & held_zero)
                self.latch[item["name"]] = (latch_one, latch_zero)
                one[item["out"]] = clock_one & latch_one
                zero[item["out"]] = clock_zero | latch_zero

    def flop_value(self, flop, key):
        function, nets = flop[key]
        arguments = []
        for net in nets:
            arguments.append(self.one[net])
            arguments.append(self.zero[net])
        return function(*arguments, self.mask)

    def step(self, before, after):
        """One clock transition: inputs as before, evaluate, inputs as after, and every flop whose clock rose takes its next state."""
        design = self.design
        for net, value in before.items():
            self.set(net, value)
        self.drive_flops()
        self.run(design.order)
        sampled = {}
        for name, flop in design.flops.items():
            sampled[name] = (self.flop_value(flop, "clock"), self.flop_value(flop, "next"),
                             self.flop_value(flop, "clear") if "clear" in flop else None,
                             self.flop_value(flop, "preset") if "preset" in flop else None)
        macro_before = self.macro_pins()
        for net, value in after.items():
            self.set(net, value)
        self.run(design.clock_order)
        mask = self.mask
        for name, flop in design.flops.items():
            (clock_before_one, clock_before_zero), (next_one, next_zero), clear, preset = sampled[name]
            clock_after_one, clock_after_zero = self.flop_value(flop, "clock")
            rise_one = clock_before_zero & clock_after_one
            rise_zero = clock_before_one | clock_after_zero
            state_one, state_zero = self.state[name]
            new_one = (rise_one & next_one) | (rise_zero & state_one) | (next_one & state_one)
            new_zero = (rise_one & next_zero) | (rise_zero & state_zero) | (next_zero & state_zero)
            for level, value in ((clear, 0), (preset, 1)):
                if level is None:
                    continue
                active_one, active_zero = level
                forced_one, forced_zero = (mask, 0) if value else (0, mask)
                new_one = (active_one & forced_one) | (active_zero & new_one) | (forced_one & new_one)
                new_zero = (active_one & forced_zero) | (active_zero & new_zero) | (forced_zero & new_zero)
            self.state[name] = (new_one & mask, new_zero & mask)
        macro_after = self.macro_pins()
        return macro_before, macro_after

    def macro_pins(self):
        pins = {}
        for name, macro in self.design.macros.items():
            pins[name] = {pin: [self.get(net) for net in nets] for pin, nets in macro["pins"].items()}
        return pins

    def settle(self, values):
        """Combinational values with the inputs given and no clock edge."""
        for net, value in values.items():
            self.set(net, value)
        self.drive_flops()
        self.run(self.design.order)
