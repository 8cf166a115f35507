import argparse
import re
import sys
from collections import Counter

CUTS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1", "TopMetal1": "TopVia2"}


class Unparsed(Exception):
    pass


def nets(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\b", text, re.S | re.M)
    if not units or not match:
        raise Unparsed(f"{path}: no UNITS or NETS section")
    found = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Unparsed(f"{path}: a net statement that does not begin with '-': {statement[:60]}")
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0])))
        found[name] = (pins, " ".join(routing.split()))
    if len(found) != int(match.group(1)):
        raise Unparsed(f"{path}: NETS {match.group(1)} but {len(found)} statements")
    return int(units.group(1)), found


# wire length and vias of each layer from a net's routing
def measure(routing, length, vias):
    for piece in routing.split(" NEW "):
        tokens = piece.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                coordinates = tokens[index + 1:close]
                x, y = coordinates[0], coordinates[1]
                if points:
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                else:
                    x, y = int(x), int(y)
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                index = close + 1
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 2 if token != "TAPER" else 1
            else:
                vias[CUTS.get(layer, f"above {layer}")] += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length[layer] += abs(x1 - x0) + abs(y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--layers", required=True)
    args = parser.parse_args()
    try:
        units, before = nets(args.before)
        after_units, after = nets(args.after)
    except (Unparsed, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if units != after_units:
        print(f"FAIL units differ: {units} and {after_units}")
        return 1

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rerouted = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    with open(args.nets, "w") as out:
        for label, names in (("added", added), ("removed", removed), ("connections changed", changed), ("rerouted", rerouted)):
            out.write(f"{label}: {len(names)}\n")
            for name in names:
                out.write(f"  {name}\n")

    figures = {}
    for label, table in (("before", before), ("after", after)):
        length, vias = Counter(), Counter()
        for _, routing in table.values():
            measure(routing, length, vias)
        figures[label] = (length, vias)
    with open(args.layers, "w") as out:
        out.write(f"{'layer':<10} {'before um':>14} {'after um':>14} {'change um':>10}\n")
        for layer in sorted(set(figures["before"][0]) | set(figures["after"][0])):
            first, second = figures["before"][0][layer] / units, figures["after"][0][layer] / units
            out.write(f"{layer:<10} {first:>14.2f} {second:>14.2f} {second - first:>+10.2f}\n")
        out.write(f"\n{'cut':<10} {'before':>14} {'after':>14} {'change':>10}\n")
        for cut in sorted(set(figures["before"][1]) | set(figures["after"][1])):
            first, second = figures["before"][1][cut], figures["after"][1][cut]
            out.write(f"{cut:<10} {first:>14} {second:>14} {second - first:>+10}\n")
    print(f"nets added {len(added)}, removed {len(removed)}, connections changed {len(changed)}, rerouted {len(rerouted)}")
    print(open(args.layers).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
