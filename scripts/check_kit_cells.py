import argparse
import collections
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    return layout


def flat_counts(layout, cell):
    weight = collections.Counter({cell.cell_index(): 1})
    below = set(cell.called_cells()) | {cell.cell_index()}
    counts = collections.Counter()
    for index in layout.each_cell_top_down():
        if index not in below or not weight[index]:
            continue
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            size = child.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                counts[(info.layer, info.datatype)] += weight[index] * size
        for instance in child.each_inst():
            weight[instance.cell_index] += weight[index] * instance.size()
    return counts


def labels(layout, cell, layer, store):
    found = collections.Counter()
    if layer is not None:
        for text in db.Texts(cell.begin_shapes_rec(layer), store).each():
            found[(text.string, text.x, text.y)] += 1
    return found


def area(layout, cell, layer, store):
    if layer is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layer), store)


# Each layer of either file: the drawn area by XOR of the flattened cells, the
# labels by string and place, and the count of shapes, which shows a cell whose
# shapes a merge has added a second time over the same area. The XOR runs on
# the hierarchy (a deep region), which gives the flat result in seconds where
# a flat XOR of a memory takes minutes.
def compare(layout, cell, kit, own, store):
    faults = []
    found, expected = flat_counts(layout, cell), flat_counts(kit, own)
    for layer in sorted(set(found) | set(expected)):
        name = f"{layer[0]}/{layer[1]}"
        here = layout.find_layer(*layer)
        there = kit.find_layer(*layer)
        difference = area(layout, cell, here, store) ^ area(kit, own, there, store)
        texts, texts_kit = labels(layout, cell, here, store), labels(kit, own, there, store)
        parts = []
        if not difference.is_empty():
            parts.append(f"XOR {difference.area() * layout.dbu ** 2:.3f} um2")
        if texts != texts_kit:
            parts.append(f"labels {sum((texts - texts_kit).values())} more and {sum((texts_kit - texts).values())} fewer")
        if found[layer] != expected[layer]:
            parts.append(f"{found[layer]} shapes against {expected[layer]}")
        if parts:
            faults.append(f"{name}: {', '.join(parts)}")
    return faults, len(set(found) | set(expected))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--kit", nargs="+", required=True)
arguments = parser.parse_args()

layout = read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.gds} has no cell {arguments.top}")
below = {layout.cell(index).name for index in top.called_cells()}

store = db.DeepShapeStore()
failed, compared, standard, layers = [], [], 0, 0
for path in arguments.kit:
    kit = read(path)
    if kit.dbu != layout.dbu:
        sys.exit(f"{path} has a database unit of {kit.dbu} um, {arguments.gds} {layout.dbu} um")
    for own in kit.top_cells():
        if own.name not in below:
            continue
        faults, count = compare(layout, layout.cell(own.name), kit, own, store)
        compared.append(own.name)
        layers += count
        if own.name.startswith("sg13g2_"):
            standard += 1
        for fault in faults:
            failed.append(own.name)
            print(f"{own.name} differs from {path} on layer {fault}")

if not compared:
    sys.exit(f"{arguments.gds}: {arguments.top} holds no cell of {' '.join(arguments.kit)}")
memories = sorted(name for name in compared if not name.startswith("sg13g2_"))
print(f"{arguments.top}: {standard} standard cells and {len(memories)} memories of the kit compared flat, "
      f"{layers} cell layers in all: {' '.join(memories)}")
if failed:
    print(f"GDS KIT CELLS DIFFER: {len(set(failed))} cells, {len(failed)} layers")
    sys.exit(1)
print("GDS KIT CELLS MATCH")
