import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def layer_of(name):
    with open(args.map) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == name and {"NET", "VIA"} & set(words[1].split(",")):
                return layout.layer(int(words[2]), int(words[3]))
    sys.exit(f"no drawing layer for {name} in {args.map}")


def pin_box(cell, name):
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            if shape.is_text() and shape.text_string == name:
                spot = shape.dtext.position()
                for pin in cell.shapes(metal1).each():
                    if pin.is_box() and pin.dbox.contains(spot):
                        return pin.dbox
    sys.exit(f"no pin {name} on Metal1 of {cell.name}")


layout = db.Layout()
layout.read(args.cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"no sg13g2_inv_1 in {args.cells}")
metal1 = layer_of("Metal1")
via1 = layer_of("Via1")
metal2 = layer_of("Metal2")
via2 = layer_of("Via2")
metal3 = layer_of("Metal3")

top = layout.create_cell("antenna_fault")
receiver = db.DVector(0, 0)
driver = db.DVector(20, 0)
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(receiver)))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(driver)))


def square(centre, half):
    return db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def via(layer, centre):
    top.shapes(layer).insert(square(centre, 0.095))
    top.shapes(metal2).insert(square(centre, 0.2))


# receiver input: Metal2 antenna 400 um long, no diode on the net
gate = pin_box(inverter, "A").center() + receiver
via(via1, gate)
antenna = db.DBox(-400, gate.y - 0.2, gate.x + 0.2, gate.y + 0.2)
top.shapes(metal2).insert(antenna)

# driver output joins the net only on Metal3, after the antenna is etched
drain = db.DPoint(pin_box(inverter, "Y").center().x, gate.y) + driver
bridge = db.DBox(-1.2, gate.y - 0.2, drain.x + 0.2, gate.y + 0.2)
top.shapes(metal3).insert(bridge)
via(via2, db.DPoint(-1.0, gate.y))
via(via2, drain)
via(via1, drain)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"antenna_fault: {antenna.area():.1f} um2 of Metal2 on the receiver's input at ({gate.x:.2f}, {gate.y:.2f}), "
      f"driven on Metal3 from ({drain.x:.2f}, {drain.y:.2f})")
