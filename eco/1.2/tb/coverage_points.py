"""Compare the RTL coverage of two sets of Verilator coverage files."""

import argparse
import os
import sys

KINDS = ("v_line", "v_branch", "v_toggle")


# a point counts once over all instances of its module, covered when any run reaches it in any instance
def read_points(paths, sources):
    points = {}
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                if not line.startswith("C '"):
                    continue
                key, _, count = line[3:].rstrip("\n").rpartition("' ")
                fields = dict(item.split("\x02", 1) for item in key.split("\x01") if "\x02" in item)
                source = os.path.normpath(fields.get("f", ""))
                kind = fields.get("page", "").split("/")[0]
                if source not in sources or kind not in KINDS:
                    continue
                point = (kind, source, fields.get("l", ""), fields.get("n", ""), fields.get("o", ""))
                points[point] = points.get(point, 0) + int(count)
    return points


def summary(points):
    totals = {kind: [0, 0] for kind in KINDS}
    for (kind, *_), count in points.items():
        totals[kind][1] += 1
        if count > 0:
            totals[kind][0] += 1
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--baseline", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    options = parser.parse_args()

    sources = {os.path.normpath(source) for source in options.sources}
    baseline = read_points(options.baseline, sources)
    candidate = read_points(options.candidate, sources)
    failed = False

    print(f"{'kind':10} {'1.1 runs':>20} {'1.2 runs':>20}")
    for kind in KINDS:
        old = summary(baseline)[kind]
        new = summary(candidate)[kind]
        print(f"{kind[2:]:10} {old[0]:>7} of {old[1]:<6} {100.0 * old[0] / max(old[1], 1):5.1f}%"
              f" {new[0]:>7} of {new[1]:<6} {100.0 * new[0] / max(new[1], 1):5.1f}%")
        if old[1] == 0 or new[1] == 0:
            print(f"coverage: no {kind[2:]} points in the sources")
            failed = True
        elif new[0] < old[0]:
            failed = True

    # the 1.2 runs must also reach every point that the 1.1 runs reach
    lost = sorted(point for point, count in baseline.items() if count > 0 and candidate.get(point, 0) == 0)
    for kind, source, line, column, comment in lost:
        print(f"lost: {kind[2:]} {source}:{line} {comment}")
    print(f"coverage: {len(lost)} points that the 1.1 runs reach are not reached by the 1.2 runs")
    if lost:
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
