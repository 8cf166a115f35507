import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # one Metal2 box in a cell that nothing places
    layout = db.Layout()
    layout.read(args.gds)
    stray = layout.create_cell(args.cell)
    stray.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(args.out)
    print(f"added top cell {args.cell} with one Metal2 box to {args.out}")


if __name__ == "__main__":
    main()
