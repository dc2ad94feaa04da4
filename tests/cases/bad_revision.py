"""Placed or routed DEFs with one revision pair broken each, for scripts/revision_cells.py."""

import os
import sys

import odb
import openroad

GOOD_DEF, FOLDER = sys.argv[1], sys.argv[2]
LEF_FOLDER = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
keep = []


def load():
    tech = openroad.Tech()
    for lef in LEFS:
        tech.readLef(os.path.join(LEF_FOLDER, lef))
    design = openroad.Design(tech)
    design.readDef(GOOD_DEF)
    keep.append((tech, design))
    return design.getBlock()


def pair(block, wrapper, bit):
    """The loaded and the unloaded cell of one bit."""
    cells = [block.findInst(f"{wrapper}.g_bit\\[{bit}\\].u_{kind}") for kind in ("high", "low")]
    if None in cells:
        sys.exit(f"bad_revision: {wrapper} bit {bit} has no pair in {GOOD_DEF}")
    loads = [len(cell.getFirstOutput().getNet().getITerms()) - 1 if cell.getFirstOutput().getNet() else 0
             for cell in cells]
    if sorted(loads)[0] != 0 or sorted(loads)[1] == 0:
        sys.exit(f"bad_revision: {wrapper} bit {bit} has loads {loads} on its high and low cells")
    return (cells[0], cells[1]) if loads[0] else (cells[1], cells[0])


def pair_split(block):
    """The unloaded cell of ID[13] moved 40 um west, or east near the west edge."""
    loaded, partner = pair(block, "u_ahb.u_id_revision", 1)
    x, y = partner.getLocation()
    step = 40 * block.getDefUnits()
    partner.setPlacementStatus("PLACED")
    partner.setLocation(x - step if x - step > block.getCoreArea().xMin() else x + step, y)
    return "ID[13]"


def load_on_new_tie(block):
    """The load of IDCODE[29] taken off its wrapper cell and put on a new tie
    of the same polarity in u_tap, beside the load."""
    loaded, _ = pair(block, "u_tap.u_version", 1)
    net = loaded.getFirstOutput().getNet()
    iterm = next(pin for pin in net.getITerms() if pin.getInst().getId() != loaded.getId())
    tie = odb.dbInst_create(block, loaded.getMaster(), "u_tap.version_tie_29")
    x, y = iterm.getInst().getLocation()
    tie.setOrient(iterm.getInst().getOrient())
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    new_net = odb.dbNet_create(block, "u_tap.version_tie_29_net")
    iterm.disconnect()
    iterm.connect(new_net)
    tie.getFirstOutput().connect(new_net)
    return "IDCODE[29]"


def partner_removed(block):
    """The unloaded cell of ID[15] deleted with its net."""
    _, partner = pair(block, "u_ahb.u_id_revision", 3)
    net = partner.getFirstOutput().getNet()
    odb.dbInst.destroy(partner)
    if net is not None:
        odb.dbNet.destroy(net)
    return "ID[15]"


for fault in (pair_split, load_on_new_tie, partner_removed):
    block = load()
    label = fault(block)
    path = os.path.join(FOLDER, f"bad_revision_{fault.__name__}.def")
    odb.write_def(block, path)
    print(f"bad_revision: {path} {label}")
