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
    return layout


def layer_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = size
    return counts


def describe(counts):
    return " ".join(f"{layer}/{datatype}:{size}" for (layer, datatype), size in sorted(counts.items()))


# The reader stops on a repeated structure, so a cell that the merge drew
# twice shows in its shape counts. The cells inside the memories are compared
# flat by scripts/check_kit_cells.py.
def check_kit_cells(path, layout, kit_paths):
    compared = {}
    for kit_path in kit_paths:
        kit = db.Layout()
        kit.read(kit_path)
        for own in kit.top_cells():
            cell = layout.cell(own.name)
            if cell is None:
                continue
            found, expected = layer_counts(layout, cell), layer_counts(kit, own)
            if found != expected:
                sys.exit(f"{path}: {own.name} has shapes {describe(found)}, where {kit_path} has {describe(expected)}")
            compared[own.name] = sum(expected.values())
    standard = [name for name in compared if name.startswith("sg13g2_")]
    if not standard:
        sys.exit(f"{path} holds no standard cell of the kit's {' '.join(kit_paths)}")
    for cell in layout.each_cell():
        copies = [name for name in compared if cell.name != name and cell.name.endswith("_" + name)]
        if copies:
            sys.exit(f"{path}: {cell.name} holds {copies[0]} a second time, under another name")
    print(f"gds: {len(standard)} standard cells and {len(compared) - len(standard)} memories of the kit, "
          f"each once and with the kit's shapes per layer, {sum(compared.values())} shapes in all")


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--core-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--kit", action="append", required=True)
arguments = parser.parse_args()
for path in [arguments.gds, arguments.lef, arguments.core_netlist, arguments.top_netlist] + arguments.kit:
    try:
        with open(path, "rb") as file:
            if not file.read(1):
                sys.exit(f"{path} is empty")
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
check_netlists(arguments.core_netlist, arguments.top_netlist)
check_lef(arguments.lef)
layout = check_gds(arguments.gds, arguments.macro)
check_kit_cells(arguments.gds, layout, arguments.kit)
print("HANDOFF GDS, LEF AND NETLISTS READ")
