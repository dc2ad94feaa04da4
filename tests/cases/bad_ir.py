"""Bad copies of a sign-off report folder for scripts/ir_map.py, one fault each;
the third argument is VDD's rail limit in mV at 1.25 times."""

import json
import os
import re
import shutil
import sys

GOOD, FOLDER = sys.argv[1], sys.argv[2]
NETS = ("VDD", "VSS")


def copy(name):
    target = os.path.join(FOLDER, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(os.path.join(target, "ir"))
    shutil.copy(os.path.join(GOOD, "report.json"), target)
    for net in NETS:
        shutil.copy(os.path.join(GOOD, "ir", f"{net}.voltage.csv"), os.path.join(target, "ir"))
    return target


def vdd_over_limit():
    """The worst VDD node drops 2.6% at the measured load, 3.25% at 1.25 times,
    in the voltage file and in the report alike."""
    raise_vdd("bad_vdd_over_limit", lambda supply: 0.026 * supply)


def vdd_over_release():
    """The worst VDD node drops 0.5 mV more at 1.25 times than the release's
    rail limit allows, well inside 3%."""
    limit = float(sys.argv[3])
    raise_vdd("bad_vdd_over_release", lambda supply: (limit + 0.5) / 1.25 / 1000)


def raise_vdd(name, drop_volts):
    target = copy(name)
    with open(os.path.join(target, "report.json")) as stream:
        report = json.load(stream)
    item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD")
    share, bar, millivolts = re.match(r"([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV",
                                      item["text"]).groups()
    supply = round(float(millivolts) / float(share) / 10, 2)
    raised = drop_volts(supply)

    path = os.path.join(target, "ir", "VDD.voltage.csv")
    with open(path) as stream:
        lines = stream.read().splitlines()
    fields = lines[1].split(",")
    fields[-1] = f"{supply - raised:.6f}"
    lines[1] = ",".join(fields)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    instance = fields[0].replace("\\", "")
    item["text"] = (f"{100 * raised / supply:.5g} % (at most {bar}), {1000 * raised:.3g} mV at {instance} "
                    f"({float(fields[3]):g}, {float(fields[4]):g})")
    with open(os.path.join(target, "report.json"), "w") as stream:
        json.dump(report, stream)


def unreadable_row():
    """A VSS row whose voltage is cut off."""
    target = copy("bad_unreadable_row")
    path = os.path.join(target, "ir", "VSS.voltage.csv")
    with open(path) as stream:
        lines = stream.read().splitlines()
    lines[2] = lines[2].rsplit(",", 1)[0] + ","
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def missing_rail():
    """No voltage file for VSS."""
    target = copy("bad_missing_rail")
    os.remove(os.path.join(target, "ir", "VSS.voltage.csv"))


for fault in (vdd_over_limit, vdd_over_release, unreadable_row, missing_rail):
    fault()
    print(f"wrote {os.path.join(FOLDER, 'bad_' + fault.__name__)}")
