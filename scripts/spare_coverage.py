"""Distance from every standard-cell site of a placed or routed DEF to the nearest spare of each type and to the nearest spare group."""

import argparse
import os
import re
import sys
import time

import numpy

from layout_check import default_lefs, failures, read_def, report


# Spare names, as flow/spares.tcl gives them
FULL_SPARE = re.compile(r"^(spare\d{3,})_([a-z0-9]+)_(\d+)$")
CHANNEL_SPARE = re.compile(r"^(spare_channel\d+_\d+)_([a-z0-9]+)_(\d+)$")
SUFFIX = "_ASAP7_75t_L"

# Each site row first takes the spares within this distance above or below
# it. Those farther off are left out only when every site of the row has a
# spare within the distance, by Manhattan measure as well, so the figures
# stay exact; otherwise the distance doubles and the row is measured again.
WINDOW_UM = 20.0

def short(master):
    return master[:-len(SUFFIX)] if master.endswith(SUFFIX) else master


def group_contents(path):
    """The cells of a full and of a channel group, as the flow's spare script lists them."""
    contents = {}
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        report(False, "inputs", f"cannot read {path}: {error}")
        return None
    for kind in ("full", "channel"):
        match = re.search(r"^\s*set\s+" + kind + r"_cells\s+\{([^}]*)\}", text, re.M)
        if not match or not match.group(1).split():
            report(False, "inputs", f"{path} sets no {kind}_cells list")
            return None
        contents[kind] = sorted(match.group(1).split())
    return contents


def is_free(inst, low_net):
    """A spare is free while every input sits on its group's low net (the
    flop's clock excepted) and no output drives anything but that net."""
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and net.getName() != low_net:
                return False
        elif iterm.getMTerm().getName() == "CLK":
            if net is None:
                return False
        elif net is None or net.getName() != low_net:
            return False
    return True


def collect_spares(block):
    """Spare cells by group, with each cell's master, centre and state."""
    groups = {}
    problems = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare"):
            continue
        match = FULL_SPARE.match(name) or CHANNEL_SPARE.match(name)
        if not match:
            problems.append(f"{name} has a spare's prefix but no spare's name")
            continue
        group, kind, _ = match.groups()
        master = inst.getMaster().getName()
        if re.sub(r"x.*$", "", short(master)).lower() != kind:
            problems.append(f"{name} is a {master}, not of its kind {kind}")
        if not inst.isPlaced():
            problems.append(f"{name} is not placed")
            continue
        box = inst.getBBox()
        groups.setdefault(group, []).append({
            "name": name, "master": master, "box": box,
            "x": (box.xMin() + box.xMax()) // 2, "y": (box.yMin() + box.yMax()) // 2,
            "fixed": inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
            "free": is_free(inst, f"{group}_low"),
            "area": inst.getMaster().getWidth() * inst.getMaster().getHeight()})
    return groups, problems


def check_groups(groups, problems, expected_contents, row_bottom):
    # Full groups beside the SRAM row leave the flop out, as the spare script does.
    strip = sorted(cell for cell in expected_contents["full"] if cell != "DFFHQNx1")
    strips = 0
    for group, cells in sorted(groups.items()):
        contents = sorted(short(cell["master"]) for cell in cells)
        expected = expected_contents["channel" if group.startswith("spare_channel") else "full"]
        beside_row = not group.startswith("spare_channel") and min(cell["y"] for cell in cells) > row_bottom
        if beside_row:
            expected = strip
            strips += 1
        if contents != expected:
            problems.append(f"{group} holds {' '.join(contents)}")
        loose = [cell["name"] for cell in cells if not cell["fixed"]]
        if loose:
            problems.append(f"{group} has cells that are not fixed: {' '.join(loose[:3])}")
    full = sum(1 for group in groups if not group.startswith("spare_channel"))
    report(bool(groups) and not problems, "spare groups", "; ".join(problems[:10]) or
           f"{full} full groups of {len(expected_contents['full'])} cells ({strips} of them beside the SRAM row "
           f"without the flop) and {len(groups) - full} channel groups of {len(expected_contents['channel'])}, "
           "every cell fixed")


def site_rows(block):
    """Site centres by row, with the region that each row lies in."""
    core = block.getCoreArea()
    spans = sorted({(row.getBBox().xMin(), row.getBBox().xMax()) for row in block.getRows()})
    channel_spans = [span for span in spans if span[0] > core.xMin()]
    rows = []
    for row in block.getRows():
        if row.getDirection() != "HORIZONTAL":
            report(False, "rows", f"{row.getName()} is not horizontal")
            continue
        box = row.getBBox()
        site = row.getSite()
        span = (box.xMin(), box.xMax())
        if span[0] <= core.xMin() and span[1] >= core.xMax():
            region = "logic band"
        elif span[0] <= core.xMin():
            region = "west strip"
        else:
            region = f"channel {channel_spans.index(span)}"
        origin_x, origin_y = row.getOrigin()
        xs = origin_x + row.getSpacing() * numpy.arange(row.getSiteCount(), dtype=numpy.int64) \
            + site.getWidth() // 2
        rows.append((origin_y + site.getHeight() // 2, xs, region))
    return rows


def nearest(rows, points, window):
    """Largest distance from a site to its nearest point, exact over every
    site: the Euclidean and the Manhattan figure with the site of each, and
    the Euclidean figure and site by region."""
    px = numpy.array([x for x, _ in points], dtype=numpy.int64)
    py = numpy.array([y for _, y in points], dtype=numpy.int64)
    euclid = (-1, None)
    manhattan = (-1, None)
    regions = {}
    for y, xs, region in rows:
        reach = window
        while True:
            near = numpy.abs(py - y) <= reach
            if near.any():
                dx = xs[:, None] - px[near][None, :]
                dy = (py[near] - y)[None, :]
                squares = (dx * dx + dy * dy).min(axis=1)
                city = (numpy.abs(dx) + numpy.abs(dy)).min(axis=1)
                # A point past the reach is farther than the reach by either
                # measure, so it can be nearer to no site of the row.
                if int(city.max()) <= reach or near.all():
                    break
            reach *= 2
        site = int(squares.argmax())
        top = (int(squares[site]), (int(xs[site]), y, region))
        euclid = max(euclid, top, key=lambda entry: entry[0])
        regions[region] = max(regions.get(region, (-1, None)), top, key=lambda entry: entry[0])
        site = int(city.argmax())
        manhattan = max(manhattan, (int(city[site]), (int(xs[site]), y, region)), key=lambda entry: entry[0])
    root = lambda entry: (entry[0] ** 0.5, entry[1])
    return root(euclid), manhattan, {region: root(entry) for region, entry in regions.items()}


def place(site, dbu):
    x, y, region = site
    where = region if region.startswith("channel") else f"the {region}"
    return f"({x / dbu:.2f}, {y / dbu:.2f}) um in {where}"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="run as: openroad -python -exit scripts/spare_coverage.py "
        "--def P.def --limit 15.0 --report R.txt; a region or a whole figure over the limit, "
        "or any unreadable input, exits 1")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest distance in um from a site to the nearest group, in every region")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--title", default="", help="run or stage named on the report's first line")
    parser.add_argument("--spares", default="flow/spares.tcl", help="the flow's spare script, for the groups' cells")
    parser.add_argument("--lef", action="append", help="LEF files, technology first")
    args = parser.parse_args(sys.argv[1:])
    start = time.time()
    expected_contents = group_contents(args.spares)

    lefs = args.lef or default_lefs()
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    for lef in missing:
        report(False, "inputs", f"LEF {lef} is missing")
    block = read_def([lef for lef in lefs if lef not in missing], args.def_path)
    if block is None or expected_contents is None:
        sys.exit(1)
    dbu = block.getDefUnits()

    groups, problems = collect_spares(block)
    macros = [inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_groups(groups, problems, expected_contents, min(macros) if macros else block.getCoreArea().yMax())
    rows = site_rows(block)
    sites = sum(len(xs) for _, xs, _ in rows)
    if not groups or not rows:
        report(False, "spare coverage", f"{len(groups)} spare groups and {sites} sites, nothing to measure")
        sys.exit(1)
    window = round(WINDOW_UM * dbu)

    # Each type by master
    by_master = {}
    for cells in groups.values():
        for cell in cells:
            by_master.setdefault(cell["master"], []).append(cell)
    figures = []
    for master in sorted(by_master, key=lambda name: (len(by_master[name]) < len(groups), name)):
        cells = by_master[master]
        free = [(cell["x"], cell["y"]) for cell in cells if cell["free"]]
        area = sum(cell["area"] for cell in cells) / dbu ** 2
        if not free:
            report(False, f"spare coverage {short(master)}", "no free spare of this type")
            figures.append((short(master), len(cells), 0, area, None))
            continue
        figures.append((short(master), len(cells), len(free), area, nearest(rows, free, window)))

    # Groups by the centre of their outline
    cells = [cell for group in groups.values() for cell in group]
    area = sum(cell["area"] for cell in cells) / dbu ** 2
    free = sum(1 for cell in cells if cell["free"])
    centres = []
    for group in groups.values():
        centres.append(((min(cell["box"].xMin() for cell in group) + max(cell["box"].xMax() for cell in group)) // 2,
                        (min(cell["box"].yMin() for cell in group) + max(cell["box"].yMax() for cell in group)) // 2))
    euclid, manhattan, regions = nearest(rows, centres, window)
    full = sum(1 for group in groups if not group.startswith("spare_channel"))

    # Report
    lines = [f"# Spare coverage of {args.title + ', ' if args.title else ''}{args.def_path}, "
             "written by make spare-coverage (scripts/spare_coverage.py)",
             f"Distances run from the centre of each of {sites:,} standard-cell sites in {len(rows)} "
             "rows (every site of every row, channels included) to the centre of the nearest free "
             "spare of a type, or to the centre of the nearest group's outline. They are exact at "
             "the site level, Euclidean under 'farthest' and Manhattan beside it.", ""]
    header = (f"{'type':<20} {'count':>5} {'free':>5} {'area um2':>9} {'farthest um':>11} "
              f"{'manhattan':>9}  farthest site")
    lines += [header, "-" * len(header)]
    for kind, count, free_count, kind_area, measured in figures + [
            ("all, by group", len(cells), free, area, (euclid, manhattan, regions))]:
        if kind == "all, by group":
            lines.append("-" * len(header))
        if measured is None:
            lines.append(f"{kind:<20} {count:>5} {free_count:>5} {kind_area:>9.3f}  no free spare")
            continue
        (distance, site), (city, _), _ = measured
        lines.append(f"{kind:<20} {count:>5} {free_count:>5} {kind_area:>9.3f} {distance / dbu:>11.2f} "
                     f"{city / dbu:>9.2f}  {place(site, dbu)}")
    lines.append(f"{full} full and {len(groups) - full} channel groups, {len(cells)} cells, "
                 f"{area:.3f} um2, {free} cells free")

    names = sorted(regions, key=lambda name: (name != "logic band", name != "west strip", name))
    header = f"{'farthest um, by region':<22}" + "".join(f" {name:>11}" for name in names)
    lines += ["", header, "-" * len(header)]
    lines.append(f"{'nearest group':<22}" + "".join(f" {regions[name][0] / dbu:>11.2f}" for name in names))
    for kind, _, _, _, measured in figures:
        if measured is not None:
            lines.append(f"{kind:<22}" + "".join(
                f" {measured[2][name][0] / dbu:>11.2f}" if name in measured[2] else f" {'-':>11}"
                for name in names))

    verdicts = [(regions[name][0] / dbu <= args.limit, f"spare coverage {name}",
                 f"farthest site from a group {regions[name][0] / dbu:.2f} um at "
                 f"{place(regions[name][1], dbu)}, limit {args.limit:.2f} um") for name in names]
    verdicts.append((euclid[0] / dbu <= args.limit, "spare coverage",
                     f"farthest site from a group {euclid[0] / dbu:.2f} um at {place(euclid[1], dbu)}, "
                     f"limit {args.limit:.2f} um"))
    lines.append("")
    lines += [f"{'PASS' if ok else 'FAIL'} {check}: {detail}" for ok, check, detail in verdicts]
    lines.append(f"measured in {time.time() - start:.0f} s")
    try:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        report(False, "report", f"cannot write {args.report}: {error}")

    print("\n".join(lines[1:-len(verdicts) - 2]))
    for verdict in verdicts:
        report(*verdict)
    print(f"{len(failures)} failed" if failures else "spare coverage passed")
    sys.exit(1 if failures else 0)


main()
