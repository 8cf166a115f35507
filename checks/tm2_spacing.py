import argparse
import sys

import klayout.db as db

# TM2.bR of the kit, in um
WIDTH = 5.0
RUN = 50.0
SPACE = 5.0


def drawing_layer(map_file, name):
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    sys.exit(f"FAIL map: no drawing layer for {name} in {map_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer", default="TopMetal2")
    args = parser.parse_args()

    layer, datatype = drawing_layer(args.map, args.layer)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"FAIL layout: no cell {args.top} in {args.gds}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"FAIL layout: {args.gds} has no {args.layer} ({layer}/{datatype})")

    def units(value):
        return round(value / layout.dbu)

    def microns(value):
        return value * layout.dbu

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"FAIL layout: {args.layer} of {top.name} is empty")

    # parts wider than the rule's width survive an opening by half of it
    half = units(WIDTH / 2)
    wide = metal.sized(-half).sized(half) & metal

    # wide parts against the rest of the metal, then against each other; the run must exceed the limit,
    # hence one unit more
    space = units(SPACE)
    run = units(RUN) + 1
    pairs = wide.separation_check(metal - wide, space, False, db.Metrics.Projection, None, run, None)
    pairs += wide.space_check(space, False, db.Metrics.Projection, None, run, None)

    print(f"{top.name}: {metal.count()} {args.layer} polygons ({layer}/{datatype}), "
          f"{wide.count()} parts wider than {WIDTH:.2f} um")
    found = 0
    for pair in pairs.each():
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length())
        print(f"FAIL TM2.bR at ({microns(box.center().x):.2f}, {microns(box.center().y):.2f}): "
              f"{microns(pair.distance()):.2f} um apart over {microns(run):.2f} um, "
              f"box {microns(box.left):.2f} {microns(box.bottom):.2f} {microns(box.right):.2f} {microns(box.top):.2f}")
        found += 1
    verdict = "PASS" if found == 0 else "FAIL"
    places = "place" if found == 1 else "places"
    print(f"{verdict} TM2.bR: {found} {places} closer than {SPACE:.2f} um over more than {RUN:.2f} um "
          f"beside a line wider than {WIDTH:.2f} um")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
