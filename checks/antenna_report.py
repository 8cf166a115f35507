import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# rules of the kit's antenna deck, with the cumulative ratio each one judges
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIOS = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for layer, ratio in METALS:
    RATIOS[f"Ant.b_{layer}"] = ratio
    RATIOS[f"Ant.e_{layer}"] = ratio
for layer, ratio in VIAS:
    RATIOS[f"Ant.d_{layer}"] = ratio
    RATIOS[f"Ant.f_{layer}"] = ratio

SHOWN = 5
NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def centre(value):
    shape = re.match(r"(polygon|box|edge-pair|edge|path): \((.*)\)", value)
    if not shape:
        return None
    numbers = [float(number) for number in re.findall(NUMBER, shape.group(2))]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{args.top}: no readable report: {error}")
    if root.tag != "report-database":
        fail(f"{args.top}: {args.report} is no KLayout report database")
    if root.findtext("top-cell") != args.top:
        fail(f"{args.top}: the report is of cell {root.findtext('top-cell')}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        limit = re.findall(NUMBER, category.findtext("description") or "")
        limits[name] = float(limit[-1]) if limit else None
    missing = [name for name in RATIOS if name not in limits]
    if missing:
        fail(f"{args.top}: the deck did not finish, {len(missing)} rules missing from the report, "
             f"such as {' '.join(missing[:SHOWN])}")

    found = {}
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in RATIOS:
            fail(f"{args.top}: a marker of unknown rule '{name}'")
        values = [value.text or "" for value in item.iter("value")]
        where = next((centre(value) for value in values if centre(value)), None)
        if where is None:
            fail(f"{args.top}: a marker of {name} without a readable shape: {values[:1]}")
        ratio = None
        for value in values:
            named = re.match(rf"\[#{RATIOS[name]}\] float: ({NUMBER})$", value) if RATIOS[name] else None
            if named:
                ratio = float(named.group(1))
        cell = item.findtext("cell") or args.top
        found.setdefault(name, []).append((ratio, where, cell, int(item.findtext("multiplicity") or 1)))

    for name in RATIOS:
        if name not in found:
            continue
        markers = found[name]
        count = sum(multiplicity for _, _, _, multiplicity in markers)
        ratios = [ratio for ratio, _, _, _ in markers if ratio is not None]
        worst = f", worst ratio {max(ratios):.1f} against {limits[name]:g}" if ratios else ""
        places = " ".join(f"({x:.2f}, {y:.2f})" + ("" if cell == args.top else f" in {cell}")
                          for _, (x, y), cell, _ in markers[:SHOWN])
        print(f"FAIL {name}: {count} markers{worst}, at {places}")

    total = sum(multiplicity for markers in found.values() for _, _, _, multiplicity in markers)
    if total:
        print(f"FAIL antenna {args.top}: {total} markers in {len(found)} of {len(RATIOS)} rules")
        return 1
    print(f"PASS antenna {args.top}: {len(RATIOS)} rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
