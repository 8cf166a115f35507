import argparse
import json
import os
import sys
import time
import tkinter

import klayout.db as db

KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
FILL = 22
GRID = 0.005

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NUMBER = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DEVICE = ["Activ", "GatPoly"]
LOWER = ["Metal1", "Metal2", "Metal3", "Metal4"]

# shapes that count towards each layer's density, as the kit's density deck reads them
COUNTED = {name: [(NUMBER[name], 0), (NUMBER[name], FILL)] for name in LAYERS}
COUNTED["Activ"].append((1, 20))
SLIT = 24

# other layers that keep fill away
CONT = [(6, 0)]
WELLS = [(31, 0), (32, 0)]
TRANS = [(26, 0)]
IMPLANT = [(14, 0), (7, 21), (28, 0)]
PWELL_BLOCK = [(46, 21)]
NO_METAL_FILL = [(160, 0)]


def drawn(name):
    return [(NUMBER[name], 0), (NUMBER[name], 2)]


def nofill(name):
    return [(NUMBER[name], 23), (NUMBER[name], SLIT)]


def parse():
    parser = argparse.ArgumentParser(description="add metal and device fill to a level's GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", required=True, help="fill settings, a Tcl file of set commands")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_RULES),
                        help="the kit's rule values")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                        help="hardened blocks, whose own fill is taken from their filled layouts")
    parser.add_argument("--stripe-bands", action="store_true",
                        help="TopMetal2 only between the bands kept for the top's stripes")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def fail(message):
    sys.exit(f"fill: {message}")


def read_settings(path):
    names = ["fill_macro_halo", "fill_edge_band", "fill_pin_band", "fill_block_band",
             "stripe_first", "stripe_pitch", "stripe_width", "stripe_clearance"]
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{os.path.abspath(path)}}}")
    except tkinter.TclError as error:
        fail(f"{path}: {error}")
    settings = {}
    for name in names:
        try:
            settings[name] = float(interpreter.getvar(name))
        except (tkinter.TclError, ValueError):
            fail(f"{path} sets no number {name}")
    return settings


def read_rules(path):
    try:
        with open(path) as source:
            return json.load(source)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no rule values in {path}: {error}")


def patterns(rules, settings):
    # tiles largest first, space between tiles, keep-outs as layers and distances
    metal_tiles = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]
    top_tiles = [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]
    table = {
        "Activ": {
            "tiles": [(rules["AFil_size_x"], rules["AFil_size_y"])],
            "space": rules["AFil_space"],
            "keep": [(drawn("Activ") + [(1, 20)], rules["AFil_c1"]), (drawn("GatPoly") + CONT, rules["AFil_c"]),
                     (WELLS, rules["AFil_d"]), (TRANS, rules["AFil_e"]), (PWELL_BLOCK, rules["AFil_i"])],
        },
        "GatPoly": {
            "tiles": [(rules["GFil_size_x"], rules["GFil_size_y"])],
            "space": rules["GFil_space"],
            "keep": [(drawn("Activ") + [(1, FILL)] + drawn("GatPoly") + CONT + IMPLANT, rules["GFil_d"]),
                     (WELLS, rules["GFil_e"]), (TRANS, rules["GFil_f"])],
        },
    }

    # Metal1 to Metal4 fill only the gaps of the routed logic, so they take the least space the rules
    # allow and come within 0.6 um of the wires, which fits a 2 um tile between the rails of a filler
    # cell. Metal5 lies mostly over the macros and takes the kit's own space.
    for name in LOWER + ["Metal5"]:
        table[name] = {
            "tiles": metal_tiles,
            "space": rules["MFil_b"] if name in LOWER else rules["MFil_space"],
            "keep": [(drawn(name), 0.6 if name in LOWER else 1.0), (TRANS, rules["MFil_d"])],
        }
    for name, prefix in (("TopMetal1", "TM1Fil"), ("TopMetal2", "TM2Fil")):
        # exactly the least space gave random markers in the kit's own fill, so 0.1 um is added
        table[name] = {
            "tiles": top_tiles,
            "space": rules[f"{prefix}_b"] + 0.1,
            "keep": [(drawn(name), rules[f"{prefix}_c"] + 0.5), (TRANS, rules[f"{prefix}_d"])],
        }

    # each pattern against the kit's least width, largest width, least space and least distance
    limits = {"Activ": ("AFil_a1", "AFil_a", "AFil_b", "AFil_c1"), "GatPoly": ("GFil_b", "GFil_a", "GFil_c", "GFil_d")}
    for name in LOWER + ["Metal5"]:
        limits[name] = ("MFil_a1", "MFil_a2", "MFil_b", "MFil_c")
    limits["TopMetal1"] = ("TM1Fil_a", "TM1Fil_a1", "TM1Fil_b", "TM1Fil_c")
    limits["TopMetal2"] = ("TM2Fil_a", "TM2Fil_a1", "TM2Fil_b", "TM2Fil_c")
    for name, (least_width, most_width, least_space, least_distance) in limits.items():
        pattern = table[name]
        for width, height in pattern["tiles"]:
            if min(width, height) < rules[least_width] or max(width, height) > rules[most_width]:
                fail(f"{name} tile {width} x {height} breaks {least_width} or {most_width}")
        if pattern["space"] < rules[least_space]:
            fail(f"{name} space {pattern['space']} is below {least_space}")
        if pattern["keep"][0][1] < rules[least_distance]:
            fail(f"{name} distance to drawn shapes {pattern['keep'][0][1]} is below {least_distance}")

    if settings["stripe_clearance"] < rules["TM2Fil_c"]:
        fail(f"stripe_clearance {settings['stripe_clearance']} is below TM2Fil.c {rules['TM2Fil_c']}")
    return table


def density_limits(rules):
    window = rules["AFil_g_w"]
    metal = (rules["Mn_j"], rules["Mn_k"], rules["MFil_h"], rules["MFil_k"], rules["MFil_h_w"])
    table = {
        "Activ": (rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"], window),
        "GatPoly": (rules["GFil_g"], None, None, None, None),
        "Metal1": (rules["M1_j"], rules["M1_k"]) + metal[2:],
        "TopMetal1": (rules["TM1_c"], rules["TM1_d"], None, None, None),
        "TopMetal2": (rules["TM2_c"], rules["TM2_d"], None, None, None),
    }
    for name in ["Metal2", "Metal3", "Metal4", "Metal5"]:
        table[name] = metal
    return table


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = obj


def window_starts(low, high, size, step):
    # the density deck's windows: a regular grid from the lower left, and one more flush with the far edge
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(low + max(high - low - size, 0))
    return starts


# merged area of layers in the density deck's windows, from one tiled pass over the layout
class Density:

    def __init__(self, layout, top, die, window, threads):
        self.layout = layout
        self.top = top
        self.die = die
        self.threads = threads
        self.size = round(window / layout.dbu)
        self.step = self.size // 2
        self.cut_x = (die.width() - self.size) % self.step if die.width() > self.size else 0
        self.cut_y = (die.height() - self.size) % self.step if die.height() > self.size else 0
        self.windows = [db.Box(x, y, x + self.size, y + self.size) & die
                        for x in window_starts(die.left, die.right, self.size, self.step)
                        for y in window_starts(die.bottom, die.top, self.size, self.step)]

    def cells(self, indexes):
        processor = db.TilingProcessor()
        processor.dbu = self.layout.dbu
        processor.threads = self.threads
        processor.tile_size(self.step * self.layout.dbu, self.step * self.layout.dbu)
        processor.tile_origin(self.die.left * self.layout.dbu, self.die.bottom * self.layout.dbu)
        names = []
        for number, index in enumerate(indexes):
            processor.input(f"layer{number}", self.layout, self.top.cell_index(), index)
            names.append(f"layer{number}")
        found = {}
        if not names:
            return found
        receiver = Areas()
        processor.output("areas", receiver)
        processor.var("cx", self.cut_x)
        processor.var("cy", self.cut_y)
        # every tile is split where the far windows begin, so that each window is a sum of whole parts
        processor.queue(
            f"var m = ({' + '.join(names)}) & _tile; var b = _tile.bbox; var x = b.left + cx; var y = b.bottom + cy; "
            "_output(areas, [(m & Box.new(b.left, b.bottom, x, y)).area, (m & Box.new(x, b.bottom, b.right, y)).area, "
            "(m & Box.new(b.left, y, x, b.top)).area, (m & Box.new(x, y, b.right, b.top)).area])")
        processor.execute("density")
        for (ix, iy), parts in receiver.tiles.items():
            left = self.die.left + ix * self.step
            bottom = self.die.bottom + iy * self.step
            corners = [(left, bottom), (left + self.cut_x, bottom), (left, bottom + self.cut_y),
                       (left + self.cut_x, bottom + self.cut_y)]
            for corner, area in zip(corners, parts):
                found[corner] = found.get(corner, 0) + area
        return found

    def figures(self, cells):
        total = sum(cells.values()) / self.die.area()
        ratios = []
        for window in self.windows:
            inside = sum(area for (x, y), area in cells.items()
                         if window.left <= x < window.right and window.bottom <= y < window.top)
            ratios.append(inside / window.area())
        return total, min(ratios), max(ratios)


def indexes(layout, specs):
    found = []
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found.append(index)
    return found


def shapes_near(layout, top, specs, area):
    # flat shapes of the layers over an area, without descending into cells that lie outside it
    region = db.Region()
    for index in indexes(layout, specs):
        region.insert(db.RecursiveShapeIterator(layout, top, index, area, False))
    return region


def merge_block(layout, top, name, path):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{top.name} places no block {name}")
    source = db.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        fail(f"{path} has no cell {name}")

    # the block must be the very layout that was filled, less its fill
    def counts(owner, cell):
        shapes = {}
        for index in owner.layer_indexes():
            info = owner.get_info(index)
            if info.datatype != FILL and cell.shapes(index).size():
                shapes[(info.layer, info.datatype)] = cell.shapes(index).size()
        return shapes, sum(1 for _ in cell.each_inst())

    if counts(layout, cell) != counts(source, source_top):
        fail(f"the {name} in {top.name} is not the layout that {path} was filled from")

    added = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype != FILL or source_top.shapes(index).size() == 0:
            continue
        target = cell.shapes(layout.layer(info.layer, FILL))
        if target.size():
            fail(f"the {name} in {top.name} already holds fill on {info.layer}/{FILL}")
        target.insert(source_top.shapes(index))
        added += source_top.shapes(index).size()
    print(f"fill: {name} from {path}, {added} fill shapes")


def stripe_strips(die, settings, dbu):
    # TopMetal2 fill lies between the bands kept for the top's stripes
    half = settings["stripe_width"] / 2 + settings["stripe_clearance"]
    bands = db.Region()
    centre = settings["stripe_first"]
    while centre - half < die.top * dbu:
        bands.insert(db.Box(die.left, round((centre - half) / dbu), die.right, round((centre + half) / dbu)))
        centre += settings["stripe_pitch"]
    centre = settings["stripe_first"] - settings["stripe_pitch"]
    while centre + half > die.bottom * dbu:
        bands.insert(db.Box(die.left, round((centre - half) / dbu), die.right, round((centre + half) / dbu)))
        centre -= settings["stripe_pitch"]
    return db.Region(die) - bands


def pin_edges(layout, top, die, depth):
    # bands along every die edge that carries signal pins
    region = db.Region()
    specs = [(NUMBER[name], 2) for name in LOWER + ["Metal5"]]
    pins = db.Region()
    for index in indexes(layout, specs):
        pins.insert(top.shapes(index))
    reach = round(1.0 / layout.dbu)
    edges = {
        "south": db.Box(die.left, die.bottom, die.right, die.bottom + depth),
        "north": db.Box(die.left, die.top - depth, die.right, die.top),
        "west": db.Box(die.left, die.bottom, die.left + depth, die.top),
        "east": db.Box(die.right - depth, die.bottom, die.right, die.top),
    }
    touching = {
        "south": db.Box(die.left, die.bottom, die.right, die.bottom + reach),
        "north": db.Box(die.left, die.top - reach, die.right, die.top),
        "west": db.Box(die.left, die.bottom, die.left + reach, die.top),
        "east": db.Box(die.right - reach, die.bottom, die.right, die.top),
    }
    found = []
    for side, strip in touching.items():
        if not (pins & db.Region(strip)).is_empty():
            region.insert(edges[side])
            found.append(side)
    return region, found


def fill_layer(layout, top, region, pattern, index, name):
    # largest tiles first, then smaller ones in what is left, each kept a space from the tiles before
    dbu = layout.dbu
    space = round(pattern["space"] / dbu)
    scratch = layout.cell(layout.add_cell(f"{top.name}_fill_scratch"))
    left = region
    for width, height in pattern["tiles"]:
        width = round(width / dbu)
        height = round(height / dbu)
        tile = layout.cell(layout.add_cell(f"{top.name}_fill_{name}_{width}x{height}"))
        tile.shapes(index).insert(db.Box(0, 0, width, height))
        parts = db.Region()
        unfilled = db.Region()
        scratch.fill_region(left, tile.cell_index(), db.Box(0, 0, width, height), db.Vector(width + space, 0),
                            db.Vector(0, height + space), None, parts, db.Vector(space, space), unfilled)
        left = parts + unfilled
        if left.is_empty():
            break
    scratch.flatten(True)
    boxes = [shape.bbox() for shape in scratch.shapes(index).each()]
    layout.delete_cell(scratch.cell_index())
    for cell in [cell for cell in layout.each_cell() if cell.name.startswith(f"{top.name}_fill_{name}_")]:
        layout.delete_cell(cell.cell_index())
    kept = spaced(boxes, space)
    if len(kept) < len(boxes):
        print(f"fill: {name}, {len(boxes) - len(kept)} tiles dropped, too near another tile")
    return db.Region(kept)


def spaced(boxes, space):
    # Each polygon of the fill area takes its own pattern origin, so tiles of two polygons that touch
    # at a corner, or lie closer than the space, can come too near each other. The first of such
    # tiles is kept and the others dropped.
    bucket = max(max(box.width(), box.height()) for box in boxes) + space if boxes else 1
    kept = {}
    result = []
    for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
        column = box.left // bucket
        row = box.bottom // bucket
        near = False
        for other in (other for x in (column - 1, column, column + 1) for y in (row - 1, row, row + 1)
                      for other in kept.get((x, y), [])):
            dx = max(0, other.left - box.right, box.left - other.right)
            dy = max(0, other.bottom - box.top, box.bottom - other.top)
            if dx * dx + dy * dy < space * space:
                near = True
                break
        if not near:
            kept.setdefault((column, row), []).append(box)
            result.append(box)
    return result


def main():
    start = time.time()
    args = parse()
    settings = read_settings(args.settings)
    rules = read_rules(args.rules)
    table = patterns(rules, settings)
    limits = density_limits(rules)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    def units(value):
        return round(value / dbu)

    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"a block is given as NAME=GDS, not {entry}")
        merge_block(layout, top, name, path)
        blocks[name] = path

    # outline, cells, macros and blocks
    boundary = indexes(layout, [(189, 0)])
    die = db.Region(top.shapes(boundary[0])).bbox() if boundary and top.shapes(boundary[0]).size() else top.bbox()
    cells = db.Region()
    macros = db.Region()
    outlines = db.Region()
    placed = {name: 0 for name in blocks}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_"):
            continue
        if name in blocks:
            outlines.insert(inst.bbox())
        elif name.startswith("sg13g2_"):
            cells.insert(inst.bbox())
        else:
            macros.insert(inst.bbox())
        placed[name] = placed.get(name, 0) + 1
    for name in blocks:
        if placed[name] == 0:
            fail(f"{top.name} places no instance of {name}")
    listed = ", ".join(f"{count} {name}" for name, count in sorted(placed.items()) if not name.startswith("sg13g2_"))
    print(f"fill: {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, macros and blocks: {listed or 'none'}")

    # keep-outs common to every layer
    edge = units(settings["fill_edge_band"])
    inside = db.Region(die.enlarged(-edge, -edge))
    pins, sides = pin_edges(layout, top, die, units(settings["fill_pin_band"]))
    print(f"fill: signal pins on the {', '.join(sides) or 'no'} edge, band {settings['fill_pin_band']} um")
    band = units(settings["fill_block_band"])
    base = inside - pins - outlines.sized(band)
    halo = macros.sized(units(settings["fill_macro_halo"]))
    devices = (cells + macros).merged()
    stripes = stripe_strips(die, settings, dbu) if args.stripe_bands else None

    density = Density(layout, top, die, rules["AFil_g_w"], args.threads)
    before = {}
    for name in LAYERS:
        before[name] = density.cells(indexes(layout, COUNTED[name]))

    def meets(name, cells):
        total, low, high = density.figures(cells)
        least, most, window_least, window_most, _ = limits[name]
        return (total >= least and (most is None or total <= most)
                and (window_least is None or low >= window_least) and (window_most is None or high <= window_most))

    # device fill only where a level misses the kit's density rules
    skipped = [name for name in DEVICE if meets(name, before[name])]

    added = {}
    counts = {}
    for name in LAYERS:
        if name in skipped:
            counts[name] = 0
            continue
        pattern = table[name]
        area = base
        if name in DEVICE:
            area = area - devices
        if name in LOWER:
            area = area - halo
        if name == "TopMetal2" and stripes is not None:
            area = area & stripes
        reach = max(distance for _, distance in pattern["keep"])
        near = area.sized(units(reach))
        keep = db.Region()
        for specs, distance in pattern["keep"]:
            keep += shapes_near(layout, top, specs, near).sized(units(distance))
        keep += shapes_near(layout, top, nofill(name) + (NO_METAL_FILL if name not in DEVICE else []), near)
        keep += shapes_near(layout, top, [(NUMBER[name], FILL)], near).sized(units(pattern["space"]))
        scratch = layout.insert_layer(db.LayerInfo())
        boxes = fill_layer(layout, top, area - keep, pattern, scratch, name)
        layout.delete_layer(scratch)

        grid = units(GRID)
        for box in boxes.each():
            corner = box.bbox()
            if any(value % grid for value in (corner.left, corner.bottom, corner.right, corner.top)):
                fail(f"{name} fill at {corner} is off the {GRID} um grid")
        top.shapes(layout.layer(NUMBER[name], FILL)).insert(boxes)
        counts[name] = boxes.count()
        spare = layout.insert_layer(db.LayerInfo())
        top.shapes(spare).insert(boxes)
        added[name] = density.cells([spare])
        layout.delete_layer(spare)
        print(f"fill: {name}, {boxes.count()} tiles, {boxes.area() * dbu * dbu:.0f} um2 "
              f"({time.time() - start:.0f} s)", flush=True)

    # densities before and after, against the kit's limits
    print(f"{'layer':10s} {'tiles':>7s} {'before':>8s} {'after':>8s} {'windows':>16s} {'limits':>18s}")
    for name in LAYERS:
        old = density.figures(before[name])
        cells_after = dict(before[name])
        for corner, value in added.get(name, {}).items():
            cells_after[corner] = cells_after.get(corner, 0) + value
        new = density.figures(cells_after)
        least, most, window_least, window_most, _ = limits[name]
        bounds = f"{100 * least:.0f}-{100 * most:.0f}%" if most is not None else f">= {100 * least:.0f}%"
        if window_least is not None:
            bounds += f", {100 * window_least:.0f}-{100 * window_most:.0f}%"
        verdict = "" if meets(name, cells_after) else "  outside the limits"
        print(f"{name:10s} {counts[name]:7d} {100 * old[0]:7.2f}% {100 * new[0]:7.2f}% "
              f"{100 * new[1]:7.2f}-{100 * new[2]:6.2f}% {bounds:>18s}{verdict}")
    for name in skipped:
        print(f"fill: no {name} fill, since {top.name} meets the kit's {name} density rules without it")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"fill: {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
