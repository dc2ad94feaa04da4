"""Picture of the routed clock nets of a DEF, coloured by their level in each clock's tree."""

import argparse
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

import unit_picture

# Clock roots and the cells that a clock passes through
CLOCKS = ["clk_core", "hclk", "tck"]
MUXES = {"u_clk_core_mux.u_mux": "clk_core", "u_hclk_mux.u_mux": "hclk"}
TREE_CELLS = ("BUF", "INV", "ICG")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
CLOCK_PIN = "CLK"

# Colours from the root to the deepest level above the leaves, then the leaves
SCHEMES = {
    "clk_core": ([0xa50026, 0xe34a33, 0xfc8d59, 0xfdcc4c], 0x4575b4),
    "hclk": ([0x00441b, 0x1b7837, 0x5aae61, 0xa6dba0], 0x35978f),
    "tck": ([0x49006a, 0x7a0177, 0xc51b8a, 0xf768a1], 0x8c6bb1),
}
MARKS = [
    ("tck_trunk", "tck trunk", 0x0096c8),
    ("tck_hclk_delay", "hclk delay", 0x006d2c),
    ("tck_tap_delay", "TAP delay", 0xb35806),
    ("tck_fall_delay", "falling-edge delay", 0x8e0152),
]
CELL_COLOUR = 0xe6e6e6
SRAM_COLOUR = 0x404040
BAND_COLOUR = 0xc8c8c8
TEXT_COLOUR = 0x000000

# Drawn widths in um, wider than the wires so that the tree reads at a
# whole-die scale
ROOT_WIDTH = 1.6
DEEPEST_WIDTH = 0.6
LEAF_WIDTH = 0.3
MARK_SIZE = 3.2


def read_nets(path):
    """Rows, pins and the connections of every net, with the file offset at
    which each net begins, so that wires can be read for chosen nets alone."""
    rows = []
    pins = {}
    nets = {}
    offsets = {}
    section = None
    statement = []
    net = None
    in_connections = False
    offset = 0
    with open(path, "rb") as stream:
        for line in stream:
            start = offset
            offset += len(line)
            if section is None:
                if line.startswith(b"ROW "):
                    rows.append(line.split())
                elif line.startswith(b"PINS "):
                    section = "PINS"
                elif line.startswith(b"NETS "):
                    section = "NETS"
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == b"END":
                section = None
                continue

            if section == "PINS":
                statement += words
                if statement[-1] == b";":
                    name = statement[1].decode()
                    entry = {"net": None, "at": None}
                    for index, word in enumerate(statement):
                        if word == b"NET" and entry["net"] is None:
                            entry["net"] = statement[index + 1].decode()
                        elif word in (b"PLACED", b"FIXED", b"COVER") and entry["at"] is None:
                            entry["at"] = (int(statement[index + 2]), int(statement[index + 3]))
                    pins[name] = entry
                    statement = []
                continue

            if words[0] == b"-":
                net = words[1].decode()
                nets[net] = []
                offsets[net] = start
                in_connections = True
                words = words[2:]
            if not in_connections:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == b"(":
                    nets[net].append((words[index + 1].decode(), words[index + 2].decode()))
                    index += 4
                    continue
                if word in (b"+", b";"):
                    in_connections = False
                    break
                index += 1
    if not rows or not nets:
        unit_picture.fail(f"{path} has no ROW or no NETS")
    return rows, pins, nets, offsets


POINT = re.compile(rb"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, offsets, names):
    """Straight segments of the routed wires of the named nets, in DEF units."""
    wires = {}
    with open(path, "rb") as stream:
        for name in names:
            stream.seek(offsets[name])
            segments = []
            while True:
                line = stream.readline()
                if not line:
                    unit_picture.fail(f"net {name} runs past the end of {path}")
                words = line.split(None, 2)
                if words and words[0] in (b"+", b"NEW") and b"RECT" not in line:
                    points = POINT.findall(line)
                    x = y = None
                    for word_x, word_y in points:
                        next_x = x if word_x == b"*" else int(word_x)
                        next_y = y if word_y == b"*" else int(word_y)
                        if x is not None:
                            segments.append((x, y, next_x, next_y))
                        x, y = next_x, next_y
                if line.rstrip().endswith(b";"):
                    break
            wires[name] = segments
    return wires


def core_area(rows):
    """Core box from the placement rows."""
    lows = sorted({int(row[4]) for row in rows})
    pitches = [upper - lower for lower, upper in zip(lows, lows[1:])]
    if not pitches:
        unit_picture.fail("a single row gives no row height")
    left = min(int(row[3]) for row in rows)
    right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
    return left, lows[0], right, lows[-1] + min(pitches)


def build_trees(nets, pins, masters, cells):
    """Level, clock and clock pins reached for every net below the three
    ports. tck stops at the muxes, whose outputs belong to their own clocks."""
    outputs = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            master = masters.get(instance)
            if master is not None and pin in cells[master]["outputs"] and \
                    (master.startswith(TREE_CELLS) or instance in MUXES):
                outputs[instance] = net

    trees = {}
    mux_inputs = []
    for clock in CLOCKS:
        if clock not in pins or pins[clock]["net"] not in nets:
            unit_picture.fail(f"no net on the clock pin {clock}")
        pending = [(pins[clock]["net"], 0)]
        while pending:
            net, level = pending.pop()
            if net in trees:
                unit_picture.fail(f"net {net} is reached twice, from {trees[net]['clock']} and {clock}")
            entry = {"clock": clock, "level": level, "registers": 0, "srams": 0, "others": 0}
            trees[net] = entry
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                master = masters[instance]
                if pin not in cells[master]["inputs"]:
                    continue
                onward = None
                if instance in MUXES:
                    if MUXES[instance] == clock:
                        onward = outputs.get(instance)
                    else:
                        mux_inputs.append((clock, instance, net))
                        continue
                elif master.startswith(TREE_CELLS):
                    if not master.startswith("ICG") or pin == CLOCK_PIN:
                        onward = outputs.get(instance)
                if onward is not None:
                    pending.append((onward, level + 1))
                elif cells[master]["class"] == "BLOCK":
                    entry["srams"] += 1
                elif master.startswith(REGISTER_CELLS) and pin == CLOCK_PIN:
                    entry["registers"] += 1
                else:
                    entry["others"] += 1
    for instance in MUXES:
        if not any(found == instance for _, found, _ in mux_inputs):
            unit_picture.fail(f"tck reaches no input of {instance}")
    return trees


def blend(stops, share):
    """Colour at share (0 to 1) along the stops."""
    if len(stops) == 1:
        return stops[0]
    position = share * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    fraction = position - index
    channels = []
    for shift in (16, 8, 0):
        low = (stops[index] >> shift) & 0xff
        high = (stops[index + 1] >> shift) & 0xff
        channels.append(round(low + (high - low) * fraction))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def segment_box(segment, width, scale):
    x1, y1, x2, y2 = (value * scale for value in segment)
    half = width // 2
    return db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()
    started = time.time()

    # Cells, nets and trees
    cells = unit_picture.read_lefs(args.lef_dir)
    dbu, die, components, blockages = unit_picture.read_def(args.def_file)
    rows, pins, nets, offsets = read_nets(args.def_file)
    scale = 1000 // dbu if 1000 % dbu == 0 else None
    if scale is None:
        unit_picture.fail(f"DEF units of {dbu} per um do not divide 1000")
    masters = {}
    boxes = {}
    for statement in components:
        masters[statement[1]] = statement[2]
        entry = unit_picture.placed(statement)
        if entry is None:
            continue
        name, cell, x, y, orient = entry
        if cell not in cells or cells[cell]["size"] is None:
            unit_picture.fail(f"cell {cell} of {name} is in no LEF under {args.lef_dir}")
        width, height = (round(size * 1000) for size in cells[cell]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
    for instance in MUXES:
        if instance not in masters:
            unit_picture.fail(f"no instance {instance} in {args.def_file}")
    trees = build_trees(nets, pins, masters, cells)
    wires = read_wires(args.def_file, offsets, sorted(trees, key=offsets.get))

    # Drawing layers
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    cell_layer = layout.layer(1, 0)
    sram_layer = layout.layer(2, 0)
    band_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)
    pin_layer = layout.layer(5, 0)
    mux_layer = layout.layer(6, 0)
    text_layer = layout.layer(7, 0)
    mark_layers = {prefix: layout.layer(10 + index, 0) for index, (prefix, _, _) in enumerate(MARKS)}
    legend_layers = {}

    def legend_layer(colour, pattern):
        key = (colour, pattern)
        if key not in legend_layers:
            legend_layers[key] = layout.layer(200 + len(legend_layers), 0)
        return legend_layers[key]

    def text(label, x, y, align=db.HAlign.HAlignLeft):
        shape = db.Text(label, db.Trans(db.Vector(x, y)))
        shape.halign = align
        top.shapes(text_layer).insert(shape)

    # Floorplan
    for statement in components:
        name, cell = statement[1], statement[2]
        if name not in boxes or cells[cell]["class"] == "CORE SPACER":
            continue
        if cells[cell]["class"] == "BLOCK":
            top.shapes(sram_layer).insert(boxes[name])
        else:
            top.shapes(cell_layer).insert(boxes[name])
    bands, band_source = unit_picture.m7_bands(blockages, dbu, die, args.floorplan)
    for band in bands:
        top.shapes(band_layer).insert(db.Box(*(value * scale for value in band)))
    die_box = db.Box(*(value * scale for value in die))
    top.shapes(outline_layer).insert(die_box)
    top.shapes(outline_layer).insert(db.Box(*(value * scale for value in core_area(rows))))

    # Wires by clock and level
    um = 1000
    deepest = {clock: 0 for clock in CLOCKS}
    for entry in trees.values():
        entry["leaf"] = entry["registers"] + entry["srams"] > 0
        if not entry["leaf"]:
            deepest[entry["clock"]] = max(deepest[entry["clock"]], entry["level"])
    styles = {}
    for net, entry in trees.items():
        clock = entry["clock"]
        stops, leaf_colour = SCHEMES[clock]
        share = entry["level"] / deepest[clock] if deepest[clock] else 0.0
        if entry["leaf"]:
            key = (clock, "leaf")
            colour, width = leaf_colour, LEAF_WIDTH
        else:
            key = (clock, entry["level"])
            colour, width = blend(stops, share), ROOT_WIDTH - (ROOT_WIDTH - DEEPEST_WIDTH) * share
        if key not in styles:
            styles[key] = (layout.layer(1000 + len(styles), 0), colour)
        entry["length"] = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in wires[net]) / dbu
        for segment in wires[net]:
            top.shapes(styles[key][0]).insert(segment_box(segment, round(width * um), scale))

    # Marked tck cells, each group labelled at its cell nearest the die's middle
    marked = {}
    for prefix, label, _ in MARKS:
        group = [boxes[name] for name in boxes if name.startswith(prefix)]
        marked[prefix] = len(group)
        if not group:
            continue
        half = round(MARK_SIZE * um) // 2
        for box in group:
            centre = box.center()
            top.shapes(mark_layers[prefix]).insert(db.Box(centre.x - half, centre.y - half,
                                                          centre.x + half, centre.y + half))
        middle = die_box.center()
        nearest = min(group, key=lambda box: abs(box.center().x - middle.x) + abs(box.center().y - middle.y))
        text(label, nearest.center().x + 3 * um, nearest.center().y - 2 * um)

    # Clock pins, labelled off the die, with neighbouring labels on the sides
    # away from each other
    pin_xs = {clock: pins[clock]["at"][0] * scale for clock in CLOCKS}
    for clock in CLOCKS:
        x, y = (value * scale for value in pins[clock]["at"])
        top.shapes(pin_layer).insert(db.Box(x - 1500, y - 1500, x + 1500, y + 1500))
        below = y < (die_box.bottom + die_box.top) // 2
        label_y = die_box.bottom - 9 * um if below else die_box.top + 3 * um
        neighbours = [other for other in CLOCKS if other != clock and abs(pin_xs[other] - x) < 20 * um]
        if neighbours and all(pin_xs[other] > x for other in neighbours):
            text(clock, x + 1 * um, label_y, db.HAlign.HAlignRight)
        else:
            text(clock, x - 1 * um, label_y)
    # Muxes, labelled to the west with a leader each
    mux_boxes = sorted(((boxes[instance].center().y, instance) for instance in MUXES), reverse=True)
    for rank, (_, instance) in enumerate(mux_boxes):
        centre = boxes[instance].center()
        half = round(MARK_SIZE * um) * 2 // 3
        top.shapes(mux_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        line_x = centre.x - half - (3 + 3 * rank) * um
        label_y = centre.y + (16 - 11 * rank) * um
        text(instance.split(".")[0], line_x - 1 * um, label_y, db.HAlign.HAlignRight)
        top.shapes(pin_layer).insert(db.Box(line_x, centre.y, line_x + 400, label_y + 2 * um))
        top.shapes(pin_layer).insert(db.Box(line_x, centre.y, centre.x - half, centre.y + 400))

    # Legend to the right of the die
    row = 11 * um
    swatch_width = 8 * um
    swatch_height = 5 * um
    legend_x = die_box.right + 8 * um
    y = die_box.top - 4 * um
    entries = []
    for clock in CLOCKS:
        stops, leaf_colour = SCHEMES[clock]
        levels = [blend(stops, level / deepest[clock] if deepest[clock] else 0.0)
                  for level in range(deepest[clock] + 1)]
        entries.append((f"{clock} levels 0-{deepest[clock]}", levels, 0))
        entries.append((f"{clock} leaves", [leaf_colour], 0))
    entries += [(label, [colour], 1) for prefix, label, colour in MARKS if marked[prefix]]
    entries += [("SRAM", [SRAM_COLOUR], 1), ("M7 band, top", [BAND_COLOUR], 5), ("cells", [CELL_COLOUR], 0)]
    for label, colours, pattern in entries:
        for part, colour in enumerate(colours):
            box = db.Box(legend_x + part * swatch_width // len(colours), y - swatch_height,
                         legend_x + (part + 1) * swatch_width // len(colours), y)
            top.shapes(legend_layer(colour, pattern)).insert(box)
        text(label, legend_x + swatch_width + 2 * um, y - swatch_height)
        y -= row * 6 // 10 + row * 4 // 10
    for line, note in enumerate(["level 0 is the net on", "each clock pin, and tck's", "tree ends at the muxes"]):
        text(note, legend_x, y - swatch_height - line * row * 6 // 10)

    # Drawing order: floorplan, leaves, upper levels from the deepest up, marks, labels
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

    show(cell_layer, CELL_COLOUR, 0)
    show(band_layer, BAND_COLOUR, 5, transparent=True)
    show(sram_layer, SRAM_COLOUR, 1, width=1)
    show(outline_layer, 0x000000, 1, width=1)
    order = sorted(styles, key=lambda key: (key[1] != "leaf", -key[1] if key[1] != "leaf" else 0))
    for key in order:
        layer, colour = styles[key]
        show(layer, colour, 0)
    for prefix, _, colour in MARKS:
        show(mark_layers[prefix], colour, 1, width=2)
    show(pin_layer, 0x000000, 0)
    show(mux_layer, 0x000000, 1, width=2)
    for (colour, pattern), layer in legend_layers.items():
        show(layer, colour, pattern, width=1 if pattern else 0)
    show(text_layer, TEXT_COLOUR, 0)
    view.max_hier()

    frame = db.DBox(die_box.left / 1000.0 - 3.0, die_box.bottom / 1000.0 - 12.0,
                    (legend_x + 95 * um) / 1000.0, die_box.top / 1000.0 + 10.0)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, unit_picture.RESOLUTION, frame, False)

    # Table by clock and level
    print(f"{'clock':<10}{'level':>6}{'nets':>7}{'leaves':>8}{'registers':>11}{'SRAMs':>7}{'others':>8}"
          f"{'wire um':>11}")
    for clock in CLOCKS:
        entries = [entry for entry in trees.values() if entry["clock"] == clock]
        for level in sorted({entry["level"] for entry in entries}) + ["all"]:
            group = [entry for entry in entries if level == "all" or entry["level"] == level]
            print(f"{clock:<10}{level:>6}{len(group):>7}{sum(entry['leaf'] for entry in group):>8}"
                  f"{sum(entry['registers'] for entry in group):>11}{sum(entry['srams'] for entry in group):>7}"
                  f"{sum(entry['others'] for entry in group):>8}"
                  f"{sum(entry['length'] for entry in group):>11.1f}")
    unrouted = sum(1 for net in trees if not wires[net])
    print(f"{len(trees)} clock nets, {unrouted} without wires")
    print("marked cells: " + ", ".join(f"{label} {marked[prefix]}" for prefix, label, _ in MARKS))
    print(f"{len(bands)} M7 bands from {band_source}")
    print(f"wrote {args.png}, {args.width} x {height} px, {os.path.getsize(args.png)} bytes, "
          f"{time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
