import argparse
import sys
import xml.etree.ElementTree as ElementTree

from antenna_report import centre

# rules that each table of the kit's deck writes, empty or not
TABLES = {
    "metalnfiller": [f"M{metal}Fil.{rule}" for metal in range(1, 6) for rule in ("c", "a2")],
    "topmetal1filler": ["TM1Fil.c", "TM1Fil.a1"],
    "topmetal2filler": ["TM2Fil.c", "TM2Fil.a1"],
}

SHOWN = 5
FINISHED = "Total DRC Run time"
CRASHED = "generated an exception"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_log(path, top):
    try:
        with open(path, errors="replace") as lines:
            log = [line.rstrip("\n") for line in lines]
    except OSError as error:
        fail(f"{top}: no runner log: {error}")
    crashed = [line.split("| ")[-1].split(f" {CRASHED}")[0] for line in log if CRASHED in line]
    if crashed:
        fail(f"{top}: the runner crashed in {' '.join(sorted(crashed))}")
    if not any(FINISHED in line for line in log):
        last = next((line for line in reversed(log) if line.strip()), "an empty log")
        fail(f"{top}: the runner did not finish, its log ends with: {last}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", action="append", required=True)
    args = parser.parse_args()

    unknown = [table for table in args.table if table not in TABLES]
    if unknown:
        fail(f"{args.top}: no rules known for table {' '.join(unknown)}")
    rules = [rule for table in args.table for rule in TABLES[table]]

    read_log(args.log, args.top)
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{args.top}: no readable report: {error}")
    if root.tag != "report-database":
        fail(f"{args.top}: {args.report} is no KLayout report database")
    if root.findtext("top-cell") != args.top:
        fail(f"{args.top}: the report is of cell {root.findtext('top-cell')}")

    descriptions = {}
    categories = root.find("categories")
    for category in [] if categories is None else categories.findall("category"):
        name = (category.findtext("name") or "").strip("'")
        descriptions[name] = (category.findtext("description") or "").split(" : ")[-1]
    missing = [rule for rule in rules if rule not in descriptions]
    if missing:
        fail(f"{args.top}: the report lacks {len(missing)} of {len(rules)} rules, such as {' '.join(missing[:SHOWN])}")

    found = {}
    items = root.find("items")
    for item in [] if items is None else items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            fail(f"{args.top}: a marker of unexpected rule '{name}'")
        values = [value.text or "" for value in item.iter("value")]
        where = next((centre(value) for value in values if centre(value)), None)
        if where is None:
            fail(f"{args.top}: a marker of {name} without a readable shape: {values[:1]}")
        cell = item.findtext("cell") or args.top
        found.setdefault(name, []).append((where, cell, int(item.findtext("multiplicity") or 1)))

    for name in rules:
        if name not in found:
            continue
        markers = found[name]
        count = sum(multiplicity for _, _, multiplicity in markers)
        places = []
        for (x, y), cell, _ in markers:
            place = f"({x:.2f}, {y:.2f})" + ("" if cell == args.top else f" in {cell}")
            if place not in places:
                places.append(place)
        places = " ".join(places[:SHOWN])
        print(f"FAIL {name}: {count} markers ({descriptions[name]}), at {places}")

    total = sum(multiplicity for markers in found.values() for _, _, multiplicity in markers)
    if total:
        print(f"FAIL fill {args.top}: {total} markers in {len(found)} of {len(rules)} rules")
        return 1
    print(f"PASS fill {args.top}: {len(rules)} rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
