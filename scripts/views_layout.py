"""Reads back the GDS and the abstract of guillemot_saq."""

import argparse
import re
import sys

import klayout.db as db

# M7 bands reserved for the top
BAND_START_UM = 4.8
BAND_WIDTH_UM = 4.8
BAND_PITCH_UM = 14.4
BAND_LAYER = "M7"

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def layer_region(layout, cell, name):
    index = layout.find_layer(name)
    return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))


def netlist_ports(path):
    """Port bits of the top module, as the netlist declares them."""
    bits = set()
    text = open(path).read()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def check_abstract(lef, top, netlist):
    layout = db.Layout()
    layout.read(lef)
    cells = [cell for cell in layout.each_cell() if cell.name == top]
    if not cells:
        report(False, "abstract", f"{lef} has no macro {top}")
        return None
    cell = cells[0]
    dbu = layout.dbu
    outline = layer_region(layout, cell, "OUTLINE").bbox()
    width, height = outline.width() * dbu, outline.height() * dbu
    report(not outline.empty(), "abstract", f"{top} of {width:.3f} x {height:.3f} um")

    # bands over the whole height, from the west edge on
    bands = db.Region()
    start = BAND_START_UM
    while start < width:
        bands.insert(db.Box(round(start / dbu), 0, round(min(start + BAND_WIDTH_UM, width) / dbu), outline.top))
        start += BAND_PITCH_UM

    # the bands open for the top's buses, the strips between them blocked
    blocked = layer_region(layout, cell, f"{BAND_LAYER}.OBS")
    taken = bands & blocked
    report(taken.is_empty(), "M7 bands",
           f"{bands.count()} bands of {BAND_WIDTH_UM} um on {BAND_PITCH_UM} um from x = {BAND_START_UM} um, "
           f"{taken.area() * dbu * dbu:.3f} um2 of them under M7 obstructions")
    strips = db.Region(outline) - bands
    gaps = strips - blocked
    report(gaps.is_empty(), "M7 between bands", f"{gaps.area() * dbu * dbu:.3f} um2 of M7 between the bands left open")

    pin_layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".PIN"):
            pin_layers[name[:-4]] = db.Region(cell.begin_shapes_rec(index))
    in_bands = pin_layers.get(BAND_LAYER, db.Region()) & bands
    counts = ", ".join(f"{layer} {region.count()}" for layer, region in sorted(pin_layers.items()))
    report(in_bands.is_empty(), "pins", f"{in_bands.count()} {BAND_LAYER} pin shapes in a band; pin shapes by layer: {counts}")

    # every signal port of the netlist is a pin of the abstract, and no more
    text = open(lef).read()
    supplies = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\b).)*?USE\s+(?:POWER|GROUND)", text, re.M | re.S))
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M)) - supplies
    ports = netlist_ports(netlist)
    report(pins == ports, "pins against netlist",
           f"{len(pins)} signal pins, {len(ports)} netlist ports, {len(pins - ports)} pins not in the netlist, "
           f"{len(ports - pins)} ports without a pin")
    return width, height


def check_gds(gds, top, size):
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [top], "GDS top cell", f"{', '.join(tops)}; {layout.cells()} cells, {layout.layers()} layers")
    if tops != [top] or size is None:
        return
    box = layout.top_cell().dbbox()
    same = max(abs(box.left), abs(box.bottom), abs(box.width() - size[0]), abs(box.height() - size[1])) < 0.001
    report(same, "GDS extent", f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
           f"against the abstract's {size[0]:.3f} x {size[1]:.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    size = check_abstract(args.lef, args.top, args.netlist)
    check_gds(args.gds, args.top, size)
    if failures:
        print(f"FAIL {len(failures)} of the read-back checks: {', '.join(failures)}")
        sys.exit(1)


main()
