#!/usr/bin/env python3
"""Compare the abstract with a reference release's: outline, pins and the top's layers must be equal."""

import argparse
import re
import sys

# Obstructions on these layers follow the cells and wires inside the block,
# which a new release may change. Every other part of the abstract must be equal.
INNER_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "LVTN", "LVTP", "SLVTN", "SLVTP"}


def read_abstract(path):
    """Macro header, pins and obstructions of a LEF with one macro."""
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip() and not line.lstrip().startswith("#")]
    header = []
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        if line.startswith("PIN "):
            pin = line.split()[1]
            pins[pin] = []
        elif pin and line == f"END {pin}":
            pin = None
        elif line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif line.startswith("LAYER "):
            layer = line.split()[1]
            if pin:
                pins[pin].append(f"LAYER {layer}")
        elif line.startswith("RECT"):
            box = " ".join(f"{float(value):.4f}" for value in re.findall(r"-?[\d.]+", line))
            if pin:
                pins[pin].append(f"{layer} {box}")
            elif in_obs:
                obstructions.setdefault(layer, set()).add(box)
            else:
                raise SystemExit(f"ERROR {path}: a shape outside a pin or OBS: {line}")
        elif pin:
            pins[pin].append(line)
        elif line.startswith(("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "MACRO")):
            header.append(line)
    if not header or not pins:
        raise SystemExit(f"ERROR {path}: no macro or no pins")
    return header, pins, obstructions


def reduce_abstract(path, out, origin):
    """Write the parts of an abstract that are compared, as a LEF without inner obstructions."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    kept = []
    in_obs = False
    keep_layer = False
    for line in lines:
        text = line.strip()
        if text.startswith("#"):
            continue
        if text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif in_obs and text.startswith("LAYER "):
            keep_layer = text.split()[1] not in INNER_LAYERS
            if keep_layer:
                kept.append(line)
            continue
        elif in_obs:
            if keep_layer:
                kept.append(line)
            continue
        kept.append(line)
    with open(out, "w") as stream:
        stream.write(f"# Written by scripts/abstract_compare.py --reduce from {origin or path}: the outline, pins and\n")
        stream.write("# M7 to M9 obstructions of the abstract, without the obstructions inside the block.\n")
        stream.write("\n".join(kept) + "\n")
    read_abstract(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="reference abstract, or the abstract to reduce")
    parser.add_argument("abstract", help="abstract to compare, or the reduced file to write")
    parser.add_argument("--reduce", action="store_true", help="write the compared parts of the reference")
    parser.add_argument("--origin", help="what the reduced file names as its source")
    args = parser.parse_args()
    if args.reduce:
        reduce_abstract(args.reference, args.abstract, args.origin)
        return

    ref_header, ref_pins, ref_obs = read_abstract(args.reference)
    header, pins, obs = read_abstract(args.abstract)
    faults = []

    if header != ref_header:
        faults.append(f"macro header differs: {ref_header} against {header}")
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in ref_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != ref_pins[name]:
            faults.append(f"pin {name} differs")
    if list(pins) != list(ref_pins):
        faults.append("pins are listed in another order")

    layers = sorted(set(ref_obs) | set(obs))
    for layer in layers:
        before, after = ref_obs.get(layer, set()), obs.get(layer, set())
        changed = len(before ^ after)
        if layer in INNER_LAYERS:
            print(f"obstructions {layer}: {len(before)} and {len(after)} shapes, {changed} differ (inside the block)")
        elif changed:
            faults.append(f"obstructions on {layer} differ in {changed} shapes")
        else:
            print(f"obstructions {layer}: {len(after)} shapes, equal")

    print(f"pins: {len(pins)} in both" if len(pins) == len(ref_pins) else f"pins: {len(ref_pins)} and {len(pins)}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL the abstract differs from the reference in {len(faults)} places outside the block's own layers")
        sys.exit(1)
    print("PASS the abstract equals the reference in its outline, pins and the M7 to M9 obstructions")


if __name__ == "__main__":
    main()
