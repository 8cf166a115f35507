import argparse
import os
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description="merge a routed DEF with the layouts of its cells into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse()

    # the DEF reader takes its layer map and LEF files from the technology, given here as absolute paths
    # because the technology's own paths count from the folder of the DEF
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # a master without a layout would be written from its LEF without a word, so every one must be in a GDS
    drawn = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell())
    missing = []
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not name.startswith("VIA_") and name not in drawn:
            missing.append(name)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # pin shapes, which the layer map puts on each metal's pin purpose
    pins = 0
    for info in layout.layer_infos():
        if info.datatype == 2:
            pins += top.shapes(layout.layer(info)).size()
    if pins == 0:
        sys.exit("stream: the top cell has no pin shapes")

    # no time stamps, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream: {args.out}, {sum(1 for _ in top.each_inst())} instances, {pins} pin shapes")


if __name__ == "__main__":
    main()
