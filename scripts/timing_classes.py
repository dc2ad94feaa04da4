"""Class table of the setup endpoints under the bar, from the tables of scripts/timing_classes.tcl."""

import argparse
import re
import sys

COLUMNS = ("endpoint", "startpoint", "slack", "kind", "start_clock", "end_clock", "exception", "cells",
           "cell_delay", "net_delay", "nets", "wire_um", "start_arrival", "arrival", "required")
NUMBERS = ("slack", "cell_delay", "net_delay", "wire_um", "start_arrival", "arrival", "required")
COUNTS = ("cells", "nets")
HEADER_KEYS = ("mode", "part", "period", "bar", "worst", "layout", "spef", "wire")
KINDS = ("register", "sram", "gate", "recovery", "output")

# ports by interface, as constraints/ports.sdc groups them
PORT_CLASSES = (
    (re.compile(r"^pix_"), "pixel stream ports (``pix_``)"),
    (re.compile(r"^rec_"), "record ports (``rec_``)"),
    (re.compile(r"^rt_"), "rate target ports (``rt_``)"),
    (re.compile(r"^(hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata)(\[\d+\])?$"),
     "AHB ports (``h``)"),
    (re.compile(r"^(tms|tdi|tdo|trst_n|scan_en|scan_mode|scan_in|scan_out)(\[\d+\])?$"), "test and scan ports"),
)
CROSSINGS = "crossings (bounds, ``u_cdc``)"

# lane registers by stage, as rtl/saq_lane.sv names them
LANE_STAGES = (
    (re.compile(r"^(in_coef|in_segment)\["), "lane input (``in_``)"),
    (re.compile(r"^m1_"), "lane stage 1, multiply (``m1_``)"),
    (re.compile(r"^lv_"), "lane stage 2, level (``lv_``)"),
    (re.compile(r"^rt_"), "lane stage 3, level cost (``rt_``)"),
    (re.compile(r"^er_"), "lane stage 4, error (``er_``)"),
    (re.compile(r"^(sq_sum|sq_carry|lrate|rate)\["), "lane stage 5, square (``sq_``, ``lrate``, ``rate``)"),
    (re.compile(r"^(quant_q|lambda_q)\[|^u_quantizer_gate\."), "lane quantizer load (``quant_q``, ``lambda_q``)"),
)

UNIT_CLASSES = (
    (("u_intake", "u_dispatch"), "intake and dispatch"),
    (("u_gather",), "gather"),
    (("u_decision",), "decision"),
    (("u_ratectl",), "rate controller"),
    (("u_predictor", "u_mbist"), "predictor, SRAM and BIST"),
    (("u_record", "u_stats", "u_ahb", "u_tap", "u_rst_sync"), "other (record, statistics, AHB, TAP, reset)"),
)
OTHER = UNIT_CLASSES[-1][1]

ORDER = ([name for _, name in PORT_CLASSES] + [name for _, name in LANE_STAGES]
         + [name for _, name in UNIT_CLASSES[:-1]] + [CROSSINGS, OTHER])


def fail(message):
    print(f"FAIL timing-classes: {message}")
    sys.exit(1)


def port_of(pin):
    """Port name of a path end, or None for an instance pin."""
    return None if "/" in pin else pin


def unit_of(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0]


def classify(row):
    """Class of one endpoint's worst path, or None where no rule holds."""
    start, end = row["startpoint"], row["endpoint"]
    for pin in (start, end):
        port = port_of(pin)
        if port is None or port == "rst_n":
            continue
        for pattern, name in PORT_CLASSES:
            if pattern.match(port):
                return name
        return None

    units = {unit_of(start), unit_of(end)}
    if row["exception"] == "max_delay" or row["start_clock"] != row["end_clock"] or "u_cdc" in units \
            or port_of(start) == "rst_n":
        return CROSSINGS

    unit = unit_of(end)
    lane = re.match(r"^u_lane\[\d+\]\.u\.(.+)/\w+$", end)
    if lane:
        for pattern, name in LANE_STAGES:
            if pattern.match(lane.group(1)):
                return name
        return None
    if unit.startswith("spare"):
        return OTHER
    for units_of_class, name in UNIT_CLASSES:
        if unit in units_of_class:
            return name
    return None


def read_table(path):
    """Header facts and rows of one table; every line must parse."""
    header = {}
    rows = []
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        columns = None
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                if key not in HEADER_KEYS or not value:
                    fail(f"{path} line {number}: unknown header line: {line}")
                header[key] = value
                continue
            if columns is None:
                columns = line.split("\t")
                if tuple(columns) != COLUMNS:
                    fail(f"{path} line {number}: columns are not {' '.join(COLUMNS)}")
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}: {line}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
                for key in COUNTS:
                    row[key] = int(row[key])
            except ValueError:
                fail(f"{path} line {number}: a number does not parse: {line}")
            if row["kind"] not in KINDS:
                fail(f"{path} line {number}: endpoint kind {row['kind']} is not one of {', '.join(KINDS)}")
            if row["exception"] not in ("-", "max_delay"):
                fail(f"{path} line {number}: exception {row['exception']} is not - or max_delay")
            if row["endpoint"] in seen:
                fail(f"{path} line {number}: endpoint {row['endpoint']} is listed twice")
            seen.add(row["endpoint"])
            row["line"] = number
            rows.append(row)
        if columns is None:
            fail(f"{path} has no column line")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        fail(f"{path} lacks the header lines {', '.join(missing)}")
    try:
        header["bar"] = float(header["bar"])
        header["period"] = float(header["period"])
        header["worst"] = float(header["worst"])
    except ValueError:
        fail(f"{path}: bar, period or worst slack is no number")
    for row in rows:
        # slacks are rounded to 0.1 ps, so one just under the bar can read as the bar
        if row["slack"] > header["bar"]:
            fail(f"{path} line {row['line']}: slack {row['slack']} ps is over the bar of {header['bar']:g} ps")
    return header, rows


def rst_table(headings, lines):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", metavar="TSV")
    args = parser.parse_args()

    sections = []
    for path in args.tables:
        header, rows = read_table(path)
        classes = {name: [] for name in ORDER}
        for row in rows:
            name = classify(row)
            if name is None:
                fail(f"{path} line {row['line']}: no class for {row['startpoint']} to {row['endpoint']}")
            classes[name].append(row)

        bar = f"{header['bar']:g}"
        counts = []
        paths = []
        for name in ORDER:
            members = classes[name]
            if not members:
                counts.append((name, 0, 0, "-"))
                continue
            worst = min(members, key=lambda row: row["slack"])
            counts.append((name, sum(1 for row in members if row["slack"] < 0), len(members), f"{worst['slack']:.1f}"))
            paths.append((name, f"``{worst['startpoint']}``", f"``{worst['endpoint']}``", worst["cells"], f"{worst['cell_delay']:.1f}",
                          f"{worst['net_delay']:.1f}", f"{worst['wire_um']:.1f}"))
        failing = sum(1 for row in rows if row["slack"] < 0)
        counts.append(("all", failing, len(rows), f"{header['worst']:.1f}" if rows else "-"))

        title = f"{header['mode']} at {header['period']:g} ps ({header['part']})"
        text = [title, "-" * len(title), "",
                f"Worst setup slack {header['worst']:.1f} ps, {failing} endpoints under 0 ps and {len(rows)} "
                f"under +{bar} ps, from ``{header['layout']}`` with ``{header['spef']}``.", "",
                rst_table(("class", "under 0 ps", f"under +{bar} ps", "worst (ps)"), counts)]
        if paths:
            text += ["", f"Worst path of each class (cell delay includes the launch; wire is the {header['wire']}).",
                     "", rst_table(("class", "startpoint", "endpoint", "cells", "cell (ps)", "net (ps)", "wire (um)"),
                                   paths)]
        sections.append("\n".join(text))
    print("\n\n".join(sections))


if __name__ == "__main__":
    main()
