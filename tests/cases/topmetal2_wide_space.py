import argparse

import klayout.db as db

# TopMetal2 pairs for the wide-line space deck, each 100 um long unless given;
# the deck must mark exactly the pairs named bad
PAIRS = [
    ("bad", 7.0, 2.0, 100.0),
    ("bad", 7.0, 4.9, 100.0),
    ("good", 7.0, 5.0, 100.0),
    ("good", 5.0, 2.0, 100.0),
    ("good", 7.0, 2.0, 50.0),
]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="wide_space")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.top)
topmetal2 = layout.layer(134, 0)
y = 0.0
for kind, width, space, run in PAIRS:
    top.shapes(topmetal2).insert(db.DBox(0.0, y, run, y + width))
    top.shapes(topmetal2).insert(db.DBox(0.0, y + width + space, run, y + 2 * width + space))
    y += 2 * width + space + 20.0
layout.write(arguments.out)
print(f"{arguments.out}: {sum(kind == 'bad' for kind, *_ in PAIRS)} bad pairs of {len(PAIRS)}")
