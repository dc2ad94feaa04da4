"""Bad floorplan, placed or routed DEFs for scripts/check_floorplan.py, one broken floorplan rule each."""

import os
import sys

import odb
import openroad

GOOD_DEF, FOLDER = sys.argv[1], sys.argv[2]
STAGE = sys.argv[3] if len(sys.argv) > 3 else "placed"
LEF_FOLDER = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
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


def pin_on_east_edge(block):
    term = block.findBTerm("pix_data[5]")
    old = term.getBPins()[0]
    box = old.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(term)
    right = block.getDieArea().xMax()
    odb.dbBox.create(pin, layer, right - width, box.yMin(), right, box.yMin() + height)
    pin.setPlacementStatus("FIRM")


def sram_turned(block):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    location = macros[2].getLocation()
    macros[2].setPlacementStatus("PLACED")
    macros[2].setOrient("R0")
    macros[2].setLocation(*location)
    macros[2].setPlacementStatus("FIRM")


def m7_wire_in_band(block):
    net = next(net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getITerms())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(21616, 40000)
    encoder.addPoint(21616, 60000)
    encoder.end()


def cell_in_halo(block):
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
    box = macro.getBBox()
    cell.setLocation(box.xMin() + 1080, box.yMin() - 1080)


def slvt_cells(block):
    db = block.getDb()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    for inst in cells[::3]:
        master = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if master is not None:
            inst.swapMaster(master)


def routed_wire_in_band(block):
    """A routed signal net gains a V6 via and an M7 run in the band from 19.2 to 24 um."""
    tech = block.getTech()
    dbu = block.getDefUnits()
    net = next(net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    x = round(21.6 * dbu)
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.findLayer("M6"), "ROUTED")
    encoder.addPoint(x, round(40 * dbu))
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(x, round(60 * dbu))
    encoder.end()


def routed_strap_in_band(block):
    """VDD gains an M7 strap in the band from 33.6 to 38.4 um."""
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    wire = block.findNet("VDD").getSWires()[0]
    x = round(35.728 * dbu)
    odb.dbSBox_create(wire, block.getTech().findLayer("M7"), x, core.yMin(),
                      x + round(0.544 * dbu), core.yMax(), "STRIPE")


def cells_over_utilization(block):
    """Netlist growth of 6% of the core in flops, past the 52.5% top of the window."""
    db = block.getDb()
    master = db.findMaster("DFFHQNx1_ASAP7_75t_L")
    core = block.getCoreArea()
    extra = 0.06 * core.dx() * core.dy()
    for number in range(int(extra / (master.getWidth() * master.getHeight())) + 1):
        odb.dbInst_create(block, master, f"extra_flop_{number}")


def cells_under_utilization(block):
    """Standard cells taken out until the floorplan starts at 49.8%, as the 1.3
    netlist did in the outline of 1.0 to 1.3."""
    core = block.getCoreArea()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
             and not any(word in inst.getMaster().getName() for word in ("TAPCELL", "FILLER", "DECAP"))]
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    target = 0.498 * core.dx() * core.dy() - macros
    while area > target:
        inst = cells.pop()
        area -= inst.getMaster().getWidth() * inst.getMaster().getHeight()
        odb.dbInst.destroy(inst)


def channel_strap_removed(block):
    """Every VDD strap on M5 inside the westmost SRAM channel taken out."""
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    low, high = macros[0].getBBox().xMax(), macros[1].getBBox().xMin()
    for swire in block.findNet("VDD").getSWires():
        for box in list(swire.getWires()):
            if (not box.isVia() and box.getTechLayer().getName() == "M5"
                    and box.xMin() >= low and box.xMax() <= high):
                odb.dbSBox.destroy(box)


def die_grown(block):
    """The die 7.5 um wider than the frozen outline."""
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 7500, die.yMax()))


if STAGE == "routed":
    faults = (routed_wire_in_band, routed_strap_in_band, slvt_cells)
elif STAGE == "floorplan":
    faults = (cells_over_utilization, cells_under_utilization, channel_strap_removed, die_grown)
else:
    faults = (pin_on_east_edge, sram_turned, cell_in_halo, m7_wire_in_band, slvt_cells)
for fault in faults:
    block = load()
    fault(block)
    prefix = "bad_floorplan_" if STAGE == "floorplan" else "bad_"
    path = os.path.join(FOLDER, f"{prefix}{fault.__name__}.def")
    odb.write_def(block, path)
    print(f"wrote {path}")
