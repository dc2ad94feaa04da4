#!/usr/bin/env python3
"""Scan capture simulation of a gate netlist of guillemot_saq against the synthesized netlist before scan insertion."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

import capture_reference as reference
import scan_sim

# Inputs held through the test, as the tester drives them in capture; tck
# gives the one capture pulse.
HELD = {"clk_core": 0, "hclk": 0, "rst_n": 1, "hresetn": 1, "trst_n": 1, "tms": 1,
        "scan_mode": 1, "scan_en": 0, "scan_in": 0, "tck": 0}

# Inputs that every pattern sets, in the order of the testbench's vector
FREE = [("pix_valid", 1), ("pix_sof", 1), ("pix_data", 80), ("rec_ready", 1), ("rt_target", 32),
        ("hsel", 1), ("haddr", 12), ("htrans", 2), ("hwrite", 1), ("hsize", 3), ("hwdata", 32),
        ("hready", 1), ("tdi", 1)]

BANK_REGISTER = re.compile(r"^u_predictor\.u_bank\[(\d+)\]\.u_bank\.(ce_q|we_q)(\$\w*)?$")
BANKS = 8
SRAM_WORDS = 256
SRAM_WIDTH = 128
SHIFT_CYCLES_LIMIT = 64

REASONS = ["SRAM output", "TAP", "synchronizer first stage", "asynchronously cleared register",
           "other register off the chains"]

RESULT = re.compile(r"^CAPTURE pattern (\d+) chain (\d+) compared (\d+) wrong (\d+)$")
WRONG = re.compile(r"^CAPTURE wrong pattern (\d+) chain (\d+) shift (\d+) scan_out (\S+) expected ([01])$")
DONE = re.compile(r"^CAPTURE done (\d+) patterns, (\d+) compared, (\d+) wrong$")
HEADER = re.compile(r"^CAPTURE (start|loaded) .*$")


def fail(message):
    print(f"capture-sim: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# the chain and netlist readers borrowed from the shift simulation report here
scan_sim.fail = fail


def reason_of(name, flop):
    if name.startswith("u_tap."):
        return "TAP"
    if re.search(r"_sync\.stage1(\[\d+\])?(\$\w*)?$", name):
        return "synchronizer first stage"
    if "clear" in flop or "preset" in flop:
        return "asynchronously cleared register"
    return "other register off the chains"


def swap(pair):
    return pair[1], pair[0]


class Reference:
    """The synthesized netlist before scan insertion, with the chains' flops found in it."""

    def __init__(self, path, liberty, chains):
        self.netlist = reference.Netlist(path)
        masters = {master for master, _, _ in self.netlist.instances}
        cells = reference.read_liberty(liberty, masters)
        missing = masters - set(cells)
        if missing:
            fail(f"no Liberty cell for {', '.join(sorted(missing))} in {' '.join(liberty)}")
        self.design = reference.Design(self.netlist, cells)

        # chain flops by name
        self.positions = {}
        for chain, names in chains.items():
            for position, name in enumerate(names):
                plain = reference.plain_name(name)
                flop = self.design.flops.get(plain)
                if flop is None:
                    fail(f"chain {chain} position {position}: {plain} is not a register of the reference {path}")
                if "QN" not in flop["outputs"] and "Q" not in flop["outputs"]:
                    fail(f"{plain} in the reference has neither Q nor QN connected")
                self.positions[plain] = (chain, position)
        self.off_chain = sorted(set(self.design.flops) - set(self.positions))

        # input ports
        self.inputs = {name: self.netlist.port_bits(name) for name, kind in self.netlist.ports.items()
                       if kind == "input"}
        expected = set(HELD) | {name for name, _ in FREE}
        if set(self.inputs) != expected:
            fail(f"the reference's inputs differ from the bench's: extra {sorted(set(self.inputs) - expected)}, "
                 f"missing {sorted(expected - set(self.inputs))}")
        for name, width in FREE:
            if len(self.inputs[name]) != width:
                fail(f"input {name} has {len(self.inputs[name])} bits in the reference, the bench drives {width}")

    # A chain flop's held value is the bit that the chain file places at
    # its position: Q, or the complement of QN.
    def held_of_state(self, name, state):
        flop = self.design.flops[name]
        if "Q" in flop["outputs"]:
            return swap(state) if flop["outputs"]["Q"][1] else state
        return state if flop["outputs"]["QN"][1] else swap(state)

    def state_of_held(self, name, held):
        return self.held_of_state(name, held)

    def held_inputs(self, values):
        assignment = {}
        for name, value in values.items():
            for net in self.inputs[name]:
                assignment[net] = value
        return assignment


def derive_off_chain(ref):
    """State of the registers off the chains at the capture, from a trst_n pulse and shifting with tms high."""
    design = ref.design
    evaluator = reference.Evaluator(design, 1)
    shift = dict(HELD, scan_en=1)
    unknown = {name: None for name, _ in FREE}

    pulse = ref.held_inputs(dict(shift, trst_n=0, **unknown))
    evaluator.step(pulse, pulse)

    low = ref.held_inputs(dict(shift, tck=0, **unknown))
    high = ref.held_inputs(dict(shift, tck=1, **unknown))
    previous = None
    for cycle in range(SHIFT_CYCLES_LIMIT):
        for before, after in ((low, high), (high, low)):
            evaluator.step(before, after)
            for name in ref.positions:
                evaluator.state[name] = (0, 0)
        current = {name: evaluator.state[name] for name in ref.off_chain}
        if current == previous:
            return current, cycle
        previous = current
    # no fixed point: what still moves stays unknown
    evaluator.step(low, high)
    evaluator.step(high, low)
    settled = {name: (value if evaluator.state[name] == value else (0, 0)) for name, value in previous.items()}
    return settled, SHIFT_CYCLES_LIMIT


def make_patterns(ref, patterns, seed):
    rng = random.Random(seed)
    mask = (1 << patterns) - 1

    words = {}
    for macro in sorted(ref.design.macros):
        read = rng.getrandbits(SRAM_WIDTH)
        stored = []
        while len(stored) < SRAM_WORDS:
            word = rng.getrandbits(SRAM_WIDTH)
            if word != read:
                stored.append(word)
        words[macro] = (read, stored)

    # Patterns are drawn one after another, so a shorter run tests the first
    # patterns of a longer one with the same seed.
    names = sorted(ref.positions)
    loaded = {name: 0 for name in names}
    inputs = {name: 0 for name, _ in FREE}
    for p in range(patterns):
        bits = format(rng.getrandbits(len(names)), f"0{len(names)}b")
        for name, bit in zip(names, bits):
            if bit == "1":
                loaded[name] |= 1 << p
        for name, width in FREE:
            inputs[name] |= rng.getrandbits(width) << (p * width)

    # ce_q in every bank on even patterns, with a write on every fourth and
    # a read on the others
    banks = {}
    for name in ref.positions:
        match = BANK_REGISTER.match(name)
        if match:
            banks.setdefault(match.group(2), {})[int(match.group(1))] = name
    for register in ("ce_q", "we_q"):
        found = banks.get(register, {})
        if sorted(found) != list(range(BANKS)):
            fail(f"{register} is on the chains for banks {sorted(found)}, not for all {BANKS}")
    even = sum(1 << p for p in range(0, patterns, 2))
    fourth = sum(1 << p for p in range(0, patterns, 4))
    second = even & ~fourth
    for bank in range(BANKS):
        loaded[banks["ce_q"][bank]] |= even
        loaded[banks["we_q"][bank]] = (loaded[banks["we_q"][bank]] | fourth) & ~second & mask
    return loaded, inputs, words, banks


def pattern_inputs(ref, inputs, patterns):
    """Per input bit net, its pattern word; pattern p holds its value in bits [p*width +: width]."""
    mask = (1 << patterns) - 1
    values = {}
    for name, width in FREE:
        word = inputs[name]
        nets = ref.inputs[name]
        for position, net in enumerate(nets):
            bit = width - 1 - position
            one = 0
            for p in range(patterns):
                if (word >> (p * width + bit)) & 1:
                    one |= 1 << p
            values[net] = (one, ~one & mask)
    return values


def capture(ref, patterns, loaded, inputs, words, off_chain):
    design = ref.design
    evaluator = reference.Evaluator(design, patterns)
    mask = evaluator.mask

    for name, word in loaded.items():
        evaluator.state[name] = ref.state_of_held(name, (word, ~word & mask))
    for name, (one, zero) in off_chain.items():
        evaluator.state[name] = (mask if one else 0, mask if zero else 0)
    for macro, (read, _) in words.items():
        pins = design.macros[macro]["pins"]
        out = pins["rd_out"]
        for position, net in enumerate(out):
            bit = len(out) - 1 - position
            evaluator.set(net, 1 if (read >> bit) & 1 else 0)

    free = pattern_inputs(ref, inputs, patterns)
    before = ref.held_inputs(HELD)
    before.update(free)
    after = dict(before)
    after.update(ref.held_inputs({"tck": 1}))
    macros_before, macros_after = evaluator.step(before, after)

    # The macros must stay still in the reference, or the words that the
    # next pattern reads would not be the ones set.
    moved = []
    for macro in design.macros:
        clock_before = macros_before[macro]["clk"][0]
        clock_after = macros_after[macro]["clk"][0]
        enable = macros_before[macro]["ce_in"][0]
        rise_possible = mask & ~(clock_before[0] | clock_after[1])
        enable_possible = mask & ~enable[1]
        if rise_possible & enable_possible:
            moved.append(macro)
    if moved:
        fail(f"the reference accesses {', '.join(moved)} at the capture pulse, so their outputs do not hold")

    expected = {name: ref.held_of_state(name, evaluator.state[name]) for name in ref.positions}
    unknown_nets = [mask & ~(evaluator.one[net] | evaluator.zero[net]) for net in range(design.count)]
    return expected, unknown_nets


def reasons_by_flop(ref, unknown_nets, off_chain, expected, mask):
    """Classes of unknown sources in the fan-in of each flop that captures an unknown."""
    design = ref.design
    classes = [0] * design.count
    bits = {reason: 1 << index for index, reason in enumerate(REASONS)}
    for name in ref.off_chain:
        flop = design.flops[name]
        if off_chain[name] == (0, 0):
            for net, _ in flop["outputs"].values():
                classes[net] |= bits[reason_of(name, flop)]
    for macro in design.macros.values():
        for net in macro["pins"]["rd_out"]:
            if unknown_nets[net]:
                classes[net] |= bits["SRAM output"]
    for kind, item in design.order:
        if kind == "cell":
            _, inputs, outputs, _ = item
        else:
            inputs, outputs = [item["clock"], *item["enables"]], [item["out"]]
        found = 0
        for net in inputs:
            if unknown_nets[net]:
                found |= classes[net]
        for net in outputs:
            if net is not None and unknown_nets[net]:
                classes[net] |= found
    result = {}
    for name, (one, zero) in expected.items():
        unknown = mask & ~(one | zero)
        if not unknown:
            continue
        found = 0
        for net in design.flops[name]["pins"].values():
            found |= classes[net]
        result[name] = (unknown, [reason for reason in REASONS if found & bits[reason]] or ["unattributed"])
    return result


def check_bank_registers(ref, banks, patterns, loaded):
    """With scan_mode low, each bank's ce_q and we_q must reach its macro's ce_in and we_in."""
    design = ref.design
    evaluator = reference.Evaluator(design, patterns)
    mask = evaluator.mask
    for name, word in loaded.items():
        evaluator.state[name] = ref.state_of_held(name, (word, ~word & mask))
    values = ref.held_inputs(dict(HELD, scan_mode=0))
    evaluator.settle(values)
    checked = 0
    for macro, item in design.macros.items():
        match = re.match(r"^u_predictor\.u_bank\[(\d+)\]\.", macro)
        if not match:
            continue
        bank = int(match.group(1))
        for register, pin in (("ce_q", "ce_in"), ("we_q", "we_in")):
            word = loaded[banks[register][bank]]
            net = item["pins"][pin][0]
            if evaluator.get(net) != (word, ~word & mask):
                fail(f"{banks[register][bank]} does not reach {pin} of {macro} with scan_mode low")
            checked += 1
    if checked != 2 * BANKS:
        fail(f"found {checked // 2} bank macros in the reference, not {BANKS}")


def hex_bits(value, width):
    return format(value, f"0{(width + 3) // 4}x")


def write_bench_files(out, ref, chains, patterns, loaded, inputs, words, expected, macro_names):
    chain_count = len(chains)
    lengths = [len(chains[chain]) for chain in range(chain_count)]
    longest = max(lengths)
    mask = (1 << patterns) - 1

    # scan_in bit of shift s, per pattern and chain; one more load unloads the last pattern
    load_lines = []
    expect_lines = []
    compare_lines = []
    compared = {}
    for p in range(patterns + 1):
        for chain in range(chain_count):
            names = [reference.plain_name(name) for name in chains[chain]]
            length = lengths[chain]
            load = 0
            if p < patterns:
                for position, name in enumerate(names):
                    bit = ((loaded[name] >> p) & 1) ^ (position & 1)
                    load |= bit << (longest - 1 - position)
            load_lines.append(hex_bits(load, longest))
            if p == 0:
                continue
            # scan_out before shift j shows position length-1-j after j inverting links, inverted once more
            previous = p - 1
            expect = 0
            valid = 0
            for shift in range(length):
                name = names[length - 1 - shift]
                one, zero = expected[name]
                if not ((one | zero) >> previous) & 1:
                    continue
                value = ((one >> previous) & 1) ^ (shift & 1) ^ 1
                expect |= value << shift
                valid |= 1 << shift
            expect_lines.append(hex_bits(expect, longest))
            compare_lines.append(hex_bits(valid, longest))
            compared[(previous, chain)] = bin(valid).count("1")

    input_width = sum(width for _, width in FREE)
    input_lines = []
    for p in range(patterns):
        vector = 0
        for name, width in FREE:
            vector = (vector << width) | ((inputs[name] >> (p * width)) & ((1 << width) - 1))
        input_lines.append(hex_bits(vector, input_width))

    files = {"load": load_lines, "expect": expect_lines, "compare": compare_lines, "inputs": input_lines}
    paths = {}
    for key, lines in files.items():
        paths[key] = os.path.join(out, f"{key}.hex")
        with open(paths[key], "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # SRAM read words and contents, set through the macro models
    macro_lines = []
    for index, macro in enumerate(sorted(words)):
        if macro not in macro_names:
            fail(f"the netlist under test has no macro {macro}")
        read, stored = words[macro]
        path = os.path.join(out, f"sram_{index}.hex")
        with open(path, "w") as stream:
            stream.write("\n".join(hex_bits(word, SRAM_WIDTH) for word in stored) + "\n")
        target = f"dut.{scan_sim.verilog_name(macro)}"
        macro_lines.append(f'    $readmemh("{path}", {target}.mem);')
        macro_lines.append(f"    {target}.rd_out = {SRAM_WIDTH}'h{hex_bits(read, SRAM_WIDTH)};")

    header = [
        f"localparam int CHAIN_COUNT = {chain_count};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int PATTERNS = {patterns};",
        f"localparam int INPUT_WIDTH = {input_width};",
        f'localparam string LOAD_FILE = "{paths["load"]}";',
        f'localparam string EXPECT_FILE = "{paths["expect"]}";',
        f'localparam string COMPARE_FILE = "{paths["compare"]}";',
        f'localparam string INPUT_FILE = "{paths["inputs"]}";',
        "",
        "task automatic set_sram_words();",
        *macro_lines,
        "endtask",
    ]
    with open(os.path.join(out, "capture.svh"), "w") as stream:
        stream.write("\n".join(header) + "\n")
    return compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist under test")
    parser.add_argument("--chains", required=True, help="chain file of the netlist under test")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the reference's cells")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--own-cells", default="rtl/sim/asap7_cells.sv")
    parser.add_argument("--sram-model", default="rtl/sim/fakeram_256x128.sv")
    parser.add_argument("--bench", default="tb/scan_capture_tb.sv")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", required=True, help="file list to write for the simulator")
    parser.add_argument("--run", required=True, help="simulator command that reads that file list")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    started = time.time()
    out = os.path.dirname(os.path.abspath(args.files))
    os.makedirs(out, exist_ok=True)
    for path in (args.netlist, args.chains, args.reference, args.own_cells, args.sram_model, args.bench,
                 *args.liberty):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.patterns < 1:
        fail("at least one pattern is needed")

    # netlist under test: chains and names only
    chains = scan_sim.read_chains(args.chains)
    instances, physical, chain_count = scan_sim.netlist_instances(args.netlist)
    if sorted(chains) != list(range(chain_count)):
        fail(f"chain file has chains {sorted(chains)}, the netlist has scan_in[{chain_count - 1}:0]")
    on_chains = set()
    for chain, names in chains.items():
        for position, name in enumerate(names):
            plain = reference.plain_name(name)
            master = instances.get(plain)
            if master is None or not master.startswith("SDFH"):
                fail(f"chain {chain} position {position}: {name} is not a scan flop of {args.netlist}")
            on_chains.add(plain)
    left_out = sorted(name for name, master in instances.items() if master.startswith("SDF") and name not in on_chains)
    if left_out:
        fail(f"{len(left_out)} scan flops of {args.netlist} are on no chain, among them {left_out[:3]}")
    macro_names = {name for name, master in instances.items() if master == "fakeram_256x128"}

    print(f"netlist under test: {args.netlist}, chains {args.chains}")
    print(f"reference: {args.reference}")
    try:
        ref = Reference(args.reference, args.liberty, chains)
        off_chain, cycles = derive_off_chain(ref)
        loaded, inputs, words, banks = make_patterns(ref, args.patterns, args.seed)
        check_bank_registers(ref, banks, args.patterns, loaded)
        expected, unknown_nets = capture(ref, args.patterns, loaded, inputs, words, off_chain)
    except reference.NetlistError as error:
        fail(f"reference: {error}")
    mask = (1 << args.patterns) - 1
    masked = reasons_by_flop(ref, unknown_nets, off_chain, expected, mask)

    # what the reference knows
    flop_count = len(ref.positions)
    forced = sum(1 for p in range(args.patterns) if p % 2 == 0)
    print(f"patterns: {args.patterns} from seed {args.seed}; ce_q = 1 in all {BANKS} banks in {forced} of them, "
          f"with we_q = 1 in {sum(1 for p in range(args.patterns) if p % 4 == 0)}")
    print(f"SRAM outputs: set by the bench in the macro models, as a read before scan would leave them, "
          f"to one random word per macro ({len(words)} macros) that differs from every stored word")
    tap = [name for name in ref.off_chain if name.startswith("u_tap.")]
    known_tap = [name for name in tap if off_chain[name] != (0, 0)]
    print(f"TAP: trst_n pulsed once with tms high; after {cycles + 1} shift cycles {len(known_tap)} of "
          f"{len(tap)} TAP registers hold a known value")
    off_by_reason = {}
    for name in ref.off_chain:
        if off_chain[name] == (0, 0):
            reason = reason_of(name, ref.design.flops[name])
            off_by_reason[reason] = off_by_reason.get(reason, 0) + 1
    print(f"registers off the chains: {len(ref.off_chain)}, unknown at the capture: "
          f"{sum(off_by_reason.values())} ("
          + ", ".join(f"{reason} {count}" for reason, count in sorted(off_by_reason.items())) + ")")
    print(f"reference: {len(ref.design.order)} cells and {len(ref.design.flops)} registers, "
          f"ready after {time.time() - started:.0f} s")

    # masked flops by reason
    print(f"scan flops: {flop_count} on {len(chains)} chains; masked in some pattern: {len(masked)}")
    print(f"{'reason of masking':<36} {'flops':>6}")
    for reason in REASONS + ["unattributed"]:
        count = sum(1 for _, reasons in masked.values() if reason in reasons)
        if count or reason != "unattributed":
            print(f"{reason:<36} {count:>6}")
    several = sum(1 for _, reasons in masked.values() if len(reasons) > 1)
    if several:
        print(f"({several} flops have more than one reason)")
    masked_pairs = sum(bin(unknown).count("1") for unknown, _ in masked.values())
    total_pairs = flop_count * args.patterns
    print(f"flop captures compared: {total_pairs - masked_pairs} of {total_pairs}")

    # bench files and cell models
    compared = write_bench_files(out, ref, chains, args.patterns, loaded, inputs, words, expected, macro_names)
    models = scan_sim.write_cell_models(out, args.kit_models, args.own_cells, set(instances.values()), physical)
    with open(args.files, "w") as stream:
        stream.write("\n".join([f"+incdir+{out}", *models, os.path.abspath(args.sram_model),
                                os.path.abspath(args.netlist), os.path.abspath(args.bench)]) + "\n")

    # simulation
    log_path = os.path.join(out, "sim.log")
    simulation_started = time.time()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(args.run, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s, see {log_path}")
    print(f"simulation: {time.time() - simulation_started:.0f} s, log {log_path}")
    with open(log_path) as stream:
        log_lines = stream.read().splitlines()

    # results
    results = {}
    wrong = []
    done = None
    unparsed = []
    for line in log_lines:
        if not line.startswith("CAPTURE"):
            continue
        match = RESULT.match(line)
        if match:
            p, chain, count, errors = map(int, match.groups())
            results[(p, chain)] = (count, errors)
            continue
        match = WRONG.match(line)
        if match:
            wrong.append((int(match.group(1)), int(match.group(2)), int(match.group(3)),
                          match.group(4), match.group(5)))
            continue
        match = DONE.match(line)
        if match:
            done = tuple(map(int, match.groups()))
            continue
        if HEADER.match(line):
            continue
        unparsed.append(line)

    passed = 0
    failed = 0
    for line in unparsed:
        print(f"FAIL unparsed bench line: {line}")
        failed += 1
    for p in range(args.patterns):
        problems = []
        errors_by_chain = {}
        for chain in range(len(chains)):
            if (p, chain) not in results:
                problems.append(f"no result for chain {chain}")
                continue
            count, errors = results[(p, chain)]
            if count != compared[(p, chain)]:
                problems.append(f"chain {chain} compared {count} bits, {compared[(p, chain)]} expected")
            if errors:
                errors_by_chain[chain] = errors
        if errors_by_chain:
            problems.insert(0, f"{sum(errors_by_chain.values())} wrong ("
                            + ", ".join(f"chain {chain}: {count}" for chain, count in errors_by_chain.items()) + ")")
        total = sum(compared[(p, chain)] for chain in range(len(chains)))
        if problems:
            print(f"FAIL pattern {p}: {total} compared, " + "; ".join(problems))
            failed += 1
        else:
            print(f"pass pattern {p}: {total} compared")
            passed += 1

    if wrong:
        print("wrong captures by chain and flop (the bench lists at most 8 a chain and pattern):")
        by_flop = {}
        for p, chain, shift, seen, wanted in wrong:
            names = chains[chain]
            name = reference.plain_name(names[len(names) - 1 - shift])
            by_flop.setdefault((chain, len(names) - 1 - shift, name), []).append(f"{p} ({seen} for {wanted})")
        for (chain, position, name), items in sorted(by_flop.items()):
            print(f"  chain {chain} position {position} {name}: patterns {', '.join(items)}")
    if done is None:
        print(f"FAIL the bench gave no summary, see {log_path}")
        failed += 1
    if status != 0:
        print(f"FAIL the simulator exited with {status}, see {log_path}")
        failed = max(failed, 1)
    print(f"run time: {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and status == 0 else 1)


if __name__ == "__main__":
    main()
