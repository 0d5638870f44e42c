import argparse
import re
import sys

import klayout.db as db


def modules(path):
    with open(path) as file:
        text = file.read()
    names = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if not names:
        sys.exit(f"{path} defines no module")
    return names, text


def check_netlists(core_path, top_path):
    core_modules, _ = modules(core_path)
    top_modules, top_text = modules(top_path)
    if "ldpc_core" not in core_modules:
        sys.exit(f"{core_path} does not define ldpc_core")
    if "ldpc_top" not in top_modules:
        sys.exit(f"{top_path} does not define ldpc_top")
    for path, names in ((core_path, core_modules), (top_path, top_modules)):
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            sys.exit(f"{path} defines {' '.join(repeated)} more than once")
    shared = sorted(set(core_modules) & set(top_modules))
    if shared:
        sys.exit(f"module names in both netlists: {' '.join(shared)}")
    copies = re.findall(r"^\s*ldpc_core\s+(\S+)\s*\(", top_text, re.M)
    if len(copies) != 4:
        sys.exit(f"{top_path} instantiates ldpc_core {len(copies)} times, not 4")
    print(f"netlists: {len(core_modules)} module in the core, {len(top_modules)} in the top, "
          f"none shared; ldpc_core as {' '.join(copies)}")


def check_lef(path):
    with open(path) as file:
        text = file.read()
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    if not pins:
        sys.exit(f"{path} has no pins")
    signals = [(name, body) for name, body in pins if "USE POWER" not in body and "USE GROUND" not in body]
    for name, body in signals:
        for statement in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if statement not in body:
                sys.exit(f"pin {name} of {path} has no {statement}")
    print(f"lef: {len(pins)} pins, antenna gate and diffusion areas on all {len(signals)} signal pins")


def check_gds(path, macros):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["ldpc_top"]:
        sys.exit(f"{path} has top cells {tops}, not ldpc_top alone")
    top = layout.cell("ldpc_top")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.cell_inst.size()
    if placed.get("ldpc_core") != 4:
        sys.exit(f"{path}: ldpc_top places ldpc_core {placed.get('ldpc_core', 0)} times, not 4")

    # a cell merged from its own layout holds shapes, one referenced by name none
    for name in ["ldpc_core"] + macros:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"{path} has no cell {name}")
        box = cell.dbbox()
        content = not cell.bbox().empty()
        state = "merged" if content else "referenced by name, empty"
        print(f"gds: {name} {box.width():.2f} by {box.height():.2f} um, {state}, placed {placed.get(name, 0)} times directly in ldpc_top")
        if name == "ldpc_core" and not content:
            sys.exit(f"{path}: ldpc_core is empty")
    fillers = sum(count for name, count in placed.items() if name.startswith("sg13g2_fill"))
    print(f"gds: ldpc_top {top.dbbox().width():.2f} by {top.dbbox().height():.2f} um, {fillers} filler cells at the top")


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--core-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--macro", action="append", default=[])
arguments = parser.parse_args()
for path in (arguments.gds, arguments.lef, arguments.core_netlist, arguments.top_netlist):
    try:
        with open(path, "rb") as file:
            if not file.read(1):
                sys.exit(f"{path} is empty")
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
check_netlists(arguments.core_netlist, arguments.top_netlist)
check_lef(arguments.lef)
check_gds(arguments.gds, arguments.macro)
print("HANDOFF GDS, LEF AND NETLISTS READ")
