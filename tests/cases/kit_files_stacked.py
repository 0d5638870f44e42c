import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# each file read into the same layout, which adds its cells' shapes to those
# of the same name, as the flow's merge does
layout = db.Layout()
libraries = []
for path in arguments.gds:
    own = db.Layout()
    own.read(path)
    libraries += [cell.name for cell in own.top_cells()]
    layout.read(path)

top = layout.create_cell(arguments.top)
x = 0
for name in libraries:
    cell = layout.cell(name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    x += cell.bbox().width() + 10000
layout.write(arguments.out)
print(f"{arguments.out}: {arguments.top} places {len(libraries)} cells of {len(arguments.gds)} files read into one layout")
