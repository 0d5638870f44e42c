import os
import re
import sys

import odb


def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            if iterm.isOutputSignal():
                diffusion += sum(area for area, _ in mterm.getDiffArea())
        areas[bterm.getName()] = (gate, diffusion)
    return areas


def annotate(text, areas):
    found = set()

    def add(match):
        name = match["name"]
        if name not in areas:
            return match[0]
        found.add(name)
        gate, diffusion = areas[name]
        indent = match["indent"]
        return (f"{match[0]}{indent}ANTENNAGATEAREA {gate:.4f} ;\n"
                f"{indent}ANTENNADIFFAREA {diffusion:.4f} ;\n")

    pattern = re.compile(r"^  PIN (?P<name>\S+)\n(?P<indent>[ \t]+)DIRECTION \w+ ;\n", re.M)
    text = pattern.sub(add, text)
    if missing := sorted(set(areas) - found):
        sys.exit(f"no PIN in the LEF for {len(missing)} ports, such as {missing[0]}")
    return text


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ANTENNA_DB"])
areas = pin_areas(database.getChip().getBlock())
lef = os.environ["ANTENNA_LEF"]
with open(lef) as file:
    text = file.read()
if "ANTENNAGATEAREA" in text:
    sys.exit(f"{lef} already holds antenna areas")
with open(lef, "w") as file:
    file.write(annotate(text, areas))
gates = sum(1 for gate, _ in areas.values() if gate > 0)
drivers = sum(1 for _, diffusion in areas.values() if diffusion > 0)
unused = sorted(name for name, (gate, diffusion) in areas.items() if gate == diffusion == 0)
print(f"antenna areas on {len(areas)} pins: {gates} with gates, {drivers} with drivers, unconnected inside: {' '.join(unused) or 'none'}")
