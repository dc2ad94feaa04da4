#!/usr/bin/env python3
"""Write a netlist whose clock gates are bypassed: every gated flop takes the gate's input clock."""

import re
import sys

GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_gated_share.py NETLIST OUT")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    bypass = {}
    for body in GATE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        bypass[pins["GCLK"]] = pins["CLK"]
    if not bypass:
        sys.exit("ERROR no clock gate in the netlist")

    def rewire(match):
        net = match.group(1).strip()
        return f".CLK({bypass[net]} )" if net in bypass else match.group(0)

    with open(sys.argv[2], "w") as stream:
        stream.write(re.sub(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", rewire, text))
    print(f"{len(bypass)} gates bypassed")


if __name__ == "__main__":
    main()
