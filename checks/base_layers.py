import argparse
import csv
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

RECORD_HEADER = ["level", "layer", "datatype", "name", "shapes", "checksum"]


class Unreadable(Exception):
    pass


# layer table of the kit
def read_layer_table(lyp_file):
    names = {}
    base = set()
    below_metal1 = True
    for entry in xml.parse(lyp_file).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        if name.split(".")[0] == "Metal1":
            below_metal1 = False
        if below_metal1:
            base.add(layer)
        names.setdefault((layer, datatype), name)
        names.setdefault((layer, None), name.split(".")[0])
    if not base or below_metal1:
        raise Unreadable(f"{lyp_file} has no Metal1 or nothing below it")
    return base, names


def layer_name(names, layer, datatype):
    return names.get((layer, datatype)) or f"{names.get((layer, None), 'unnamed')}.{datatype}"


def shape_text(shape):
    if shape.is_text():
        return f"T {shape.text}"
    polygon = shape.polygon
    if polygon is None:
        raise Unreadable(f"a shape that is no polygon, box, path or text: {shape}")
    return f"P {polygon}"


def instance_places(instance):
    # array elements are listed one by one, as if placed singly
    trans = instance.cplx_trans
    if not instance.is_regular_array():
        return [str(trans)]
    places = []
    for first in range(instance.na):
        for second in range(instance.nb):
            element = db.ICplxTrans(trans)
            element.disp = trans.disp + instance.a * first + instance.b * second
            places.append(str(element))
    return places


# The digest of a cell on one layer covers its own shapes and, for every placement of a child with shapes on
# that layer, the child's digest and the placement, all sorted. Cell names are left out, so renamed cells
# keep their digests, but a layout of equal shapes in another hierarchy gets another digest.
def digest_level(level, gds_file, base):
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except Exception as error:
        raise Unreadable(f"cannot read {gds_file}: {error}")
    tops = {cell.name: cell for cell in layout.top_cells()}
    top = layout.cell(level)
    if top is None or level not in tops:
        raise Unreadable(f"{gds_file} has no top cell {level}, its top cells are {', '.join(sorted(tops)) or 'none'}")
    cells = set(top.called_cells()) | {top.cell_index()}
    ghosts = sorted(layout.cell(index).name for index in cells if layout.cell(index).is_ghost_cell())
    if ghosts:
        raise Unreadable(f"{gds_file} uses cells it does not define: {', '.join(ghosts[:5])}")

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index

    digests = {}
    counts = {}
    placements = 0
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in cells:
            continue
        cell = layout.cell(cell_index)
        children = []
        for instance in cell.each_inst():
            places = instance_places(instance)
            placements += len(places)
            children.append((instance.cell_index, places))
        for key, index in layers.items():
            if key[0] not in base:
                count = cell.shapes(index).size() + sum(counts.get((child, key), 0) * len(places)
                                                        for child, places in children)
                if count:
                    counts[(cell_index, key)] = count
                continue
            own = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            count = len(own)
            placed = []
            for child, places in children:
                child_count = counts.get((child, key), 0)
                if child_count:
                    count += child_count * len(places)
                    placed.extend(f"I {digests[(child, key)]} {place}" for place in places)
            if count == 0:
                continue
            placed.sort()
            digest = hashlib.sha256()
            for line in own + placed:
                digest.update(line.encode())
                digest.update(b"\n")
            digests[(cell_index, key)] = digest.hexdigest()
            counts[(cell_index, key)] = count

    top_index = top.cell_index()
    drawn = sorted(key for key in layers if (top_index, key) in counts)
    print(f"{level}: read {gds_file}, {len(cells)} cells, {placements} placements, "
          f"{len(drawn)} layers drawn, {time.time() - start:.1f} s")
    return {key: (counts[(top_index, key)], digests[(top_index, key)]) for key in drawn if key[0] in base}, \
        [key for key in drawn if key[0] not in base]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_record(record_file):
    try:
        with open(record_file, newline="") as lines:
            first = lines.readline()
            if not first.startswith("#"):
                raise Unreadable(f"{record_file} does not begin with its generated-by line")
            reader = csv.reader(lines)
            if next(reader, None) != RECORD_HEADER:
                raise Unreadable(f"{record_file} lacks the header {','.join(RECORD_HEADER)}")
            record = {}
            for number, row in enumerate(reader, 3):
                if len(row) != len(RECORD_HEADER) or not re.fullmatch(r"[0-9a-f]{64}", row[5]):
                    raise Unreadable(f"{record_file} line {number} cannot be read: {','.join(row)}")
                record.setdefault(row[0], {})[(int(row[1]), int(row[2]))] = (row[3], int(row[4]), row[5])
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {record_file}: {error}")
    if not record:
        raise Unreadable(f"{record_file} holds no layers")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=GDS")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="RECORD")
    action.add_argument("--compare", metavar="RECORD")
    args = parser.parse_args()

    levels = []
    for item in args.level:
        level, _, gds_file = item.partition("=")
        if not level or not gds_file:
            parser.error(f"--level {item} is not NAME=GDS")
        levels.append((level, gds_file))

    try:
        base, names = read_layer_table(args.lyp)
        record = read_record(args.compare) if args.compare else None
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    base_names = sorted({names.get((layer, None), str(layer)) for layer in base})
    print(f"base layers of the kit, below Metal1 in {args.lyp}: {', '.join(base_names)}")

    failed = 0
    compared = 0
    read = 0
    rows = []
    for level, gds_file in levels:
        try:
            present, left_out = digest_level(level, gds_file, base)
        except Unreadable as error:
            print(f"FAIL {level}: {error}")
            failed += 1
            continue
        read += 1
        if left_out:
            print(f"NOTE {level}: layers above the base, not checked: "
                  + ", ".join(f"{layer}/{datatype} {layer_name(names, layer, datatype)}" for layer, datatype in left_out))
        if not present:
            print(f"FAIL {level}: no base layer is drawn in {gds_file}")
            failed += 1
            continue
        for (layer, datatype), (count, digest) in sorted(present.items()):
            name = layer_name(names, layer, datatype)
            rows.append([level, layer, datatype, name, count, digest])
            print(f"{level} {layer}/{datatype} {name}: {count} shapes, {digest[:16]}")
        if record is None:
            continue

        if level not in record:
            print(f"FAIL {level}: not in the record {args.compare}")
            failed += 1
            continue
        recorded = record[level]
        for key in sorted(set(recorded) | set(present)):
            label = f"{level} {key[0]}/{key[1]} {layer_name(names, *key)}"
            compared += 1
            if key not in present:
                print(f"FAIL {label}: in the record with {recorded[key][1]} shapes, not drawn in {gds_file}")
                failed += 1
            elif key not in recorded:
                print(f"FAIL {label}: drawn with {present[key][0]} shapes, not in the record")
                failed += 1
            elif present[key] != recorded[key][1:]:
                count, digest = present[key]
                print(f"FAIL {label}: checksum {digest[:16]} with {count} shapes, "
                      f"recorded {recorded[key][2][:16]} with {recorded[key][1]}")
                failed += 1
            else:
                print(f"PASS {label}")

    if record is not None:
        for level in sorted(set(record) - {level for level, _ in levels}):
            print(f"FAIL {level}: in the record, but no layout of it was given")
            failed += 1
        verdict = "PASS" if failed == 0 else "FAIL"
        print(f"{verdict} base layers: {plural(failed, 'fault')}, {plural(compared, 'layer')} of "
              f"{plural(read, 'level')} compared with {args.compare}")
        return 1 if failed else 0

    if failed:
        print(f"FAIL base layers: {plural(failed, 'fault')}, {args.write} not written")
        return 1
    with open(args.write + ".new", "w", newline="") as out:
        sources = ", ".join(f"{level} {gds_file}" for level, gds_file in levels)
        out.write(f"# generated by checks/base_layers.py (make base-layers-record) from {sources}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(RECORD_HEADER)
        writer.writerows(rows)
    os.replace(args.write + ".new", args.write)
    print(f"PASS base layers: {len(rows)} layers of {len(levels)} levels written to {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
