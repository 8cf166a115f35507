import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
from tm2_spacing import drawing_layer

parser = argparse.ArgumentParser()
parser.add_argument("--shapes", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--base")
parser.add_argument("--layer", default="TopMetal2")
args = parser.parse_args()

layout = db.Layout()
if args.base:
    layout.read(args.base)
    top = layout.top_cell()
else:
    layout.dbu = 0.001
    top = layout.create_cell("tm2_cases")
index = layout.layer(*drawing_layer(args.map, args.layer))

# name and corners in um on each line
drawn = 0
with open(args.shapes) as lines:
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
        drawn += 1
if not drawn:
    sys.exit(f"no shapes in {args.shapes}")
layout.write(args.out)
print(f"{drawn} shapes drawn into {top.name}")
