#!/usr/bin/env python3
"""Hold the abstract to a reference release's outline, pins and M7 to M9 layers, exactly, on the frozen outline."""

import argparse
import ast
import pathlib
import re
import sys

# Obstructions on these layers follow the cells and wires inside the block,
# which a new release may change.
INNER_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "LVTN", "LVTP", "SLVTN", "SLVTP"}
BAND_LAYER = "M7"
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"

# The abstract leaves M8 open in the 2 um breaks where a regional strap
# changes net, and between the last strap and the core's top edge (0.44 um
# in 1.3's abstract, 1.72 um in 1.4's). Openings narrower than one M8 strap
# slot (2.8 um in flow/pdn.tcl) are accepted for that reason, and any wider
# one fails.
STRAP_SLOT_UM = 2.8

OUTLINE_FILE = pathlib.Path(__file__).with_name("check_floorplan.py")
TOLERANCE_UM = 0.0005


def read_outline(path):
    """DIE_UM and CORE_UM of the floorplan check, read without importing it."""
    found = {}
    for node in ast.parse(pathlib.Path(path).read_text()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("DIE_UM", "CORE_UM"):
                found[node.targets[0].id] = tuple(float(value) for value in ast.literal_eval(node.value))
    if set(found) != {"DIE_UM", "CORE_UM"} or any(len(box) != 4 for box in found.values()):
        raise SystemExit(f"ERROR {path}: no DIE_UM and CORE_UM boxes")
    return found["DIE_UM"], found["CORE_UM"]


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
            pins[pin] = {"lines": [], "shapes": []}
        elif pin and line == f"END {pin}":
            pin = None
        elif line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif line.startswith("LAYER "):
            layer = line.split()[1]
            if pin:
                pins[pin]["lines"].append(f"LAYER {layer}")
        elif line.startswith("RECT"):
            values = re.findall(r"-?[\d.]+", line)
            if len(values) != 4:
                raise SystemExit(f"ERROR {path}: a rectangle without four values: {line}")
            # Kept to a tenth of the 1 nm database unit, so that shapes compare exactly.
            box = tuple(round(float(value), 4) for value in values)
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
            else:
                raise SystemExit(f"ERROR {path}: a shape outside a pin or OBS: {line}")
        elif pin:
            pins[pin]["lines"].append(line)
        elif line.startswith(("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "MACRO", "DATABASE MICRONS")):
            header.append(line)
    if not header or not pins:
        raise SystemExit(f"ERROR {path}: no macro or no pins")
    return header, pins, obstructions


def macro_size(header):
    for line in header:
        found = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if found:
            return float(found[1]), float(found[2])
    return None


def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def is_supply(pin):
    return any(re.fullmatch(r"USE\s+(POWER|GROUND)\s*;", line) for line in pin["lines"])


def pin_edge(pin, die):
    """The die edge that every shape of a pin touches, or None."""
    left, bottom, right, top = die
    edges = set()
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        touched = {edge for edge, on in (("west", near(x1, left)), ("east", near(x2, right)),
                                         ("south", near(y1, bottom)), ("north", near(y2, top))) if on}
        edges.add(frozenset(touched))
    if len(edges) != 1:
        return None
    touched = next(iter(edges))
    return next(iter(touched)) if len(touched) == 1 else None


def edge_order(pins, die):
    """Signal pins by edge, in order along the edge (west to east, south to north)."""
    order = {}
    stray = []
    for name, pin in pins.items():
        if is_supply(pin):
            continue
        edge = pin_edge(pin, die)
        if edge is None:
            stray.append(name)
            continue
        _, (x1, y1, x2, y2) = pin["shapes"][0]
        along = (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2
        order.setdefault(edge, []).append((along, name))
    faults = [f"{len(stray)} signal pins do not lie on exactly one edge of the die, first {stray[0]}"] if stray else []
    return {edge: [name for _, name in sorted(names)] for edge, names in order.items()}, faults


def spans(boxes):
    return sorted({(x1, x2) for x1, _, x2, _ in boxes})


def band_count(boxes, left, right):
    """Open gaps between the obstructions' x spans, inside the die."""
    covered = left
    gaps = 0
    for x1, x2 in spans(boxes):
        if x1 > covered + TOLERANCE_UM:
            gaps += 1
        covered = max(covered, x2)
    return gaps + (1 if covered < right - TOLERANCE_UM else 0)


def open_pieces(boxes, area):
    """Parts of the area left uncovered by the boxes, as the bounding boxes of connected pieces."""
    left, bottom, right, top = area
    xs = sorted({left, right} | {min(max(x, left), right) for x1, _, x2, _ in boxes for x in (x1, x2)})
    ys = sorted({bottom, top} | {min(max(y, bottom), top) for _, y1, _, y2 in boxes for y in (y1, y2)})
    open_cells = set()
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if xs[i + 1] - xs[i] <= TOLERANCE_UM or ys[j + 1] - ys[j] <= TOLERANCE_UM:
                continue
            middle = ((xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2)
            if not any(x1 <= middle[0] <= x2 and y1 <= middle[1] <= y2 for x1, y1, x2, y2 in boxes):
                open_cells.add((i, j))
    pieces = []
    while open_cells:
        stack = [open_cells.pop()]
        cells = []
        while stack:
            cell = stack.pop()
            cells.append(cell)
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                neighbour = (cell[0] + step[0], cell[1] + step[1])
                if neighbour in open_cells:
                    open_cells.remove(neighbour)
                    stack.append(neighbour)
        pieces.append((xs[min(i for i, _ in cells)], ys[min(j for _, j in cells)],
                       xs[max(i for i, _ in cells) + 1], ys[max(j for _, j in cells) + 1]))
    return pieces


def span_text(values):
    return ", ".join(f"{x1:g}-{x2:g}" for x1, x2 in values)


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
        stream.write(f"# Written by scripts/abstract_compare.py --reduce from {origin or path}.\n")
        stream.write("# It keeps the outline, pins and M7 to M9 obstructions, without the obstructions inside the block.\n")
        stream.write("\n".join(kept) + "\n")
    read_abstract(out)


def box_text(layer, box):
    return f"{layer} " + " ".join(f"{value:g}" for value in box)


def shape_difference(before, after):
    """Shapes of the reference missing here and shapes new here, each as text of the first and a count."""
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))
    parts = []
    if missing:
        parts.append(f"{len(missing)} of the reference's shapes missing, first {box_text(*missing[0])}")
    if extra:
        parts.append(f"{len(extra)} new, first {box_text(*extra[0])}")
    return ", ".join(parts)


def compare(reference, abstract, outline_file):
    die, core = read_outline(outline_file)
    ref_header, ref_pins, ref_obs = read_abstract(reference)
    header, pins, obs = read_abstract(abstract)
    faults = []
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"outline from {outline_file}: die {die_width:g} x {die_height:g} um, "
          f"core ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g}) um")

    # Units, macro header and outline
    ref_size = macro_size(ref_header)
    size = macro_size(header)
    if ref_size is None:
        raise SystemExit(f"ERROR {reference}: no SIZE")
    if not (near(ref_size[0], die_width) and near(ref_size[1], die_height)):
        faults.append(f"the reference's size {ref_size[0]:g} x {ref_size[1]:g} um is not the frozen die "
                      f"of {die_width:g} x {die_height:g} um")
    if size is None or not (near(size[0], die_width) and near(size[1], die_height)):
        faults.append(f"macro size is {size}, not the frozen die of {die_width:g} x {die_height:g} um")
    header_lines = {line for line in header + ref_header if not line.startswith("SIZE")}
    for line in sorted(line for line in header_lines if (line in header) != (line in ref_header)):
        faults.append(f"header line '{line}' is {'only in the reference' if line in ref_header else 'new'}")

    # Pin names, directions, layers and shapes
    moved = []
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in ref_pins:
            faults.append(f"pin {name} is new")
        elif pins[name]["lines"] != ref_pins[name]["lines"]:
            faults.append(f"pin {name} differs in direction, use or layers")
        elif sorted(pins[name]["shapes"]) != sorted(ref_pins[name]["shapes"]):
            moved.append(name)
            gone = set(ref_pins[name]["shapes"]) - set(pins[name]["shapes"])
            new = set(pins[name]["shapes"]) - set(ref_pins[name]["shapes"])
            if len(gone) == len(new) == 1:
                faults.append(f"pin {name} moved from {box_text(*gone.pop())} in the reference to {box_text(*new.pop())}")
            else:
                difference = shape_difference(ref_pins[name]["shapes"], pins[name]["shapes"])
                faults.append(f"pin {name} has other shapes: {difference}")
    if list(pins) != list(ref_pins):
        faults.append("pins are listed in another order")
    if not moved:
        print(f"pin shapes: {len(set(pins) & set(ref_pins))} pins at the reference's positions")

    # Edge and order along the edge
    ref_order, ref_faults = edge_order(ref_pins, (0.0, 0.0) + ref_size)
    if ref_faults:
        raise SystemExit(f"ERROR {reference}: {ref_faults[0]}")
    order, edge_faults = edge_order(pins, die)
    faults += edge_faults
    for edge in sorted(set(ref_order) | set(order)):
        before, after = ref_order.get(edge, []), order.get(edge, [])
        if before == after:
            print(f"pins on the {edge} edge: {len(after)}, in the reference's order")
            continue
        changed = sorted(set(before) ^ set(after))
        if changed:
            faults.append(f"{edge} edge: {len(changed)} pins moved to or from it, first {changed[0]}")
        else:
            first = next(index for index, (one, other) in enumerate(zip(before, after)) if one != other)
            faults.append(f"{edge} edge: pins out of order from place {first}, {before[first]} against {after[first]}")

    # M7 to M9 and every other layer of the top, equal to the reference
    for layer in sorted(set(ref_obs) | set(obs)):
        before, after = ref_obs.get(layer, []), obs.get(layer, [])
        if layer in INNER_LAYERS:
            changed = len(set(before) ^ set(after))
            print(f"obstructions {layer}: {len(before)} and {len(after)} shapes, {changed} differ "
                  "(inside the block, not compared)")
        elif sorted(before) != sorted(after):
            difference = shape_difference([(layer, box) for box in before], [(layer, box) for box in after])
            faults.append(f"obstructions on {layer} differ from the reference's {len(before)}: {difference}")
        else:
            print(f"obstructions {layer}: {len(after)} shapes, equal to the reference's")

    # Frozen outline: M7 over the die height with the bands open
    bands = obs.get(BAND_LAYER, [])
    short = [box for box in bands if not (near(box[1], die[1]) and near(box[3], die[3]))]
    if short:
        faults.append(f"{len(short)} {BAND_LAYER} obstructions do not run the die height, "
                      f"first {box_text(BAND_LAYER, short[0])}")
    print(f"{BAND_LAYER} bands: {band_count(bands, die[0], die[2])} open across the die")

    # M8 over the core
    # A square of one slot fits in the open core exactly where a point of the
    # core, shrunk by half a slot, lies half a slot clear of every obstruction.
    half = STRAP_SLOT_UM / 2
    centres = open_pieces([(x1 - half, y1 - half, x2 + half, y2 + half) for x1, y1, x2, y2 in obs.get(STRAP_LAYER, [])],
                          (core[0] + half, core[1] + half, core[2] - half, core[3] - half))
    if centres:
        x1, y1, x2, y2 = max(centres, key=lambda piece: (piece[2] - piece[0]) * (piece[3] - piece[1]))
        faults.append(f"{STRAP_LAYER} obstructions leave open areas of the core wider than {STRAP_SLOT_UM} um: "
                      f"{len(centres)}, the largest from ({x1 - half:g}, {y1 - half:g}) to ({x2 + half:g}, {y2 + half:g})")
    else:
        print(f"obstructions {STRAP_LAYER}: no square of {STRAP_SLOT_UM} um of the core open")

    # M9 supply straps and columns over the core height
    def runs_core(box):
        return box[1] <= core[1] + TOLERANCE_UM and box[3] >= core[3] - TOLERANCE_UM \
            and box[1] >= die[1] - TOLERANCE_UM and box[3] <= die[3] + TOLERANCE_UM

    supply = [box for pin in pins.values() if is_supply(pin) for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
    supply += obs.get(SUPPLY_LAYER, [])
    short = [box for box in supply if not runs_core(box)]
    if short:
        faults.append(f"{len(short)} {SUPPLY_LAYER} straps or columns do not run the core height, "
                      f"first {box_text(SUPPLY_LAYER, short[0])}")
    print(f"{SUPPLY_LAYER} columns: x {span_text(spans(obs.get(SUPPLY_LAYER, [])))} um")

    print(f"pins: {len(pins)} in both" if len(pins) == len(ref_pins) else f"pins: {len(ref_pins)} and {len(pins)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="reference abstract, or the abstract to reduce")
    parser.add_argument("abstract", help="abstract to compare, or the reduced file to write")
    parser.add_argument("--outline", default=OUTLINE_FILE, help="script whose DIE_UM and CORE_UM give the outline")
    parser.add_argument("--reduce", action="store_true", help="write the compared parts of the reference")
    parser.add_argument("--origin", help="what the reduced file names as its source")
    args = parser.parse_args()
    if args.reduce:
        reduce_abstract(args.reference, args.abstract, args.origin)
        return

    faults = compare(args.reference, args.abstract, args.outline)
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print("FAIL the abstract differs from the reference outside the block's own layers, "
              f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        sys.exit(1)
    print("PASS the abstract equals the reference in outline, pins and their positions, edges and order, "
          "and M7 to M9, on the frozen outline with M8 over the core")


if __name__ == "__main__":
    main()
