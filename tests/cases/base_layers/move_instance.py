import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--step", type=float, required=True, help="site width in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    active = layout.find_layer(1, 0)
    if active is None:
        sys.exit(f"no Activ (1/0) in {args.gds}")

    # the lowest, then leftmost, logic cell of the kit's library that has Activ of its own
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if instance.is_regular_array() or not cell.name.startswith("sg13g2_") or cell.shapes(active).is_empty():
            continue
        if cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        place = instance.trans.disp
        candidates.append((place.y, place.x, cell.name, instance))
    if not candidates:
        sys.exit(f"no standard cell with Activ is placed in {args.top}")
    y, x, name, instance = min(candidates, key=lambda item: item[:3])

    step = round(args.step / layout.dbu)
    instance.transform(db.Trans(step, 0))
    layout.write(args.out)
    print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) by {args.step:.3f} um "
          f"to ({instance.trans.disp.x * layout.dbu:.3f}, {y * layout.dbu:.3f}) in {args.out}")


if __name__ == "__main__":
    main()
