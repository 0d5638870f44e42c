import argparse
import collections
import hashlib
import os
import sys

import klayout.db as db

from gds_shapes import cell_counts


# a cell's own shapes and its instances, each child by the name it is given here
def signature(layout, cell, names):
    found = cell_counts(layout, cell, lambda index: names[index])
    return hashlib.sha256(repr(sorted(map(repr, found.items()))).encode()).hexdigest()


def tree(layout, cell, names):
    below = set(cell.called_cells()) | {cell.cell_index()}
    return sorted((names[index], signature(layout, layout.cell(index), names)) for index in below)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

sources = []
for path in arguments.gds:
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    sources.append((path, layout))
dbu = {layout.dbu for _, layout in sources}
if len(dbu) != 1:
    sys.exit(f"the kit's files have database units of {' '.join(map(str, sorted(dbu)))} um")

# the library's cells, by which the flow's DEF names them, keep their names
library = {}
for path, layout in sources:
    for cell in layout.top_cells():
        if cell.name in library:
            sys.exit(f"{cell.name} is a top cell of both {library[cell.name]} and {path}")
        library[cell.name] = path

# Children before parents, over every file: a cell's signature holds its
# children by their final names, so that a parent of a renamed child is
# renamed in turn.
children = collections.defaultdict(set)
for _, layout in sources:
    for cell in layout.each_cell():
        children[cell.name] |= {layout.cell(index).name for index in cell.each_child_cell()}
order, state = [], {}
for start in sorted(children):
    stack = [(start, False)]
    while stack:
        name, done = stack.pop()
        if done:
            state[name] = "done"
            order.append(name)
            continue
        if state.get(name) == "done":
            continue
        if state.get(name) == "open":
            sys.exit(f"the kit's files nest {name} inside itself")
        state[name] = "open"
        stack.append((name, True))
        stack.extend((child, False) for child in sorted(children[name]) if state.get(child) != "done")

# A cell that every file draws alike stays shared under its own name. One that
# two files draw differently gets, in each form, the name of the first
# library cell whose file holds that form, so that the merge cannot add one
# form's shapes to another's.
final = [{} for _ in sources]
renamed = {}
for name in order:
    forms = collections.OrderedDict()
    for number, (path, layout) in enumerate(sources):
        cell = layout.cell(name)
        if cell is None:
            continue
        key = signature(layout, cell, final[number])
        forms.setdefault(key, []).append(number)
    if len(forms) > 1 and name in library:
        sys.exit(f"{name}, a cell of the library, is drawn differently in "
                 f"{' and '.join(sources[numbers[0]][0] for numbers in forms.values())}")
    for numbers in forms.values():
        new = name
        if len(forms) > 1:
            holder = sources[numbers[0]][1].top_cell().name
            new = f"{name}_{holder.removeprefix('RM_IHPSG13_')}"
            renamed[new] = name
        for number in numbers:
            final[number][sources[number][1].cell(name).cell_index()] = new
taken = set(order)
clashes = sorted(name for name in renamed if name in taken)
if clashes:
    sys.exit(f"a new name is a cell of the kit already: {' '.join(clashes[:5])}")

# each final name once, copied from the first file that holds it
out = db.Layout()
out.dbu = sources[0][1].dbu
made = {}
for number, (path, layout) in enumerate(sources):
    mapping = db.LayerMapping()
    mapping.create_full(out, layout)
    for index in layout.each_cell_bottom_up():
        name = final[number][index]
        if name in made:
            continue
        cell = layout.cell(index)
        target = out.create_cell(name)
        target.copy_shapes(cell, mapping)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = made[final[number][instance.cell_index]]
            if instance.prop_id:
                target.insert(array, out.properties_id(layout.properties(instance.prop_id)))
            else:
                target.insert(array)
        made[name] = target.cell_index()

partial = arguments.out + ".part.gds"
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
out.write(partial)

# read back, every library cell's tree the same as in its own file
written = db.Layout()
written.read(partial)
names = {cell.cell_index(): cell.name for cell in written.each_cell()}
for number, (path, layout) in enumerate(sources):
    for cell in layout.top_cells():
        if tree(written, written.cell(cell.name), names) != tree(layout, cell, final[number]):
            os.remove(partial)
            sys.exit(f"{cell.name} in {arguments.out} is not the cell of {path}")
os.replace(partial, arguments.out)

shared = len(made) - len(renamed)
print(f"{arguments.out}: {len(library)} library cells from {len(sources)} files, {len(made)} cells, "
      f"{shared} drawn alike wherever their name stands, {len(renamed)} forms of "
      f"{len(set(renamed.values()))} names drawn differently, each under a name of its own")
