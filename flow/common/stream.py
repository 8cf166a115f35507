import argparse
import os
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description="merge a routed DEF with the layouts of its cells, memories and hardened blocks into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells', macros' and blocks' abstracts")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells and memories")
    parser.add_argument("--block", nargs="+", default=[], metavar="NAME=GDS", help="hardened blocks and their own layouts")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = cell.shapes(index)
        if found.size() == 0:
            continue
        info = layout.get_info(index)
        polygons = sorted(str(shape.polygon) for shape in found.each() if shape.polygon is not None)
        texts = sorted((shape.text.string, str(shape.text.trans)) for shape in found.each() if shape.is_text())
        shapes[(info.layer, info.datatype)] = (polygons, texts)
    insts = sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                   for inst in cell.each_inst())
    return shapes, insts


def graft(target, block_cell, source, source_top):
    # A block's layout holds the kit's cells under their own names, and the kit's memories share names
    # of cells that differ between sizes. A cell that is already there with the same content is reused,
    # any other is copied under a name that KLayout makes unique.
    mapped = {}
    stats = {"reused": 0, "copied": 0}

    def copy(index):
        if index in mapped:
            return mapped[index]
        cell = source.cell(index)
        if index == source_top.cell_index():
            new = block_cell
        else:
            existing = target.cell(cell.name)
            if existing is not None and content(target, existing) == content(source, cell):
                mapped[index] = existing.cell_index()
                stats["reused"] += 1
                return mapped[index]
            new = target.cell(target.add_cell(cell.name))
            stats["copied"] += 1
        for layer in source.layer_indexes():
            if cell.shapes(layer).size():
                new.shapes(target.layer(source.get_info(layer))).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copy(inst.cell_index)
            new.insert(array)
        mapped[index] = new.cell_index()
        return mapped[index]

    block_cell.clear()
    copy(source_top.cell_index())
    return stats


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

    # each block's abstract is replaced by its own layout
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"stream: a block is given as NAME=GDS, not {entry}")
        blocks[name] = path
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"stream: the DEF places no block {name}")
        source = db.Layout()
        source.read(path)
        source_top = source.cell(name)
        if source_top is None:
            sys.exit(f"stream: {path} has no cell {name}")
        stats = graft(layout, cell, source, source_top)
        print(f"stream: {name} from {path}, {stats['reused']} cells reused, {stats['copied']} copied")

    # a master without a layout would be written from its LEF without a word, so every one must be in a GDS
    drawn = set(blocks)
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
    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream: {args.out}, {sum(1 for _ in top.each_inst())} instances, {pins} pin shapes")


if __name__ == "__main__":
    main()
