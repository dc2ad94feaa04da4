"""Shared part of the layout checks that read a DEF: verdict lines and the DEF reader."""

import os

import openroad

MACRO_MASTER = "fakeram_256x128"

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


def read_def(lefs, path):
    if not os.path.isfile(path):
        report(False, "inputs", f"DEF {path!r} is missing")
        return None
    tech = openroad.Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(path)
    databases.append((tech, design))
    block = design.getBlock()
    if block is None:
        report(False, "inputs", f"DEF {path} could not be read")
    return block
