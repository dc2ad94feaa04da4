"""Picture of a placed or routed DEF with every standard cell coloured by its unit."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import lef_cells

LANES = [f"u_lane[{lane}]" for lane in range(8)]

# Lanes alternate dark and light blue, so that neighbours stay apart
LANE_COLOURS = [0x08306b, 0x6baed6, 0x2171b5, 0x9ecae1, 0x08519c, 0x4292c6, 0x3d6fa8, 0xc6dbef]
UNIT_COLOURS = {
    "u_intake": 0xe69f00,
    "u_gather": 0x2ca02c,
    "u_decision": 0xd62728,
    "u_ratectl": 0x9467bd,
    "u_predictor": 0x8c564b,
    "u_cdc": 0xe377c2,
    "u_ahb": 0xbcbd22,
    "u_stats": 0x17becf,
    "u_record": 0xffd92f,
    "u_dispatch": 0x00695c,
    "u_tap": 0x222222,
    "u_mbist": 0xff00ff,
}
OTHER = "other"
OTHER_COLOUR = 0xd3d3d3
SRAM_COLOUR = 0x000000
BAND_COLOUR = 0x505050
TEXT_COLOUR = 0x000000

# Half a screen pixel per image pixel, so the legend's bitmap font and the
# frames are drawn twice their usual size
RESOLUTION = 0.5


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def unit_of(name):
    """First level of the name. Cells that an ECO copied into a unit keep the
    unit after the eco_ prefix."""
    name = name.replace("\\", "")
    first = name.split(".")[0] if "." in name else ""
    if first.startswith("eco_u_"):
        first = first[len("eco_"):]
    return first if first in UNIT_COLOURS or first in LANES else OTHER


def read_lefs(lef_dir):
    cells = lef_cells.read_lefs(lef_dir)
    if not cells:
        fail(f"no LEF in {lef_dir}")
    return cells


def read_def(path):
    """Die, placed components and M7 blockages of a DEF, in database units."""
    die = None
    dbu = None
    components = []
    blockages = []
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components.append(statement)
            else:
                blockages.append(statement)
            statement = []
    if die is None or dbu is None:
        fail(f"{path} has no DIEAREA or UNITS")
    if not components:
        fail(f"{path} has no components")
    return dbu, die, components, blockages


def placed(statement):
    """Name, cell, location and orientation of a component, or None if unplaced."""
    name, cell = statement[1], statement[2]
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            return name, cell, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
    return None


def m7_bands(blockages, dbu, die, floorplan):
    """The M7 bands from the DEF's blockages, or else from the floorplan
    script's band figures, which the final DEF needs since the flow's last
    step drops every obstruction."""
    bands = []
    for words in blockages:
        if "LAYER" in words and words[words.index("LAYER") + 1] == "M7" and "RECT" in words:
            numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
            bands.append(tuple(numbers[:4]))
    if bands:
        return sorted(bands), "the DEF's M7 blockages"

    with open(floorplan) as stream:
        text = stream.read()
    figures = {}
    for key in ("band_width", "band_pitch", "band_start"):
        match = re.search(rf"^\s*set {key} ([\d.]+)\s*$", text, re.M)
        if not match:
            fail(f"{floorplan} sets no {key}")
        figures[key] = round(float(match.group(1)) * dbu)
    x = figures["band_start"]
    while x < die[2]:
        bands.append((x, die[1], min(x + figures["band_width"], die[2]), die[3]))
        x += figures["band_pitch"]
    return bands, f"the band figures of {floorplan}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    cells = read_lefs(args.lef_dir)
    dbu, die, components, blockages = read_def(args.def_file)
    scale = 1000 // dbu if 1000 % dbu == 0 else None
    if scale is None:
        fail(f"DEF units of {dbu} per um do not divide 1000")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    groups = LANES + list(UNIT_COLOURS) + [OTHER]
    layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(groups)}
    sram_layer = layout.layer(100, 0)
    band_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    legend_layers = {}

    # Cells by unit
    counts = dict.fromkeys(groups, 0)
    centres = {group: [] for group in groups}
    srams = []
    unplaced = 0
    left_out = 0
    for statement in components:
        entry = placed(statement)
        if entry is None:
            unplaced += 1
            continue
        name, cell, x, y, orient = entry
        if cell not in cells or cells[cell]["size"] is None:
            fail(f"cell {cell} of {name} is in no LEF under {args.lef_dir}")
        width, height = (round(size * 1000) for size in cells[cell]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        if cells[cell]["class"] == "BLOCK":
            srams.append((name, box))
        elif cells[cell]["class"] == "CORE SPACER":
            left_out += 1
        else:
            group = unit_of(name)
            counts[group] += 1
            centres[group].append(box.center().x)
            top.shapes(layers[group]).insert(box)
    for _, box in srams:
        top.shapes(sram_layer).insert(box)

    bands, band_source = m7_bands(blockages, dbu, die, args.floorplan)
    for band in bands:
        top.shapes(band_layer).insert(db.Box(*(value * scale for value in band)))
    die_box = db.Box(*(value * scale for value in die))
    top.shapes(die_layer).insert(die_box)

    # Legend to the right of the die, one row per unit
    um = 1000
    row = 11 * um
    swatch_width = 8 * um
    swatch_height = 5 * um
    legend_x = die_box.right + 8 * um
    legend_y = die_box.top - 4 * um
    text_layer = layout.layer(300, 0)

    def legend_layer(colour, pattern):
        key = (colour, pattern)
        if key not in legend_layers:
            legend_layers[key] = layout.layer(200 + len(legend_layers), 0)
        return legend_layers[key]

    def text(label, x, y):
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(x, y))))

    entries = [("u_intake", [UNIT_COLOURS["u_intake"]], 0),
               ("u_lane[0..7]", LANE_COLOURS, 0)]
    entries += [(unit, [colour], 0) for unit, colour in UNIT_COLOURS.items() if unit != "u_intake"]
    entries += [("clock tree,\nrepair, taps", [OTHER_COLOUR], 0),
                ("SRAM 256x128", [SRAM_COLOUR], 1),
                ("M7 band, top", [BAND_COLOUR], 5)]
    y = legend_y
    for label, colours, pattern in entries:
        step = swatch_width // len(colours)
        for part, colour in enumerate(colours):
            box = db.Box(legend_x + part * step, y - swatch_height, legend_x + (part + 1) * step, y)
            top.shapes(legend_layer(colour, pattern)).insert(box)
        for line in label.split("\n"):
            text(line, legend_x + swatch_width + 2 * um, y - swatch_height)
            y -= row * 6 // 10
        y -= row * 4 // 10

    # Lane numbers under the die, at the middle of each lane's cells
    for index, lane in enumerate(LANES):
        if centres[lane]:
            x = sum(centres[lane]) // len(centres[lane])
            text(str(index), x - 1 * um, die_box.bottom - 8 * um)

    # Drawing order: cells, SRAMs, bands, die, legend
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("markers-visible", "false")
    cellview = view.show_layout(layout, True)
    view.clear_layers()

    def show(layer, colour, pattern, width=0, transparent=False):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)

    show(layers[OTHER], OTHER_COLOUR, 0)
    for lane, colour in zip(LANES, LANE_COLOURS):
        show(layers[lane], colour, 0)
    for unit, colour in UNIT_COLOURS.items():
        show(layers[unit], colour, 0)
    show(sram_layer, SRAM_COLOUR, 1, width=1)
    show(band_layer, BAND_COLOUR, 5, transparent=True)
    show(die_layer, 0x000000, 1, width=1)
    for (colour, pattern), layer in legend_layers.items():
        show(layer, colour, pattern, width=1 if pattern else 0)
    show(text_layer, TEXT_COLOUR, 0)
    view.max_hier()

    frame = db.DBox(die_box.left / 1000.0 - 3.0, die_box.bottom / 1000.0 - 10.0,
                    (legend_x + 74 * um) / 1000.0, die_box.top / 1000.0 + 3.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, RESOLUTION, frame, False)

    total = sum(counts.values())
    print(f"{total} cells drawn, {left_out} fill cells left out, {unplaced} unplaced, {len(srams)} SRAMs")
    for group in groups:
        print(f"  {group:<14}{counts[group]:>8}")
    print(f"{len(bands)} M7 bands from {band_source}")
    print(f"wrote {args.png}, {args.width} x {height} px, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
