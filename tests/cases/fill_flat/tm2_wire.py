import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
from tm2_spacing import drawing_layer

WIDTH = 2.0
SPACE = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="isabela_dsr")
parser.add_argument("--lane", default="dsr_lane")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
drawn = layout.layer(*drawing_layer(args.map, "TopMetal2"))
with open(args.map) as lines:
    spec = next((words[2:] for words in map(str.split, lines) if words[:2] == ["TopMetal2", "FILL"]), None)
if spec is None:
    sys.exit(f"no TopMetal2 fill layer in {args.map}")
fill = layout.find_layer(int(spec[0]), int(spec[1]))
if fill is None:
    sys.exit(f"{args.gds} has no TopMetal2 fill ({spec[0]}/{spec[1]})")

# south-east lane: lowest row, then furthest east
lanes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == args.lane]
if not lanes:
    sys.exit(f"no instance of {args.lane} in {args.top}")
lane = min(lanes, key=lambda box: (round(box.center().y), -box.center().x))

# one wire from the south edge of the lane to its north edge, in the gap between two columns of fill
# nearest the lane's centre. A wire that overlaps fill gives no TM2Fil.c marker, so the gap must hold it.
tiles = db.Region(db.RecursiveShapeIterator(layout, top, fill, lane.to_itype(layout.dbu), False))
edges = sorted((box.left, box.right) for box in (polygon.bbox() for polygon in tiles.each()))
gaps = []
reach = None
for left, right in edges:
    if reach is not None and left > reach:
        gaps.append((reach * layout.dbu, left * layout.dbu))
    reach = right if reach is None else max(reach, right)
gaps = [(left, right) for left, right in gaps if WIDTH < right - left < WIDTH + 2 * SPACE]
if not gaps:
    sys.exit(f"no gap between TopMetal2 fill columns of {args.lane} that holds a {WIDTH} um wire "
             f"within {SPACE} um of fill")
left, right = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - lane.center().x))
x = round((left + right) / 2, 2)
wire = db.DBox(x - WIDTH / 2, lane.bottom, x + WIDTH / 2, lane.top)
top.shapes(drawn).insert(wire)

layout.write(args.out)
print(f"tm2_wire: {WIDTH} um TopMetal2 wire at x {x:.2f} from y {lane.bottom:.2f} to {lane.top:.2f} "
      f"across the lane at ({lane.left:.2f}, {lane.bottom:.2f}), in a gap of {right - left:.2f} um between fill columns")
