import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, metavar="LAYER/DATATYPE")
    parser.add_argument("--step", type=float, required=True, help="grid step in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"no layer {args.layer} in {args.gds}")

    # The lowest, then leftmost, path of the top cell itself is taken, as a routed wire. Boxes are taken only
    # where there is no path, because the lowest box on a routing layer is usually a pin at the outline.
    shapes = list(top.shapes(index).each())
    wires = [shape for shape in shapes if shape.is_path()] or [shape for shape in shapes if shape.is_box()]
    if not wires:
        sys.exit(f"no path or box on {args.layer} in {args.top}")
    wire = min(wires, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, str(shape)))
    before = str(wire)

    step = round(args.step / layout.dbu)
    if step == 0:
        sys.exit(f"a step of {args.step} um is below the database unit {layout.dbu} um")
    wire.transform(db.Trans(step, 0))
    layout.write(args.out)
    print(f"moved {before} on {args.layer} of {args.top} by {args.step:.3f} um to {wire} in {args.out}")


if __name__ == "__main__":
    main()
