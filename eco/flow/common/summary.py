import argparse
import re
import sys
from fnmatch import fnmatch


def statements(path, section):
    """Yield the statements of a DEF section, each joined onto one line."""
    inside = False
    text = []
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if not inside:
                inside = word == section
                continue
            if word == "END":
                return
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    raise SystemExit(f"summary: no END {section} in {path}")


def components(path):
    cells = {}
    pattern = re.compile(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for text in statements(path, "COMPONENTS"):
        found = pattern.match(text)
        if not found:
            raise SystemExit(f"summary: unparsed component in {path}: {text[:120]}")
        name, master, status, x, y, orient = found.groups()
        cells[name] = (master, status, int(x), int(y), orient)
    return cells


def nets(path):
    result = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        routed = text.find("+ ROUTED")
        pins = text[:routed] if routed >= 0 else text
        wires = text[routed:] if routed >= 0 else ""
        result[name] = (" ".join(sorted(re.findall(r"\( \S+ \S+ \)", pins))), wires)
    return result


def slack_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"(\w+) (\w+) (setup|hold) (wns|tns) (-?[\d.]+|INF)$", line.strip())
            if found:
                mode, corner, check, kind, value = found.groups()
                figures[(mode, corner, check, kind)] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the release the change starts from")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--groups", nargs="*", default=[], help="spare group prefixes")
    parser.add_argument("--patch", nargs="*", default=[], help="patterns of the patch cells")
    parser.add_argument("--slack", nargs="+", required=True, help="slack figures of each mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_cells = components(args.base)
    final_cells = components(args.final)
    is_filler = lambda cell: cell[0].startswith("sg13g2_fill_")

    # a filler of the base that is gone or other in size or place counts as removed, and the new one as added
    def same(name):
        return name in base_cells and name in final_cells and base_cells[name][0] == final_cells[name][0] \
            and base_cells[name][2:] == final_cells[name][2:]
    fillers_removed = sorted(name for name in base_cells if is_filler(base_cells[name]) and not same(name))
    fillers_added = sorted(name for name in final_cells if is_filler(final_cells[name]) and not same(name))
    base_logic = {name for name in base_cells if not is_filler(base_cells[name])}
    final_logic = {name for name in final_cells if not is_filler(final_cells[name])}
    cells_added = sorted(final_logic - base_logic)
    cells_removed = sorted(base_logic - final_logic)
    moved = sorted(name for name in base_logic & final_logic if base_cells[name][2:] != final_cells[name][2:])
    resized = sorted(name for name in base_logic & final_logic if base_cells[name][0] != final_cells[name][0])
    spares = [name for name in cells_added if name.startswith("spare_")]
    patch = [name for name in cells_added if any(fnmatch(name, p) for p in args.patch)]
    others = [name for name in cells_added if name not in spares and name not in patch]

    base_nets = nets(args.base)
    final_nets = nets(args.final)
    nets_added = sorted(set(final_nets) - set(base_nets))
    nets_removed = sorted(set(base_nets) - set(final_nets))
    common = set(base_nets) & set(final_nets)
    nets_connected = sorted(name for name in common if base_nets[name][0] != final_nets[name][0])
    nets_rerouted = sorted(name for name in common
                           if base_nets[name][0] == final_nets[name][0] and base_nets[name][1] != final_nets[name][1])

    out = []
    out.append(f"base   {args.base}: {len(base_cells)} components, {len(base_nets)} nets")
    out.append(f"final  {args.final}: {len(final_cells)} components, {len(final_nets)} nets")
    out.append("")
    out.append("cells against the base (fillers apart)")
    out.append(f"  added    {len(cells_added)} ({len(spares)} spare, {len(patch)} patch, {len(others)} other)")
    out.append(f"  removed  {len(cells_removed)}")
    out.append(f"  moved    {len(moved)}")
    out.append(f"  resized  {len(resized)}")
    out.append(f"fillers removed {len(fillers_removed)}, added {len(fillers_added)}")
    out.append(f"nets added {len(nets_added)}, removed {len(nets_removed)}, "
               f"with other pins {len(nets_connected)}, rerouted with the same pins {len(nets_rerouted)}")
    for title, names in (("removed cells", cells_removed), ("moved cells", moved), ("resized cells", resized),
                         ("other added cells", others), ("nets with other pins", nets_connected),
                         ("rerouted nets", nets_rerouted)):
        if names:
            out.append(f"  {title}: " + " ".join(names[:40]) + (" ..." if len(names) > 40 else ""))

    out.append("")
    out.append("spare cells (lower left corner, um)")
    for group in args.groups:
        members = sorted(name for name in spares if name.startswith(group + "_"))
        if not members:
            raise SystemExit(f"summary: no cells of spare group {group}")
        xs = [final_cells[name][2] for name in members]
        ys = [final_cells[name][3] for name in members]
        out.append(f"  {group}: {len(members)} cells, x {min(xs) / 1000:.2f} to {max(xs) / 1000:.2f}, "
                   f"y {min(ys) / 1000:.2f} to {max(ys) / 1000:.2f}")
        for name in members:
            master, _, x, y, orient = final_cells[name]
            out.append(f"    {name:<40} {master:<16} {x / 1000:9.2f} {y / 1000:9.2f} {orient}")
    unknown = [name for name in spares if not any(name.startswith(group + "_") for group in args.groups)]
    if unknown:
        raise SystemExit(f"summary: spare cells of no group: {' '.join(unknown)}")

    if args.patch:
        out.append("")
        out.append("patch cells (lower left corner, um)")
        for name in patch:
            master, _, x, y, orient = final_cells[name]
            out.append(f"    {name:<52} {master:<16} {x / 1000:9.2f} {y / 1000:9.2f} {orient}")

    out.append("")
    out.append("timing on extracted wires (ns)")
    out.append(f"  {'mode':<6} {'corner':<6} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10}")
    figures = {}
    for path in args.slack:
        figures.update(slack_figures(path))
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            row = [figures.get((mode, corner, check, kind)) for check in ("setup", "hold") for kind in ("wns", "tns")]
            if None in row:
                raise SystemExit(f"summary: no slack figures of {mode} at {corner}")
            out.append(f"  {mode:<6} {corner:<6} " + " ".join(f"{value:>10}" for value in row))

    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
