#!/usr/bin/env python3
"""Static drop maps of VDD and VSS at 1.25 times the signed-off peak power."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy

MARGIN = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
PAD_UM = 16.0
BIN_UM = 2.0
COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")

errors = []


def error(text):
    print(f"ERROR {text}")
    errors.append(text)


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_report(folder):
    """Worst drop of each rail as the sign-off report gives it, and the power.

    An item reads '1.2345 % (at most 2.4), 8.64 mV at INSTANCE (X, Y)'."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as problem:
        error(f"{path}: no ir check to read ({problem})")
        return {}, None
    pattern = re.compile(r"([-+.\deE]+) % \(at most [-+.\deE]+\), ([-+.\deE]+) mV at (\S+) "
                         r"\(([-+.\deE]+), ([-+.\deE]+)\)")
    rails = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        match = pattern.fullmatch(item["text"]) if item else None
        if not match:
            error(f"{path}: no drop of {net} in the ir check"
                  + (f" (it reads {item['text']!r})" if item else ""))
            continue
        share, millivolts = number(match[1]), number(match[2])
        rails[net] = {"share": share, "mv": millivolts}
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    power = power["value"] if isinstance(power, dict) else power
    return rails, power


def supply_volts(rails):
    # Both figures of an item are of one node, so their ratio is the supply.
    # The drop is rounded to three figures, which leaves the ratio good to
    # half a percent only; supplies are set in 10 mV steps.
    supplies = {round(rail["mv"] / rail["share"] / 10, 2) for rail in rails.values() if rail["share"] > 0}
    if len(supplies) != 1:
        error(f"the report's drops give no single supply: {sorted(supplies)} V")
        return None
    return supplies.pop()


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as problem:
        error(f"{path}: {problem.strerror}")
        return None
    with stream:
        table = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (table.fieldnames or [])]
        if missing:
            error(f"{path}: no column {', '.join(missing)}")
            return None
        rows = []
        for row in table:
            try:
                rows.append((row["Instance"].replace("\\", ""), row["Layer"],
                             number(row["X location"]), number(row["Y location"]), number(row["Voltage"])))
            except (TypeError, ValueError, AttributeError):
                error(f"{path}:{table.line_num}: unreadable row {row}")
                return None
    if not rows:
        error(f"{path}: no rows")
        return None
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as problem:
            error(f"{path}: {problem.strerror}")
            continue
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    """Die box and the outlines of the macros that the LEF files hold, in um."""
    try:
        stream = open(path)
    except OSError as problem:
        error(f"{path}: {problem.strerror}")
        return None, []
    units = die = None
    macros = []
    statement = ""
    in_components = False
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) > 2 and fields[2] in sizes:
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                    if not place:
                        error(f"{path}: macro {fields[1]} is not placed")
                        continue
                    width, height = sizes[fields[2]]
                    if place[3] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place[1]) / units, int(place[2]) / units
                    macros.append((fields[1], x, y, x + width, y + height))
    if units is None or die is None or len(die) != 4:
        error(f"{path}: no UNITS or DIEAREA")
        return None, macros
    if not macros:
        error(f"{path}: no macro of {', '.join(sorted(sizes))}")
    return [value / units for value in die], macros


def read_bumps(path):
    """Bump centres by net, from the feed points that scripts/bumps.tcl writes
    under each pad (one group of points per pad)."""
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as problem:
        error(f"{path}: {problem}")
        return {}
    sources = table.get("power", table).get("sources", {})
    bumps = {}
    for net in NETS:
        groups = []
        for point in sources.get(net, []):
            x, y = float(point[1]), float(point[2])
            group = next((group for group in groups
                          if abs(group[0][0] - x) <= PAD_UM and abs(group[0][1] - y) <= PAD_UM), None)
            if group is None:
                groups.append([(x, y)])
            else:
                group.append((x, y))
        bumps[net] = [(numpy.mean([x for x, _ in group]), numpy.mean([y for _, y in group])) for group in groups]
        if not bumps[net]:
            error(f"{path}: no feed points of {net}")
    return bumps


def drop_grid(rows, net, supply, die):
    """Worst drop at 1.25 times the load in each bin of the die, in mV; NaN where no node lies."""
    # square bins that fit the die's width exactly
    columns = round((die[2] - die[0]) / BIN_UM)
    size = (die[2] - die[0]) / columns
    lines = round((die[3] - die[1]) / size)
    x = numpy.array([row[2] for row in rows])
    y = numpy.array([row[3] for row in rows])
    volts = numpy.array([row[4] for row in rows])
    drop = 1000 * MARGIN * (supply - volts if net == "VDD" else volts)
    column = numpy.clip(((x - die[0]) / size).astype(int), 0, columns - 1)
    line = numpy.clip(((y - die[1]) / size).astype(int), 0, lines - 1)
    grid = numpy.full((lines, columns), -numpy.inf)
    numpy.maximum.at(grid, (line, column), drop)

    # A bin between two cell rows holds no pin; it takes its worst neighbour.
    padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
    neighbours = numpy.max([padded[1 + dy:1 + dy + lines, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    empty = numpy.isneginf(grid)
    grid[empty] = neighbours[empty]
    grid[numpy.isneginf(grid)] = numpy.nan
    return grid, drop


def draw(path, title, grid, die, macros, bumps, worst, limit_mv):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    # layer, frame width, line style (0 solid, 2 dashed), filled
    styles = {
        "outline": (layout.layer(1, 0), 1, 0, False),
        "VDD": (layout.layer(2, 0), 3, 0, False),
        "VSS": (layout.layer(3, 0), 3, 2, False),
        "worst": (layout.layer(4, 0), 1, 0, True),
        "text": (layout.layer(5, 0), 1, 0, False),
    }

    def shapes(style):
        return top.shapes(styles[style][0])

    def text(style, string, x, y, halign=0, size=0.016):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), size * (die[3] - die[1]), 0)
        label.halign = halign
        shapes(style).insert(label)

    width, height = die[2] - die[0], die[3] - die[1]
    shapes("outline").insert(db.DBox(*die))
    for name, x1, y1, x2, y2 in macros:
        shapes("outline").insert(db.DBox(x1, y1, x2, y2))
    for net in NETS:
        for x, y in bumps.get(net, []):
            shapes(net).insert(db.DBox(x - PAD_UM / 2, y - PAD_UM / 2, x + PAD_UM / 2, y + PAD_UM / 2))
            text("text", net, x, y - 1.5, 1)
    x, y = worst
    shapes("worst").insert(db.DBox(x - 4, y - 0.5, x + 4, y + 0.5))
    shapes("worst").insert(db.DBox(x - 0.5, y - 4, x + 0.5, y + 4))
    text("text", title, die[0], die[3] + 0.06 * height)
    text("text", "SRAM outlines, VDD bumps solid, VSS bumps dashed, + worst node",
         die[0], die[3] + 0.02 * height)

    # Colour bar beside the die, from no drop to the limit and beyond
    bar_x = die[2] + 0.05 * width
    bar_width = 0.04 * width
    top_value = 1.2 * limit_mv
    steps = 120
    for tick in range(0, int(top_value) + 1, 5 if limit_mv > 10 else 1):
        if abs(tick - limit_mv) > 0.08 * top_value:
            text("text", f"{tick} mV", bar_x + 1.4 * bar_width, die[1] + height * tick / top_value - 1)
    text("text", f"{limit_mv:.1f} mV limit", bar_x + 1.4 * bar_width, die[1] + height * limit_mv / top_value - 1)

    # The view takes its settings only once it shows the layout.
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("cell-box-visible", "false"), ("text-visible", "true"),
                       ("text-font", "0"), ("default-font-size", "4")):
        view.set_config(key, value)
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        for layer, line_width, line_style, filled in styles.values():
            if node.source_layer == layout.get_info(layer).layer:
                node.frame_color = node.text_color = node.fill_color = 0x000000
                node.width = line_width
                node.line_style = line_style
                node.dither_pattern = 0 if filled else 1
        layers.next()

    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for share, colour in ((0.0, 0x1a237e), (0.25, 0x1e88e5), (0.5, 0x43a047), (0.75, 0xfdd835)):
        mapping.add_colormap_entry(share * limit_mv / top_value, colour)
    mapping.add_colormap_entry(limit_mv / top_value, 0xe53935, 0xd500f9)
    mapping.add_colormap_entry(1.0, 0xd500f9)

    lines, columns = grid.shape
    picture = lay.Image(columns, lines, [0.0 if math.isnan(value) else float(value) for value in grid.flat])
    for line, column in zip(*numpy.nonzero(numpy.isnan(grid))):
        picture.set_mask(int(column), int(line), False)
    picture.trans = db.DCplxTrans(width / columns, 0, False, db.DVector(die[0], die[1]))
    picture.min_value, picture.max_value = 0.0, top_value
    picture.data_mapping = mapping
    view.insert_image(picture)

    pixel = height / steps
    bar_pixels = max(1, round(bar_width / pixel))
    bar = lay.Image(bar_pixels, steps, [top_value * (step + 0.5) / steps
                                        for step in range(steps) for _ in range(bar_pixels)])
    bar.trans = db.DCplxTrans(pixel, 0, False, db.DVector(bar_x, die[1]))
    bar.min_value, bar.max_value = 0.0, top_value
    bar.data_mapping = mapping
    view.insert_image(bar)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 0.04 * width, die[1] - 0.04 * height, die[2] + 0.36 * width,
                          die[3] + 0.12 * height))
    view.save_image(path, 1400, round(1400 * 1.16 * height / (1.4 * width)))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="exits 1 when a rail drops more than 3% of the supply at 1.25 times "
        "the load, or when an input is missing or unreadable")
    parser.add_argument("--report", required=True,
                        help="report folder of a sign-off run with the power and ir checks")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that sign-off read")
    parser.add_argument("--sources", required=True, help="power_sources.toml that scripts/bumps.tcl wrote")
    parser.add_argument("--lef", action="append", help="LEF files of the macros to outline")
    parser.add_argument("--out", required=True, help="folder for ir_VDD.png, ir_VSS.png and ir_map.txt")
    parser.add_argument("--rail-limit", action="append", default=[], metavar="NET=MV",
                        help="most drop of a rail at the margin, in mV, besides the share of the supply")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef",
                                     "fakeram_256x128.lef")]
    rails, power = read_report(args.report)
    supply = supply_volts(rails) if len(rails) == len(NETS) else None
    die, macros = read_def(args.def_path, read_lef_sizes(lefs))
    bumps = read_bumps(args.sources)
    voltages = {net: read_voltages(os.path.join(args.report, "ir", f"{net}.voltage.csv")) for net in NETS}
    if errors or supply is None or die is None:
        print(f"IR MAP ERROR: inputs missing or unreadable ({len(errors)})")
        sys.exit(1)

    rail_limits = {}
    for item in args.rail_limit:
        net, _, value = item.partition("=")
        if net not in NETS or not re.fullmatch(r"\d+(\.\d+)?", value):
            print(f"IR MAP ERROR: cannot read the rail limit {item!r}")
            sys.exit(1)
        rail_limits[net] = float(value)

    os.makedirs(args.out, exist_ok=True)
    limit_mv = 10 * LIMIT_PCT * supply
    lines = [f"Static drop at {MARGIN} times the signed-off peak power"
             + (f" ({power:.1f} mW measured)" if power is not None else ""),
             f"supply {supply:.2f} V from {os.path.join(args.report, 'report.json')}, "
             f"limit {LIMIT_PCT}% ({limit_mv:.1f} mV) per rail",
             f"bumps: {len(bumps['VDD'])} VDD, {len(bumps['VSS'])} VSS"]
    failed = []
    for net in NETS:
        rows = voltages[net]
        grid, drop = drop_grid(rows, net, supply, die)
        worst = int(numpy.argmax(drop))
        instance, layer, x, y, _ = rows[worst]
        measured = drop[worst] / MARGIN

        # The voltage file and the report must tell of the same run.
        if abs(measured - rails[net]["mv"]) > max(0.05, 0.02 * rails[net]["mv"]):
            error(f"{net}: the voltage file's worst drop {measured:.3f} mV differs from the report's "
                  f"{rails[net]['mv']} mV")
        share = 100 * drop[worst] / 1000 / supply
        over_rail = net in rail_limits and drop[worst] > rail_limits[net]
        verdict = "PASS" if share <= LIMIT_PCT and not over_rail else "FAIL"
        if verdict == "FAIL":
            failed.append(net)
        bound = f", limit {rail_limits[net]:.2f} mV" if net in rail_limits else ""
        lines.append(f"{verdict} {net}: {drop[worst]:.2f} mV, {share:.2f}% at {MARGIN}x "
                     f"({measured:.2f} mV measured{bound}) at {instance} on {layer} "
                     f"({x:.1f}, {y:.1f}) um; {len(rows)} nodes")
        title = (f"{net} drop at {MARGIN} x peak power: worst {drop[worst]:.1f} mV, "
                 f"{share:.2f}% of {supply:.2f} V (limit {LIMIT_PCT:g}%)")
        draw(os.path.join(args.out, f"ir_{net}.png"), title, grid, die, macros, bumps, (x, y), limit_mv)

    if errors:
        lines.append(f"IR MAP ERROR: the inputs disagree ({len(errors)})")
    elif failed:
        lines.append(f"IR MAP FAIL: {', '.join(failed)} above {LIMIT_PCT}% or its rail limit at {MARGIN}x")
    else:
        lines.append(f"IR MAP PASS: both rails within {LIMIT_PCT}% and their rail limits at {MARGIN}x")
    with open(os.path.join(args.out, "ir_map.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors or failed else 0)


main()
