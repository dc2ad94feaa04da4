"""A placed or routed DEF with the spare group nearest the middle of the logic band deleted, for scripts/spare_coverage.py."""

import os
import re
import sys

import odb
import openroad

GOOD_DEF, FOLDER = sys.argv[1], sys.argv[2]
LEF_FOLDER = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
FULL_SPARE = re.compile(r"^(spare\d{3,})_[a-z0-9]+_\d+$")

tech = openroad.Tech()
for lef in LEFS:
    tech.readLef(os.path.join(LEF_FOLDER, lef))
design = openroad.Design(tech)
design.readDef(GOOD_DEF)
block = design.getBlock()
dbu = block.getDefUnits()

# Middle of the rows that run the core's whole width
core = block.getCoreArea()
band = [row.getBBox() for row in block.getRows()
        if row.getBBox().xMin() <= core.xMin() and row.getBBox().xMax() >= core.xMax()]
if not band:
    sys.exit("bad_spares: no row runs the core's width")
middle_x = (core.xMin() + core.xMax()) // 2
middle_y = (min(box.yMin() for box in band) + max(box.yMax() for box in band)) // 2

groups = {}
for inst in block.getInsts():
    match = FULL_SPARE.match(inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)
if not groups:
    sys.exit("bad_spares: no full spare group")


def centre(insts):
    return (sum((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in insts) // len(insts),
            sum((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in insts) // len(insts))


name = min(groups, key=lambda group: (centre(groups[group])[0] - middle_x) ** 2
           + (centre(groups[group])[1] - middle_y) ** 2)
x, y = centre(groups[name])
for inst in groups[name]:
    odb.dbInst.destroy(inst)
low = block.findNet(f"{name}_low")
if low is not None:
    odb.dbNet.destroy(low)

path = os.path.join(FOLDER, "bad_spares_group_deleted.def")
odb.write_def(block, path)
print(f"bad_spares: deleted {name} of {len(groups[name])} cells at ({x / dbu:.2f}, {y / dbu:.2f}) um")
print(f"wrote {path}")
