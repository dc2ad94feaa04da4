"""Compares guillemot_saq's timing models with the block's own timing at each corner."""

import argparse
import re
import sys

# largest difference between a model and the block, in ps
TOLERANCE_PS = 5.0

GROUPS = [
    ("pixel_setup", "pixel input setup"),
    ("record_output", "record clock-to-output"),
    ("ahb_hold", "AHB input hold"),
]


def write_wrapper(netlist, top, out):
    """A top level with one instance of the block, each port wired straight through."""
    text = open(netlist).read()
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_top ({', '.join(names)});"]
    lines += [f"  {way} {width + ' ' if width else ''}{name};" for way, width, name in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise SystemExit(f"ERROR {path}: cannot read the line {line.strip()!r}")
        group, check, port, edge, figure, endpoint = fields
        figures[(group, port, edge)] = (float(figure), endpoint)
    return figures


def compare(corners):
    """Rows of the table and the problems found, for (corner, block file, model file) triples."""
    rows, problems = [], []
    for corner, block_file, model_file in corners:
        block, model = read_figures(block_file), read_figures(model_file)
        for group, title in GROUPS:
            keys = {key for key in block.keys() | model.keys() if key[0] == group}
            if not keys:
                problems.append(f"{corner} {title}: no figures")
                continue
            alone = sorted(key for key in keys if (key in block) != (key in model))
            for key in alone:
                side = "block" if key in block else "model"
                problems.append(f"{corner} {title}: {key[1]} {key[2]} is timed only in the {side}")
            paired = sorted(key for key in keys if key in block and key in model)
            if not paired:
                continue
            differences = {key: model[key][0] - block[key][0] for key in paired}
            # the worst bit for the integrator, and the largest difference of all bits
            worst = max(paired, key=lambda key: block[key][0])
            largest = max(paired, key=lambda key: abs(differences[key]))
            for key in dict.fromkeys([worst, largest]):
                rows.append((corner, title, key[1], key[2], block[key][0], model[key][0], differences[key],
                             len(paired), block[key][1]))
            if abs(differences[largest]) > TOLERANCE_PS:
                over = sum(abs(value) > TOLERANCE_PS for value in differences.values())
                problems.append(f"{corner} {title}: {over} of {len(paired)} port edges differ by more than "
                                f"{TOLERANCE_PS:g} ps, up to {differences[largest]:+.1f} ps at {largest[1]} {largest[2]}")
    return rows, problems


def write_table(rows, problems, out):
    header = ("corner", "path", "port", "edge", "block (ps)", "model (ps)", "difference (ps)", "bits", "block endpoint")
    cells = [header] + [(corner, title, port, edge, f"{block:.1f}", f"{model:.1f}", f"{difference:+.1f}", str(count), endpoint)
                        for corner, title, port, edge, block, model, difference, count, endpoint in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Each path group lists its worst bit for the integrator and, where another, the bit whose model "
                 f"differs most; bits counts the port edges compared, and every one must lie within {TOLERANCE_PS:g} ps.")
    lines += [f"FAIL {problem}" for problem in problems] or [f"PASS every compared port edge within {TOLERANCE_PS:g} ps"]
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"))
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.out)
        return
    rows, problems = compare(args.corner)
    write_table(rows, problems, args.out)
    if problems:
        sys.exit(1)


main()
