"""Holds the floorplan, placed and routed DEFs of guillemot_saq to the floorplan and scan targets."""

import argparse
import itertools
import os
import re
import sys

import odb
import openroad

# Targets
# The outline is frozen (die and core in um, lower left at the origin). It was
# sized for release 1.4 at 52% starting utilization, and a netlist that starts
# outside 51.5 to 52.5% in it needs the outline sized again.
DIE_UM = (0.0, 0.0, 227.556, 192.24)
CORE_UM = (2.16, 2.16, 225.396, 190.08)
UTILIZATION = (0.515, 0.525)
ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
MACRO_MASTER = "fakeram_256x128"
MACRO_COUNT = 8
CHANNEL_UM = (9.5, 10.5)
CHANNEL_STRAP_REACH_UM = 2.7
HALO_SIDE_UM = 1.0
HALO_SOUTH_UM = 2.0
BAND_START_UM = 4.8
BAND_WIDTH_UM = 4.8
BAND_PITCH_UM = 14.4
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
ROUTING_SETTINGS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SLVT_SHARE = 0.25
CHAINS = {"clk_core": 15, "hclk": 1}
CLOCK_PORTS = ("clk_core", "hclk", "tck")

# Routed utilization bound
# From the 52% of the floorplan, placement adds about 1.2 points, the trees
# about 0.45 (1,600 cells of 0.117 um2) and hold repair at most 0.52 (3,000
# buffers of 0.073 um2). The rest, about 1.8 points, is left to setup repair
# and sizing, which took 1.2 in the tree stage of the first 1.4 layout.
ROUTED_UTILIZATION = 0.56

# Fill and decap cells (class CORE SPACER in ASAP7) and taps carry no logic,
# so they count in neither the area nor the Vt mix.
NON_LOGIC_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
NON_LOGIC_NAMES = ("FILLER", "DECAP", "TAPCELL")

# Port edges, by the first pattern that matches
PORT_EDGES = [
    (r"pix_", "west"),
    (r"rec_", "east"),
    (r"rt_", "south"),
    (r"(clk_core|rst_n)$", "south"),
    (r"(tck|trst_n|tms|tdi|tdo)$", "north"),
    (r"scan_", "north"),
    (r"h", "south"),
]

failures = []
# each DEF's database must outlive the checks on its block
databases = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}")
    if not ok:
        failures.append(check)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += [f"{MACRO_MASTER}.lef"]
    return [os.path.join(lef, name) for name in names]


def read_def(lefs, path, what):
    """Reads a DEF into a database of its own, since one holds only one block."""
    if not path or not os.path.isfile(path):
        report(False, "inputs", f"{what} DEF {path!r} is missing")
        return None
    tech = openroad.Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(path)
    databases.append((tech, design))
    block = design.getBlock()
    if block is None:
        report(False, "inputs", f"{what} DEF {path} could not be read")
    return block


def read_settings(path):
    settings = {}
    if not path or not os.path.isfile(path):
        return settings
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(\S*)")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(value, block):
    return value / block.getDefUnits()


def is_logic(master):
    """Standard cells with a function, ties included."""
    if master.isBlock() or not master.getType().startswith("CORE"):
        return False
    return (master.getType() not in NON_LOGIC_TYPES
            and not master.getName().startswith(NON_LOGIC_NAMES))


def via_metals(via, cache):
    """Metal boxes of a via about its origin, as (layer, x1, y1, x2, y2)."""
    key = (via.getObjectType(), via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes()
                      if box.getTechLayer() is not None
                      and box.getTechLayer().getType() == "ROUTING"]
    return cache[key]


def wire_metals(net, cache):
    """Every metal box of a net's routed wire, vias by their layers."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = shape.point.x(), shape.point.y()
                for layer, x1, y1, x2, y2 in via_metals(item.getTechVia() or item.getVia(), cache):
                    yield layer, x + x1, y + y1, x + x2, y + y2
            else:
                yield item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()


def supply_metals(net, cache):
    """Every metal box of a net's special wires and vias."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                for layer, x1, y1, x2, y2 in via_metals(box.getTechVia() or box.getBlockVia(), cache):
                    yield layer, x + x1, y + y1, x + x2, y + y2
            else:
                yield box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def bands(block):
    die_width = um(block.getDieArea().xMax(), block)
    start = BAND_START_UM
    while start < die_width:
        yield start, min(start + BAND_WIDTH_UM, die_width)
        start += BAND_PITCH_UM


def survey_wiring(block):
    """One walk over every wire: M7 boxes in a band, signal and supply apart,
    and signal boxes above the signal layers."""
    dbu = block.getDefUnits()
    band_edges = [(round(start * dbu), round(end * dbu)) for start, end in bands(block)]
    cache = {}
    survey = {"signal_in_band": [], "supply_in_band": [], "signal_above": [],
              "signal_m7": 0, "supply_m7": 0, "routed_nets": 0}
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        shapes = supply_metals(net, cache)
        if kind == "signal" and net.getWire() is not None:
            survey["routed_nets"] += 1
            shapes = itertools.chain(wire_metals(net, cache), shapes)
        above = False
        for layer, x1, y1, x2, y2 in shapes:
            if layer == "M7":
                survey[f"{kind}_m7"] += 1
                if any(x2 > low and x1 < high for low, high in band_edges):
                    survey[f"{kind}_in_band"].append((net.getName(), x1 / dbu, y1 / dbu, x2 / dbu))
            elif kind == "signal" and layer not in SIGNAL_LAYERS and not above:
                survey["signal_above"].append((net.getName(), layer))
                above = True
    return survey


def areas(block):
    """Standard-cell, macro and core area in um2."""
    dbu2 = block.getDefUnits() ** 2
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif is_logic(master):
            cells += area
    core = block.getCoreArea()
    return cells / dbu2, macros / dbu2, core.dx() * core.dy() / dbu2


def check_frozen_outline(block):
    dbu = block.getDefUnits()
    for name, box, frozen in (("die", block.getDieArea(), DIE_UM), ("core", block.getCoreArea(), CORE_UM)):
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        report(corners == tuple(round(value * dbu) for value in frozen), f"{name} outline",
               f"({', '.join(f'{value / dbu:.2f}' for value in corners)}) um, frozen "
               f"({', '.join(f'{value:.2f}' for value in frozen)})")


def check_outline(block):
    check_frozen_outline(block)
    core = block.getCoreArea()
    cells, macros, core_area = areas(block)
    utilization = (cells + macros) / core_area
    low, high = UTILIZATION
    report(low <= utilization <= high, "utilization",
           f"{100 * utilization:.2f}% of the core at the floorplan, "
           f"window {100 * low:.1f} to {100 * high:.1f}%")
    aspect = core.dx() / core.dy()
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
           f"core {um(core.dx(), block):.2f} x {um(core.dy(), block):.2f} um, {aspect:.3f}:1 "
           f"east-west, target {ASPECT} +/- {ASPECT_TOLERANCE}")


def check_routed_utilization(block):
    cells, macros, core_area = areas(block)
    utilization = (cells + macros) / core_area
    report(utilization <= ROUTED_UTILIZATION, "utilization",
           f"{cells:.0f} um2 of standard cells and {macros:.0f} um2 of SRAM on {core_area:.0f} um2 "
           f"of core, {100 * utilization:.2f}%, limit {100 * ROUTED_UTILIZATION:.0f}% "
           "(fill, decap and tap cells not counted)")


def check_macros(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    others = [inst.getName() for inst in macros if inst.getMaster().getName() != MACRO_MASTER]
    report(len(macros) == MACRO_COUNT and not others, "macros",
           f"{len(macros)} macros, expected {MACRO_COUNT} of {MACRO_MASTER}" +
           (f", others: {others}" if others else ""))
    if len(macros) != MACRO_COUNT:
        return
    site = block.getRows()[0].getSite()
    m4_pitch = block.getTech().findLayer("M4").getPitch()
    problems = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box.yMax() != core.yMax():
            problems.append(f"{name} top at {um(box.yMax(), block):.3f} um, core top at "
                            f"{um(core.yMax(), block):.3f} um")
        if (box.xMin() - core.xMin()) % site.getWidth():
            problems.append(f"{name} x {um(box.xMin(), block):.3f} um is off the site grid")
        if box.yMin() % m4_pitch:
            problems.append(f"{name} y {um(box.yMin(), block):.3f} um puts its pins off the M4 tracks")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin():
            problems.append(f"{name} leaves the core")
    macros.sort(key=lambda inst: inst.getBBox().xMin())
    for pair in range(MACRO_COUNT // 2):
        west, east = macros[2 * pair], macros[2 * pair + 1]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            problems.append(f"pair {pair} is {west.getOrient()} {east.getOrient()}, not MY R0 "
                            f"with pins facing")
        channel = um(east.getBBox().xMin() - west.getBBox().xMax(), block)
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            problems.append(f"pair {pair} channel {channel:.3f} um, not {CHANNEL_UM[0]} to "
                            f"{CHANNEL_UM[1]}")
    report(not problems, "macro placement",
           "; ".join(problems) or f"{MACRO_COUNT} SRAMs flush with the north core edge in "
           f"{MACRO_COUNT // 2} pin-facing pairs, on the site grid and M4 tracks")


def check_channel_straps(block):
    """The M5 straps keep the core corner's pitch, not the SRAM pairs', and the
    rails of a channel's rows stop at the halos. No point of those rows may lie
    farther from a strap of each rail than half the pitch does in the logic
    band."""
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    if len(macros) != MACRO_COUNT:
        report(False, "channel straps", f"{len(macros)} macros, so no pairs to check")
        return
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        net = block.findNet(name)
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if (not box.isVia() and box.getTechLayer().getName() == "M5"
                        and box.getDY() > box.getDX()):
                    straps[name].append(box)
    problems = []
    found = []
    for pair in range(MACRO_COUNT // 2):
        low = macros[2 * pair].getBBox().xMax()
        high = macros[2 * pair + 1].getBBox().xMin()
        sram_low = macros[2 * pair].getBBox().yMin()
        rows = [row.getBBox() for row in block.getRows()
                if row.getBBox().xMin() >= low and row.getBBox().xMax() <= high
                and row.getBBox().yMax() > sram_low]
        if not rows:
            problems.append(f"channel {pair} has no rows")
            continue
        row_lx = min(box.xMin() for box in rows)
        row_ux = max(box.xMax() for box in rows)
        row_ly = min(box.yMin() for box in rows)
        row_uy = max(box.yMax() for box in rows)
        reaches = []
        for name, boxes in straps.items():
            centres = sorted((box.xMin() + box.xMax()) / 2 for box in boxes
                             if box.xMax() > row_lx and box.xMin() < row_ux
                             and box.yMin() <= row_ly and box.yMax() >= row_uy)
            if not centres:
                problems.append(f"channel {pair} has no {name} strap over its rows")
                continue
            gaps = [centres[0] - row_lx, row_ux - centres[-1]]
            gaps += [(right - left) / 2 for left, right in zip(centres, centres[1:])]
            reach = um(max(gaps), block)
            reaches.append(f"{name} {len(centres)} straps, {reach:.2f} um")
            if reach > CHANNEL_STRAP_REACH_UM:
                problems.append(f"channel {pair}'s rows ({um(row_lx, block):.2f} to "
                                f"{um(row_ux, block):.2f} um) lie up to {reach:.2f} um from a {name} "
                                f"strap, limit {CHANNEL_STRAP_REACH_UM}")
        found.append(f"channel {pair}: " + ", ".join(reaches))
    report(not problems, "channel straps", "; ".join(problems) or "; ".join(found))


def check_halos(block):
    dbu = block.getDefUnits()
    problems = []
    keep_outs = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        halo = inst.getHalo()
        if halo is None:
            problems.append(f"{inst.getName()} has no halo")
            continue
        # the database keeps a halo as a box, so only the smaller vertical margin is certain
        side = min(halo.xMin(), halo.xMax())
        vertical = min(halo.yMin(), halo.yMax())
        if side < HALO_SIDE_UM * dbu or vertical < HALO_SOUTH_UM * dbu:
            problems.append(f"{inst.getName()} halo {side / dbu:.2f} um at the sides and "
                            f"{vertical / dbu:.2f} um below")
        box = inst.getBBox()
        keep_outs.append((inst.getName(), box.xMin() - halo.xMin(), box.yMin() - vertical,
                          box.xMax() + halo.xMax(), box.yMax()))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in keep_outs:
            if box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2:
                intruders += 1
                if intruders <= 5:
                    problems.append(f"{inst.getName()} lies in the halo of {name}")
    report(not problems, "halos", "; ".join(problems) or
           f"every SRAM keeps {HALO_SIDE_UM} um at the sides and {HALO_SOUTH_UM} um below free")


def check_m7_bands(block, survey, blockages=True):
    """The grid draws its M7 straps and their vias only in the gaps between the
    bands, so no supply box on M7 may reach into a band either."""
    die = block.getDieArea()
    problems = []
    band_list = list(bands(block))
    if blockages:
        blocked = [ob.getBBox() for ob in block.getObstructions()
                   if ob.getBBox().getTechLayer().getName() == "M7"
                   and not ob.isExceptPGNetsObstruction()]
        for start, end in band_list:
            covered = [box for box in blocked
                       if um(box.xMin(), block) <= start + 1e-3 and um(box.xMax(), block) >= end - 1e-3
                       and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()]
            if not covered:
                problems.append(f"band {start:.1f} to {end:.1f} um has no M7 blockage over the die")
    if not blockages and not survey["routed_nets"]:
        problems.append("no signal net carries routing, so the DEF is not routed")
    for kind, what in (("signal", "signal wire or via"), ("supply", "supply strap or via")):
        found = survey[f"{kind}_in_band"]
        named = {}
        for net, x1, y1, x2 in found:
            named.setdefault(net, (x1, y1, x2))
        for net, (x1, y1, x2) in list(named.items())[:5]:
            problems.append(f"{what} of {net} on M7 at x {x1:.3f} to {x2:.3f} um, y {y1:.3f} um, "
                            f"in a band")
        if len(named) > 5:
            problems.append(f"{len(found)} {kind} boxes on {len(named)} nets in bands in all")
    checked = (f"{len(band_list)} bands of {BAND_WIDTH_UM} um on {BAND_PITCH_UM} um"
               + (" blocked" if blockages else "") +
               f", none of {survey['supply_m7']} supply and {survey['signal_m7']} signal boxes on M7 "
               f"({survey['routed_nets']} routed nets) in one")
    report(not problems, "M7 reservation", "; ".join(problems) or checked)


def port_edge(name):
    for pattern, edge in PORT_EDGES:
        if re.match(pattern, name):
            return edge
    return None


def check_pins(block):
    die = block.getDieArea()
    problems = []
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        edge = port_edge(name)
        if edge is None:
            problems.append(f"{name} has no edge assigned")
            continue
        pins = [pin for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not pins:
            problems.append(f"{name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                touches = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                           "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
                if not touches[edge]:
                    problems.append(f"{name} at ({um(box.xMin(), block):.2f}, "
                                    f"{um(box.yMin(), block):.2f}) um is not on the {edge} edge")
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    problems.append(f"{name} is on {box.getTechLayer().getName()}")
        counts[edge] += 1
        if name in ("clk_core", "rst_n"):
            middle = (pins[0].getBBox().xMin() + pins[0].getBBox().xMax()) / 2
            if not die.dx() / 3 <= middle - die.xMin() <= 2 * die.dx() / 3:
                problems.append(f"{name} is not in the middle third of the south edge")
    report(not problems, "pin sides", "; ".join(problems[:10]) or
           ", ".join(f"{count} {edge}" for edge, count in counts.items()))


def check_layers(block, settings, survey):
    problems = []
    for key, value in ROUTING_SETTINGS.items():
        if key not in settings:
            problems.append(f"{key} is not set in the flow's settings")
        elif settings[key] != value:
            problems.append(f"{key} is {settings[key]}, not {value}")
    for net, layer in survey["signal_above"][:10]:
        problems.append(f"signal {net} has a wire or via on {layer}")
    report(not problems, "routing layers", "; ".join(problems) or
           "signals on M2 to M7 by the settings and in the layout, M8 and M9 supply only")


def check_slvt(block):
    logic = [inst for inst in block.getInsts() if is_logic(inst.getMaster())]
    if not logic:
        report(False, "SLVT share", "no standard cells")
        return
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(logic)
    report(share <= SLVT_SHARE, "SLVT share",
           f"{slvt} of {len(logic)} cells, {100 * share:.1f}%, limit {100 * SLVT_SHARE:.0f}% "
           "(fill, decap and tap cells not counted)")


def clock_ports(net, cache, depth=0):
    """Clock ports that reach a net backwards, through a clock gate by its clock pin only."""
    key = net.getName()
    if key in cache:
        return cache[key]
    cache[key] = set()
    ports = {term.getName() for term in net.getBTerms()} & set(CLOCK_PORTS)
    if depth < 16:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
            if inst.getMaster().getName().startswith("ICG"):
                inputs = [pin for pin in inputs if pin.getMTerm().getName() == "CLK"]
            for pin in inputs:
                ports |= clock_ports(pin.getNet(), cache, depth + 1)
    cache[key] = ports
    return ports


def check_chains(block, path):
    """The chain file holds a line 'chain position instance' for each scan flop."""
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")}
    if not path or not os.path.isfile(path):
        report(not scan_flops, "scan chains",
               "no chain file and no scan flops: scan is not inserted yet" if not scan_flops
               else f"{len(scan_flops)} scan flops but no chain file {path!r}")
        return
    problems = []
    chains = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"line {number} is not 'chain position instance'")
                continue
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    if sorted(chains) != list(range(sum(CHAINS.values()))):
        problems.append(f"chains {sorted(chains)}, expected 0 to {sum(CHAINS.values()) - 1}")
    seen = set()
    cache = {}
    domains = {}
    for chain, links in sorted(chains.items()):
        if sorted(position for position, _ in links) != list(range(len(links))):
            problems.append(f"chain {chain} has gaps or repeats in its positions")
        clocks = set()
        for _, name in links:
            if name in seen:
                problems.append(f"{name} is on two chains")
            seen.add(name)
            inst = scan_flops.get(name)
            if inst is None:
                problems.append(f"chain {chain} holds {name}, which is no scan flop of the layout")
                continue
            clock = inst.findITerm("CLK")
            clocks |= clock_ports(clock.getNet(), cache) - {"tck"} if clock and clock.getNet() else set()
        if len(clocks) != 1:
            problems.append(f"chain {chain} is clocked from {sorted(clocks) or 'no clock port'}")
        else:
            domain = clocks.pop()
            domains[domain] = domains.get(domain, 0) + 1
    if domains != CHAINS:
        problems.append(f"chains by clock {domains}, expected {CHAINS}")
    unchained = len(set(scan_flops) - seen)
    if unchained:
        problems.append(f"{unchained} scan flops are on no chain")
    report(not problems, "scan chains", "; ".join(problems[:10]) or
           f"{len(chains)} chains ({domains}) over {len(seen)} scan flops")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="run as: openroad -python -exit scripts/check_floorplan.py "
        "--floorplan F.def --placed P.def, or with --routed R.def alone; any miss or "
        "unreadable input exits 1")
    parser.add_argument("--floorplan", help="DEF at the end of the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--routed", help="final DEF; its checks replace the other two's")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--chains", help="scan_chains.txt of the placement stage")
    parser.add_argument("--lef", action="append", help="LEF files, technology first")
    args = parser.parse_args(sys.argv[1:])
    if not args.routed and not (args.floorplan and args.placed):
        parser.error("give --floorplan and --placed, or --routed")

    lefs = args.lef or default_lefs()
    for lef in lefs:
        if not os.path.isfile(lef):
            report(False, "inputs", f"LEF {lef} is missing")
    lefs = [lef for lef in lefs if os.path.isfile(lef)]
    settings = read_settings(args.config)
    if not settings:
        report(False, "inputs", f"no settings read from {args.config!r}")

    if args.routed:
        # The flow's final report deletes every obstruction before it writes
        # the DEF, so the bands are checked by the wires alone.
        routed = read_def(lefs, args.routed, "routed")
        if routed is not None:
            survey = survey_wiring(routed)
            check_frozen_outline(routed)
            check_routed_utilization(routed)
            check_macros(routed)
            check_channel_straps(routed)
            check_m7_bands(routed, survey, blockages=False)
            check_pins(routed)
            check_layers(routed, settings, survey)
            check_slvt(routed)
        print(f"{len(failures)} failed" if failures else "routed checks passed")
        sys.exit(1 if failures else 0)

    floorplan = read_def(lefs, args.floorplan, "floorplan")
    placed = read_def(lefs, args.placed, "placed")
    if floorplan is not None:
        check_outline(floorplan)
        check_channel_straps(floorplan)
    if placed is not None:
        survey = survey_wiring(placed)
        check_macros(placed)
        check_halos(placed)
        check_m7_bands(placed, survey)
        check_pins(placed)
        check_layers(placed, settings, survey)
        check_slvt(placed)
        check_chains(placed, args.chains)

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


main()
