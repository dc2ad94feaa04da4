"""Picture of the setup endpoints under the bar, coloured by slack, over a faint unit map of a routed DEF."""

import argparse
import math
import os

import klayout.db as db
import klayout.lay as lay

import timing_classes
import unit_picture
from spares_picture import faint
from unit_picture import LANES, LANE_COLOURS, UNIT_COLOURS, OTHER, OTHER_COLOUR, fail

# Slack bins of 10 ps below zero, dark red for the worst, and two bins
# between zero and the bar in blue
NEGATIVE_COLOURS = [0x67000d, 0xa50f15, 0xcb181d, 0xef3b2c, 0xfb6a4a, 0xfc9272, 0xfcbba1]
POSITIVE_COLOURS = [0x2171b5, 0x9ecae1]
BIN_PS = 10
SRAM_COLOUR = 0x000000
TEXT_COLOUR = 0x000000

# The legend's font at 1.4 times its usual size, smaller than the unit
# picture's, so that two legend columns fit beside the die
RESOLUTION = 0.7

# A flop is about 1.3 x 0.27 um, so each endpoint is drawn as a square of
# this side around its cell's centre
MARKER_UM = 2.4


def slack_bins(worst, bar):
    """(low, high, colour) from the worst slack up to the bar."""
    low = min(-BIN_PS, math.floor(worst / BIN_PS) * BIN_PS)
    count = -low // BIN_PS
    if count > len(NEGATIVE_COLOURS):
        fail(f"worst slack {worst} ps needs {count} bins below zero, and there are colours for {len(NEGATIVE_COLOURS)}")
    colours = NEGATIVE_COLOURS[len(NEGATIVE_COLOURS) - count:]
    bins = [(low + index * BIN_PS, low + (index + 1) * BIN_PS, colour) for index, colour in enumerate(colours)]
    half = bar / 2
    bins += [(0, half, POSITIVE_COLOURS[0]), (half, bar, POSITIVE_COLOURS[1])]
    return bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("tables", nargs="+", metavar="TSV", help="tables of scripts/timing_classes.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} is missing")

    # Worst slack of each register over every table. A path that ends on an
    # output port is drawn at its launching register.
    slacks = {}
    bars = set()
    runs = []
    for path in args.tables:
        header, rows = timing_classes.read_table(path)
        bars.add(header["bar"])
        runs.append(f"{header['mode']} at {header['period']:g} ps")
        for row in rows:
            pin = row["endpoint"] if "/" in row["endpoint"] else row["startpoint"]
            if "/" not in pin:
                fail(f"{path} line {row['line']}: neither end of the path is an instance pin")
            instance = pin.rsplit("/", 1)[0]
            slacks[instance] = min(row["slack"], slacks.get(instance, math.inf))
    if len(bars) != 1:
        fail(f"the tables have different bars: {sorted(bars)}")
    bar = bars.pop()
    if not slacks:
        fail("the tables hold no endpoint under the bar")
    bins = slack_bins(min(slacks.values()), bar)

    cells = unit_picture.read_lefs(args.lef_dir)
    dbu, die, components, _ = unit_picture.read_def(args.def_file)
    if 1000 % dbu:
        fail(f"DEF units of {dbu} per um do not divide 1000")
    scale = 1000 // dbu

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("slack")
    units = LANES + list(UNIT_COLOURS) + [OTHER]
    unit_layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
    bin_layers = [layout.layer(50 + index, 0) for index in range(len(bins))]
    sram_layer = layout.layer(100, 0)
    die_layer = layout.layer(102, 0)
    text_layer = layout.layer(300, 0)

    # Cells by unit, endpoints by slack bin
    half_marker = round(MARKER_UM * 1000) // 2
    drawn = [0] * len(bins)
    found = set()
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
        elif cells[cell]["class"] != "CORE SPACER":
            top.shapes(unit_layers[unit_picture.unit_of(name)]).insert(box)
        instance = name.replace("\\", "")
        if instance in slacks:
            slack = slacks[instance]
            index = next(index for index, (_, high, _) in enumerate(bins) if slack < high)
            centre = box.center()
            top.shapes(bin_layers[index]).insert(db.Box(centre.x - half_marker, centre.y - half_marker,
                                                        centre.x + half_marker, centre.y + half_marker))
            drawn[index] += 1
            found.add(instance)
    missing = sorted(set(slacks) - found)
    if missing:
        fail(f"{args.def_file} lacks {len(missing)} endpoint cells of the tables, such as {', '.join(missing[:3])}")
    die_box = db.Box(*(value * scale for value in die))
    top.shapes(die_layer).insert(die_box)

    # Legend in two columns right of the die: slack, then units
    um = 1000
    row = 11 * um
    swatch_width = 8 * um
    swatch_height = 5 * um
    legend_layers = {}

    def legend_layer(colour, pattern, width):
        key = (colour, pattern, width)
        if key not in legend_layers:
            legend_layers[key] = layout.layer(200 + len(legend_layers), 0)
        return legend_layers[key]

    def text(label, x, y):
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(x, y))))

    def column(entries, x, y):
        for label, colour, pattern, width in entries:
            if colour is not None:
                box = db.Box(x, y - swatch_height, x + swatch_width, y)
                top.shapes(legend_layer(colour, pattern, width)).insert(box)
            for line in label.split("\n"):
                text(line, x + (swatch_width + 2 * um if colour is not None else 0), y - swatch_height)
                y -= row * 6 // 10
            y -= row * 4 // 10

    slack_x = die_box.right + 8 * um
    entries = [("worst slack (ps)", None, 0, 0)]
    for (low, high, colour), count in zip(bins, drawn):
        entries.append((f"{low:+g} to {high:+g}: {count}", colour, 0, 0))
    entries += [("", None, 0, 0), (f"{len(slacks)} registers", None, 0, 0), (f"under +{bar:g} ps in", None, 0, 0)]
    entries += [(run, None, 0, 0) for run in runs]
    column(entries, slack_x, die_box.top - 4 * um)

    unit_x = slack_x + 62 * um
    entries = [("unit, faint", None, 0, 0), ("u_lane[0..7]", faint(LANE_COLOURS[2]), 0, 0)]
    entries += [(unit, faint(colour), 0, 0) for unit, colour in UNIT_COLOURS.items()]
    entries += [("clock tree,\nrepair, taps", faint(OTHER_COLOUR), 0, 0), ("SRAM 256x128", SRAM_COLOUR, 1, 1)]
    column(entries, unit_x, die_box.top - 4 * um)

    # Drawing order: cells, SRAMs, die, endpoints from the best bin to the worst, legend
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
    for layer, (_, _, colour) in reversed(list(zip(bin_layers, bins))):
        show(layer, colour, 0)
    for (colour, pattern, width), layer in legend_layers.items():
        show(layer, colour, pattern, width)
    show(text_layer, TEXT_COLOUR, 0)
    view.max_hier()

    frame = db.DBox(die_box.left / 1000.0 - 3.0, die_box.bottom / 1000.0 - 3.0,
                    (unit_x + 50 * um) / 1000.0, die_box.top / 1000.0 + 3.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, RESOLUTION, frame, False)

    print(f"{len(slacks)} registers under +{bar:g} ps from {', '.join(runs)}")
    for (low, high, _), count in zip(bins, drawn):
        print(f"  {low:+g} to {high:+g} ps: {count}")
    print(f"wrote {args.png}, {args.width} x {height} px, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
