"""Picture of the spare groups over a faint unit map, with the spares that a metal-only ECO used."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

import unit_picture
from unit_picture import LANES, LANE_COLOURS, UNIT_COLOURS, OTHER, OTHER_COLOUR, fail

# Spare names, as flow/spares.tcl gives them
FULL_SPARE = re.compile(r"^(spare\d{3,})_([a-z0-9]+)_(\d+)$")
CHANNEL_SPARE = re.compile(r"^(spare_channel\d+_\d+)_([a-z0-9]+)_(\d+)$")

# Share of the unit colour left after mixing with white
FAINT = 0.3

GROUP_COLOUR = 0x1a1a80
FREE_COLOUR = 0x9090b0
USED_COLOUR = 0xff2000
USED_GROUP_COLOUR = 0xe00000
SRAM_COLOUR = 0x000000
TEXT_COLOUR = 0x000000

# A group is one row high (0.27 um), so its box is grown to read as a box,
# and each spare is drawn as a bar across most of that height
GROUP_MARGIN_UM = 1.6
BAR_MARGIN_UM = 0.6
USED_WIDTH_UM = 1.0


def faint(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(channel * FAINT + 255 * (1 - FAINT)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def group_of(name):
    for pattern, kind in ((FULL_SPARE, "full"), (CHANNEL_SPARE, "channel")):
        match = pattern.match(name)
        if match:
            return match.group(1), kind
    return None


def read_used(path):
    """Instance names of the spares in the change report's table."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.match(r"Spares used: (\d+) of \d+ free", lines[0]) if lines else None
    if not match:
        fail(f"{path} does not begin with a 'Spares used:' line")
    if len(lines) < 2 or lines[1].split()[:2] != ["spare", "master"]:
        fail(f"{path} has no table header on its second line")
    used = []
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip():
            break
        words = line.split()
        if not words[0].startswith("spare"):
            fail(f"{path} line {number} names no spare: {line.strip()}")
        used.append(words[0])
    else:
        fail(f"{path} has no blank line after its table of spares")
    if len(used) != int(match.group(1)):
        fail(f"{path} says {match.group(1)} spares used but lists {len(used)}")
    if len(set(used)) != len(used):
        fail(f"{path} lists a spare twice")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("change_report")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for path in (args.def_file, args.change_report):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = unit_picture.read_lefs(args.lef_dir)
    dbu, die, components, _ = unit_picture.read_def(args.def_file)
    if 1000 % dbu:
        fail(f"DEF units of {dbu} per um do not divide 1000")
    scale = 1000 // dbu
    used = read_used(args.change_report)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    units = LANES + list(UNIT_COLOURS) + [OTHER]
    unit_layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
    sram_layer = layout.layer(100, 0)
    die_layer = layout.layer(102, 0)
    group_layer = layout.layer(110, 0)
    used_group_layer = layout.layer(111, 0)
    free_layer = layout.layer(112, 0)
    used_layer = layout.layer(113, 0)
    text_layer = layout.layer(300, 0)

    # Cells by unit, spares by group
    groups = {}
    spares = {}
    srams = 0
    for statement in components:
        entry = unit_picture.placed(statement)
        if entry is None:
            continue
        name, cell, x, y, orient = entry
        if cell not in cells or cells[cell]["size"] is None:
            fail(f"cell {cell} of {name} is in no LEF under {args.lef_dir}")
        width, height = (round(size * 1000) for size in cells[cell]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        if cells[cell]["class"] == "BLOCK":
            top.shapes(sram_layer).insert(box)
            srams += 1
            continue
        if cells[cell]["class"] == "CORE SPACER":
            continue
        if name.startswith("spare"):
            group = group_of(name)
            if group is None:
                fail(f"spare {name} fits neither the full nor the channel group pattern")
            members = groups.setdefault(group[0], {"kind": group[1], "box": db.Box()})
            members["box"] += box
            spares[name] = (group[0], box)
        top.shapes(unit_layers[unit_picture.unit_of(name)]).insert(box)
    if not spares:
        fail(f"{args.def_file} has no spare cell")
    missing = [name for name in used if name not in spares]
    if missing:
        fail(f"{args.def_file} lacks {len(missing)} of the spares that {args.change_report} lists: {', '.join(missing[:5])}")

    # Group boxes, and a bar for every spare
    margin = round(GROUP_MARGIN_UM * 1000)
    bar_margin = round(BAR_MARGIN_UM * 1000)
    used_width = round(USED_WIDTH_UM * 1000)
    used_groups = {spares[name][0] for name in used}
    used_names = set(used)
    for name, group in groups.items():
        layer = used_group_layer if name in used_groups else group_layer
        top.shapes(layer).insert(group["box"].enlarged(margin, margin))
    for name, (group, box) in spares.items():
        bottom = groups[group]["box"].bottom - bar_margin
        top_edge = groups[group]["box"].top + bar_margin
        if name in used_names:
            centre = box.center().x
            half_width = max(box.width(), used_width) // 2
            top.shapes(used_layer).insert(db.Box(centre - half_width, bottom, centre + half_width, top_edge))
        else:
            top.shapes(free_layer).insert(db.Box(box.left, bottom, box.right, top_edge))
    die_box = db.Box(*(value * scale for value in die))
    top.shapes(die_layer).insert(die_box)

    # Legend to the right of the die
    um = 1000
    row = 11 * um
    swatch_width = 8 * um
    swatch_height = 5 * um
    legend_x = die_box.right + 8 * um
    legend_layers = {}

    def legend_layer(colour, pattern, width):
        key = (colour, pattern, width)
        if key not in legend_layers:
            legend_layers[key] = layout.layer(200 + len(legend_layers), 0)
        return legend_layers[key]

    def text(label, x, y):
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(x, y))))

    full = sum(1 for group in groups.values() if group["kind"] == "full")
    channel = len(groups) - full
    entries = [("spare group,\nunused", GROUP_COLOUR, 1, 3),
               ("spare group with\nused spares", USED_GROUP_COLOUR, 1, 3),
               ("free spare", FREE_COLOUR, 0, 0),
               ("used spare", USED_COLOUR, 0, 0),
               ("SRAM 256x128", SRAM_COLOUR, 1, 1)]
    y = die_box.top - 4 * um
    for label, colour, pattern, width in entries:
        box = db.Box(legend_x, y - swatch_height, legend_x + swatch_width, y)
        top.shapes(legend_layer(colour, pattern, width)).insert(box)
        for line in label.split("\n"):
            text(line, legend_x + swatch_width + 2 * um, y - swatch_height)
            y -= row * 6 // 10
        y -= row * 4 // 10
    y -= row // 2
    for line in (f"{len(groups)} groups:", f"{full} full,", f"{channel} in channels", "",
                 f"{len(used)} spares used", f"in {len(used_groups)} groups", "",
                 "cells faintly", "coloured by unit"):
        text(line, legend_x, y - swatch_height)
        y -= row * 6 // 10

    # Drawing order: cells, SRAMs, die, group boxes, spares, legend
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("markers-visible", "false")
    cellview = view.show_layout(layout, True)
    view.clear_layers()

    def show(layer, colour, pattern, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(unit_layers[OTHER], faint(OTHER_COLOUR), 0)
    for lane, colour in zip(LANES, LANE_COLOURS):
        show(unit_layers[lane], faint(colour), 0)
    for unit, colour in UNIT_COLOURS.items():
        show(unit_layers[unit], faint(colour), 0)
    show(sram_layer, SRAM_COLOUR, 1, width=1)
    show(die_layer, 0x000000, 1, width=1)
    show(group_layer, GROUP_COLOUR, 1, width=3)
    show(used_group_layer, USED_GROUP_COLOUR, 1, width=3)
    show(free_layer, FREE_COLOUR, 0)
    show(used_layer, USED_COLOUR, 0)
    for (colour, pattern, width), layer in legend_layers.items():
        show(layer, colour, pattern, width)
    show(text_layer, TEXT_COLOUR, 0)
    view.max_hier()

    frame = db.DBox(die_box.left / 1000.0 - 3.0, die_box.bottom / 1000.0 - 3.0,
                    (legend_x + 60 * um) / 1000.0, die_box.top / 1000.0 + 3.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, unit_picture.RESOLUTION, frame, False)

    print(f"{len(spares)} spares in {len(groups)} groups ({full} full, {channel} in channels), {srams} SRAMs")
    print(f"{len(used)} spares used, in {len(used_groups)} groups")
    print(f"wrote {args.png}, {args.width} x {height} px, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
