"""Cells of the kit's LEFs: class, size in um and pin directions."""

import glob
import os


def read_lefs(lef_dir):
    """Every MACRO of the LEFs in lef_dir; empty when the folder has none."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {"class": "", "size": None, "outputs": set(), "inputs": set()})
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not cell["class"]:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif cell is cells.get(words[1]):
                        cell = None
    return cells
