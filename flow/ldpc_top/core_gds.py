import argparse
import collections
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gds_shapes import cell_counts  # noqa: E402


def read(paths):
    layout = db.Layout()
    for path in paths:
        layout.read(path)
    return layout


def content(layout, cell):
    return cell_counts(layout, cell, lambda index: layout.cell(index).name)


def layer_counts(layout, cell):
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] += size
    return counts


def flat_counts(layout, top):
    weight = collections.Counter({top.cell_index(): 1})
    counts = collections.Counter()
    for index in layout.each_cell_top_down():
        times = weight[index]
        if not times:
            continue
        cell = layout.cell(index)
        for layer, size in layer_counts(layout, cell).items():
            counts[layer] += times * size
        for instance in cell.each_inst():
            weight[instance.cell_index] += times * instance.size()
    return counts


def describe(counts):
    return " ".join(f"{layer}/{datatype}:{size}" for (layer, datatype), size in sorted(counts.items())) or "none"


parser = argparse.ArgumentParser()
parser.add_argument("--core", required=True)
parser.add_argument("--cell", default="ldpc_core")
parser.add_argument("--merge", nargs="+", required=True)
parser.add_argument("--kit", nargs="+", required=True)
parser.add_argument("--prefix", default="ldpc_core_")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the merge reads these files in this order, the copy among them
merge = [os.path.realpath(path) for path in arguments.merge]
out = os.path.realpath(arguments.out)
if out not in merge:
    sys.exit(f"the merge does not read {arguments.out}: its files are {' '.join(arguments.merge)}")
earlier = merge[:merge.index(out)]
for path in earlier + arguments.kit + [arguments.core]:
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")

core = read([arguments.core])
tops = [cell.name for cell in core.top_cells()]
if tops != [arguments.cell]:
    sys.exit(f"{arguments.core} has top cells {tops}, not {arguments.cell} alone")
top = core.cell(arguments.cell)
reference = read(earlier)
if reference.dbu != core.dbu:
    sys.exit(f"the merge's kit files have a database unit of {reference.dbu} um, {arguments.core} {core.dbu} um")

# the kit's library cells: the top cells of its files
library = {}
for path in arguments.kit:
    layout = read([path])
    for cell in layout.top_cells():
        library.setdefault(cell.name, (layout, cell))
original = flat_counts(core, top)

# Bottom up, a cell becomes a reference to the merge's cell of its name when
# its own shapes and instances equal that cell's and every cell below it has
# become a reference too. A library cell must, or equal the kit's own where the
# merge reads no cell of its name. Any other cell keeps its contents under the
# prefix, so that the merge cannot add it to a cell of the top's.
ghosts, kept, renamed = set(), [], []
tree = set(top.called_cells())
for index in core.each_cell_bottom_up():
    if index not in tree:
        continue
    cell = core.cell(index)
    name = cell.name
    known = reference.cell(name)
    settled = all(child in ghosts for child in cell.each_child_cell())
    if known is not None and settled and content(core, cell) == content(reference, known):
        ghosts.add(index)
        continue
    if name in library:
        layout, own = library[name]
        if known is not None:
            sys.exit(f"{name} in {arguments.core} is not the cell that the merge reads from the kit: "
                     f"shapes {describe(layer_counts(core, cell))} against {describe(layer_counts(reference, known))}")
        if content(core, cell) != content(layout, own):
            sys.exit(f"{name} in {arguments.core} differs from the kit's own: "
                     f"shapes {describe(layer_counts(core, cell))} against {describe(layer_counts(layout, own))}")
        kept.append(name)
    elif cell.is_empty() and known is None:
        # renamed, it would fail the merge, whose GDS_ALLOW_EMPTY lets only the kit's names be empty
        kept.append(name)
    else:
        renamed.append(index)

for index in renamed:
    name = arguments.prefix + core.cell(index).name
    if core.cell(name) is not None or reference.cell(name) is not None:
        sys.exit(f"{name} exists already: the prefix {arguments.prefix} is not the core's alone")
for index in renamed:
    cell = core.cell(index)
    cell.name = arguments.prefix + cell.name
for index in ghosts:
    cell = core.cell(index)
    cell.clear()
    cell.ghost_cell = True
used = set(top.called_cells()) | {top.cell_index()}
for index in [index for index in core.each_cell_top_down() if index not in used]:
    core.delete_cell(index)

partial = out + ".part"
options = db.SaveLayoutOptions()
options.format = "GDS2"
core.write(partial, options)

# the copy as the merge reads it, after the kit's files
merged = read(earlier + [partial])
unresolved = sorted(cell.name for cell in merged.each_cell() if cell.is_ghost_cell())
if unresolved:
    os.remove(partial)
    sys.exit(f"the merge defines no {' '.join(unresolved[:5])}")
result = flat_counts(merged, merged.cell(arguments.cell))
if result != original:
    os.remove(partial)
    changed = sorted(layer for layer in set(result) | set(original) if result[layer] != original[layer])
    sys.exit(f"merged, {arguments.cell} holds other shapes than {arguments.core} on "
             + " ".join(f"{layer}/{datatype} ({result[(layer, datatype)]} against {original[(layer, datatype)]})"
                        for layer, datatype in changed))
os.replace(partial, out)

print(f"{arguments.cell}: {len(tree)} cells below it, {len(ghosts)} taken from the kit's files that the merge reads first, "
      f"{len(kept)} kept by name, {len(renamed)} renamed {arguments.prefix}*")
print(f"{arguments.cell}: {sum(original.values())} shapes on {len(original)} layers, flat, as merged and as in {arguments.core}")
