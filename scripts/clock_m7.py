#!/usr/bin/env python3
"""Clock nets of a routed DEF with wire on a layer, and their wire length there, against a limit."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="M7")
parser.add_argument("--list", action="store_true")
parser.add_argument("--max-nets", type=int, help="fail when more clock nets than this have wire on the layer")
args = parser.parse_args()

dbu = None
nets = {}
in_nets = False
name = None
clock = False
lengths = {}
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def close():
    if name is not None and clock:
        nets[name] = dict(lengths)


with open(args.def_file) as stream:
    statement = []
    for line in stream:
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        words = text.split()
        name = words[1]
        clock = "USE CLOCK" in text
        lengths = {}
        if clock:
            for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", text)[1:]:
                tokens = part.split()
                layer = tokens[0]
                points = point.findall(part.split("VIA")[0] if " VIA" in part else part)
                if " RECT " in part:
                    points = points[:1]
                x0 = y0 = None
                for x, y in points:
                    x1 = x0 if x == "*" else int(x)
                    y1 = y0 if y == "*" else int(y)
                    if x0 is not None:
                        lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
                    x0, y0 = x1, y1
        close()
        name = None

total = sum(sum(v.values()) for v in nets.values()) / dbu
on_layer = {n: v[args.layer] / dbu for n, v in nets.items() if v.get(args.layer, 0) > 0}
print(f"{len(on_layer)} of {len(nets)} clock nets with wire on {args.layer}, "
      f"{sum(on_layer.values()):.1f} um of {total:.1f} um of clock wire")
layers = {}
for v in nets.values():
    for layer, length in v.items():
        layers[layer] = layers.get(layer, 0) + length
print("clock wire by layer (um): " + ", ".join(f"{layer} {length / dbu:.0f}" for layer, length in sorted(layers.items())))
if args.list:
    for n, length in sorted(on_layer.items(), key=lambda item: -item[1]):
        print(f"  {n} {length:.2f}")

if not nets:
    raise SystemExit(f"FAIL clock-m7: no clock net read from {args.def_file}")
if args.max_nets is not None:
    verdict = "PASS" if len(on_layer) <= args.max_nets else "FAIL"
    print(f"{verdict} clock-m7: {len(on_layer)} clock nets on {args.layer}, at most {args.max_nets}")
    if verdict == "FAIL":
        raise SystemExit(1)
