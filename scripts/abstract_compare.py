#!/usr/bin/env python3
"""Hold the abstract to a reference release's: pins by name, edge and order, and the top's layers on the frozen outline."""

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
# in 1.3's abstract, 1.72 um on the 1.4 floorplan). Openings narrower than
# one M8 strap slot (2.8 um in flow/pdn.tcl) are accepted for that reason,
# and any wider one fails.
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
            box = tuple(round(float(value), 4) for value in values)
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
            else:
                raise SystemExit(f"ERROR {path}: a shape outside a pin or OBS: {line}")
        elif pin:
            pins[pin]["lines"].append(line)
        elif line.startswith(("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "MACRO")):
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


def shape_sizes(pin):
    return [(layer, round(x2 - x1, 4), round(y2 - y1, 4)) for layer, (x1, y1, x2, y2) in pin["shapes"]]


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
        stream.write(f"# Written by scripts/abstract_compare.py --reduce from {origin or path}: the outline, pins and\n")
        stream.write("# M7 to M9 obstructions of the abstract, without the obstructions inside the block.\n")
        stream.write("\n".join(kept) + "\n")
    read_abstract(out)


def compare(reference, abstract, outline_file):
    die, core = read_outline(outline_file)
    ref_header, ref_pins, ref_obs = read_abstract(reference)
    header, pins, obs = read_abstract(abstract)
    faults = []
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"outline from {outline_file}: die {die_width:g} x {die_height:g} um, "
          f"core ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g}) um")

    # Macro header and outline
    ref_size = macro_size(ref_header)
    size = macro_size(header)
    if ref_size is None:
        raise SystemExit(f"ERROR {reference}: no SIZE")
    if size is None or not (near(size[0], die_width) and near(size[1], die_height)):
        faults.append(f"macro size is {size}, not the frozen die of {die_width:g} x {die_height:g} um")
    if [line for line in header if not line.startswith("SIZE")] != [line for line in ref_header if not line.startswith("SIZE")]:
        faults.append(f"macro header differs outside SIZE: {ref_header} against {header}")

    # Pin names, directions, layers and shapes' sizes
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in ref_pins:
            faults.append(f"pin {name} is new")
        elif pins[name]["lines"] != ref_pins[name]["lines"]:
            faults.append(f"pin {name} differs in direction, use or layers")
        elif not is_supply(pins[name]) and shape_sizes(pins[name]) != shape_sizes(ref_pins[name]):
            faults.append(f"pin {name} has other shapes: {shape_sizes(ref_pins[name])} against {shape_sizes(pins[name])}")
    if list(pins) != list(ref_pins):
        faults.append("pins are listed in another order")

    # Edge and order along the edge, each on its own outline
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
        moved = sorted(set(before) ^ set(after))
        if moved:
            faults.append(f"{edge} edge: {len(moved)} pins moved to or from it, first {moved[0]}")
        else:
            first = next(index for index, (one, other) in enumerate(zip(before, after)) if one != other)
            faults.append(f"{edge} edge: pins out of order from place {first}, {before[first]} against {after[first]}")

    # M7 bands over the whole die height
    expected = sorted((x1, die[1], round(min(x2, die[2]), 4), die[3]) for x1, _, x2, _ in ref_obs.get(BAND_LAYER, [])
                      if x1 < die[2] - TOLERANCE_UM)
    bands = band_count(ref_obs.get(BAND_LAYER, []), 0.0, ref_size[0])
    found = sorted(obs.get(BAND_LAYER, []))
    same = len(found) == len(expected) and all(all(near(a, b) for a, b in zip(one, other))
                                               for one, other in zip(found, expected))
    open_bands = band_count(found, die[0], die[2])
    if not same:
        faults.append(f"{BAND_LAYER} obstructions differ from the reference's x spans over the die height "
                      f"({len(expected)} expected, {len(found)} found)")
    elif open_bands != bands:
        faults.append(f"{BAND_LAYER} leaves {open_bands} bands open, the reference {bands}")
    else:
        print(f"obstructions {BAND_LAYER}: {len(found)} shapes over the die height, "
              f"{open_bands} bands open as in the reference")

    # M8 over the core
    # A square of one slot fits in the open core exactly where a point of the
    # core, shrunk by half a slot, lies half a slot clear of every obstruction.
    half = STRAP_SLOT_UM / 2
    centres = open_pieces([(x1 - half, y1 - half, x2 + half, y2 + half) for x1, y1, x2, y2 in obs.get(STRAP_LAYER, [])],
                          (core[0] + half, core[1] + half, core[2] - half, core[3] - half))
    if centres:
        x1, y1, x2, y2 = max(centres, key=lambda piece: (piece[2] - piece[0]) * (piece[3] - piece[1]))
        faults.append(f"{STRAP_LAYER} obstructions leave the core open wider than {STRAP_SLOT_UM} um in "
                      f"{len(centres)} areas, the largest from ({x1 - half:g}, {y1 - half:g}) to ({x2 + half:g}, {y2 + half:g})")
    else:
        print(f"obstructions {STRAP_LAYER}: {len(obs.get(STRAP_LAYER, []))} shapes, "
              f"no square of {STRAP_SLOT_UM} um of the core open")

    # M9 supply columns at the reference's x spans, over the core height
    def runs_core(box):
        return box[1] <= core[1] + TOLERANCE_UM and box[3] >= core[3] - TOLERANCE_UM \
            and box[1] >= die[1] - TOLERANCE_UM and box[3] <= die[3] + TOLERANCE_UM

    for name in sorted(name for name, pin in ref_pins.items() if is_supply(pin)):
        if name not in pins:
            continue
        ref_spans = spans(box for layer, box in ref_pins[name]["shapes"] if layer == SUPPLY_LAYER)
        boxes = [box for layer, box in pins[name]["shapes"] if layer == SUPPLY_LAYER]
        missing = [span for span in ref_spans if span not in spans(boxes)]
        extra = [span for span in spans(boxes) if span not in ref_spans]
        short = [box for box in boxes if not runs_core(box)]
        if missing or extra:
            faults.append(f"{name} on {SUPPLY_LAYER}: straps missing at x {span_text(missing) or 'none'}, "
                          f"new at x {span_text(extra) or 'none'}")
        if short:
            faults.append(f"{name} on {SUPPLY_LAYER}: {len(short)} straps do not run the core height, "
                          f"first {short[0]}")
        if not (missing or extra or short):
            print(f"pin {name}: {len(boxes)} {SUPPLY_LAYER} straps at the reference's x spans over the core height")
    ref_columns = spans(ref_obs.get(SUPPLY_LAYER, []))
    columns = obs.get(SUPPLY_LAYER, [])
    if spans(columns) != ref_columns:
        faults.append(f"{SUPPLY_LAYER} obstructions at x {span_text(spans(columns)) or 'none'} "
                      f"against the reference's {span_text(ref_columns)}")
    elif not all(runs_core(box) for box in columns):
        faults.append(f"{SUPPLY_LAYER} obstructions do not all run the core height")
    else:
        print(f"obstructions {SUPPLY_LAYER}: columns at x {span_text(ref_columns)} um over the core height")

    # other layers of the top, equal; the block's own, counted
    for layer in sorted(set(ref_obs) | set(obs)):
        if layer in (BAND_LAYER, STRAP_LAYER, SUPPLY_LAYER):
            continue
        before, after = set(ref_obs.get(layer, [])), set(obs.get(layer, []))
        changed = len(before ^ after)
        if layer in INNER_LAYERS:
            print(f"obstructions {layer}: {len(before)} and {len(after)} shapes, {changed} differ (inside the block)")
        elif changed:
            faults.append(f"obstructions on {layer} differ in {changed} shapes")
        else:
            print(f"obstructions {layer}: {len(after)} shapes, equal")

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
        print(f"FAIL the abstract differs from the reference in {len(faults)} places outside the block's own layers")
        sys.exit(1)
    print("PASS the abstract keeps the reference's pins, edges, pin order, M7 bands and M9 columns "
          "on the frozen outline, with M8 over the core")


if __name__ == "__main__":
    main()
