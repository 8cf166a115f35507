import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Unparsed(Exception):
    pass


def number(text):
    return float(text.replace(",", ""))


def read_records(path):
    records = defaultdict(list)
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        record = {}
        for field in fields:
            key, separator, value = field.partition("=")
            if not separator:
                raise Unparsed(f"{path}:{line_number}: field without a value: {field}")
            record[key] = value
        records[kind].append(record)
    return records


# global route

def table_rows(lines, start, pattern, stop):
    rows = []
    for line in lines[start:]:
        if stop(line):
            break
        match = re.match(pattern, line)
        if match:
            rows.append(match.groups())
    return rows


def read_groute(path):
    lines = Path(path).read_text().splitlines()
    resources = [index for index, line in enumerate(lines) if "GRT-0053" in line]
    if not resources:
        raise Unparsed(f"{path}: no routing resources table (GRT-0053)")
    resource_rows = table_rows(
        lines, resources[-1] + 1,
        r"^(\w+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$",
        lambda line: line.startswith("[") or line == "")
    if not resource_rows:
        raise Unparsed(f"{path}: the last routing resources table has no rows")
    congestion = [index for index, line in enumerate(lines) if "GRT-0096" in line]
    if not congestion:
        raise Unparsed(f"{path}: no final congestion table (GRT-0096)")
    congestion_rows = table_rows(
        lines, congestion[-1] + 1,
        r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$",
        lambda line: line.startswith("["))
    layers = {row[0]: row for row in congestion_rows}
    if "Total" not in layers:
        raise Unparsed(f"{path}: the final congestion table has no Total row")
    extra = [int(match.group(1)) for line in lines for match in [re.search(r"GRT-0102\] Start extra iteration (\d+)/", line)] if match]
    return {
        "resources": {row[0]: {"direction": row[1].lower(), "original": int(row[2]), "derated": int(row[3]),
                               "reduction": float(row[4])} for row in resource_rows},
        "congestion": {name: {"resource": int(row[1]), "demand": int(row[2]), "usage": float(row[3]),
                              "overflow": int(row[6])} for name, row in layers.items()},
        "extra_passes": len(extra),
    }


def read_congestion(path):
    text = Path(path).read_text()
    entries = []
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    for match in pattern.finditer(text):
        kind, sources, capacity, usage, overflow, x1, y1, x2, y2, layer = match.groups()
        entries.append({"kind": kind.lower(), "nets": [name[4:] for name in sources.split() if name.startswith("net:")],
                        "capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
                        "box": (float(x1), float(y1), float(x2), float(y2)), "layer": layer})
    headers = text.count("violation type:")
    if headers != len(entries):
        raise Unparsed(f"{path}: {headers - len(entries)} of {headers} entries unparsed")
    return entries


# detailed route

def read_detailed(path):
    lines = Path(path).read_text().splitlines()
    runs = []
    iteration = None
    summaries = []
    complete = []
    totals = {}
    table = None
    for line_number, line in enumerate(lines, 1):
        if table is not None:
            match = re.match(r"^(\S.*?)\s+(\d+(?:\s+\d+)*)$", line)
            if match and not line.startswith("["):
                table[match.group(1)] = sum(int(value) for value in match.group(2).split())
                continue
            table = None
        if "DRT-0194]" in line:
            runs.append({"line": line_number, "iterations": []})
            iteration = None
        elif match := re.search(r"DRT-0195\] Start (\d+)\w* optimization iteration", line):
            if not runs:
                raise Unparsed(f"{path}:{line_number}: an iteration before any detailed route")
            iteration = {"number": int(match.group(1)), "violations": None, "types": {}, "line": line_number}
            runs[-1]["iterations"].append(iteration)
        elif match := re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line):
            if iteration is not None and iteration["violations"] is None:
                iteration["violations"] = int(match.group(1))
            else:
                summaries.append((line_number, int(match.group(1))))
        elif line.startswith("Viol/Layer"):
            if iteration is None:
                raise Unparsed(f"{path}:{line_number}: a violation table outside an iteration")
            table = iteration["types"]
        elif "DRT-0198]" in line:
            complete.append(line_number)
            iteration = None
        elif match := re.match(r"Total wire length on LAYER (\w+) = ([\d.]+) um", line):
            totals[match.group(1)] = number(match.group(2))

    # A count outside an iteration is the closing count, which must come after the last
    # iteration and before the end of the route.
    for line_number, count in summaries:
        later = [run["line"] for run in runs if run["line"] > line_number]
        closing = [done for done in complete if done > line_number]
        if not closing or (later and later[0] < closing[0]):
            raise Unparsed(f"{path}:{line_number}: violation count {count} belongs to no iteration")
    for run in runs:
        for step in run["iterations"]:
            if step["violations"] is None:
                raise Unparsed(f"{path}:{step['line']}: iteration {step['number']} has no violation count")
    if runs and not complete:
        raise Unparsed(f"{path}: detailed routing started but never completed")
    final = summaries[-1][1] if summaries else None
    if complete and final is None:
        raise Unparsed(f"{path}: no closing violation count")
    return {"runs": runs, "final": final, "complete": len(complete), "totals": totals}


# report

def ratio(routed, manhattan):
    return routed / manhattan if manhattan > 0 else float("nan")


def table(rows, header, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(header, aligns, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groute-log", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--eco-log", action="append", default=[])
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.data, arguments.groute_log, arguments.congestion, arguments.route_log, *arguments.eco_log]:
        if not Path(path).is_file():
            print(f"port-nets: {path} is missing")
            return 1
    try:
        records = read_records(arguments.data)
        groute = read_groute(arguments.groute_log)
        entries = read_congestion(arguments.congestion)
        route = read_detailed(arguments.route_log)
        if not route["runs"] or not any(run["iterations"] for run in route["runs"]):
            raise Unparsed(f"{arguments.route_log}: no detailed routing iterations")
        ecos = {path: read_detailed(path) for path in sorted(arguments.eco_log, key=lambda path: Path(path).stat().st_mtime)}
    except Unparsed as error:
        print(f"port-nets: unparsed: {error}")
        return 1

    data = arguments.data
    for kind in ["channel", "cells", "layer", "port", "net", "ports", "cut", "totals", "joins"]:
        if not records[kind]:
            print(f"port-nets: {data} has no {kind} records")
            return 1
    if int(records["ports"][0]["count"]) != arguments.ports:
        print(f"port-nets: {records['ports'][0]['count']} ports match {records['ports'][0]['pattern']}, {arguments.ports} were expected")
        return 1

    channel = {key: (value if key in ("west", "east") else float(value)) for key, value in records["channel"][0].items()}
    ports = records["port"]
    nets = records["net"]
    by_port = defaultdict(dict)
    for net in nets:
        by_port[net["port"]][net["role"]] = net
    routed_nets = [net for net in nets if float(net["routed"]) > 0]
    if not routed_nets:
        print(f"port-nets: no net of the ports has a routed wire in {arguments.def_file}")
        return 1
    measured_names = {net["net"] for net in nets}

    out = []
    write = out.append
    write(f"Register port nets of {Path(arguments.def_file).name} and the channel between {channel['west']} and {channel['east']}")
    write("")
    write("Inputs read:")
    for path in [arguments.def_file, arguments.groute_log, arguments.congestion, arguments.route_log, *arguments.eco_log]:
        write(f"  {path}")
    write(f"Layout figures come from {data}, which OpenROAD wrote from {arguments.def_file}.")
    write("")

    # nets
    write(f"1. Nets of the {len(ports)} ports named {records['ports'][0]['pattern']}")
    write(f"source: {arguments.def_file} (wires of the NETS section, pins at the centres of their shapes)")
    write("")
    write("Each port net is measured. Where the port net's only cell is a port buffer (one signal input and one")
    write("output), the net on the buffer's far side is measured too (role inner), which carries the signal on to its logic.")
    write("Manhattan length is the half-perimeter of the pins' box, which for two pins is the pin-to-pin distance.")
    write("Pins are taken at the centres of their shapes, so a wire that stops at a pin's edge can fall below 1.")
    write("")
    rows = []
    for port in ports:
        for role in ("port", "inner"):
            net = by_port[port["port"]].get(role)
            if not net:
                continue
            manhattan = float(net["manhattan"])
            routed = float(net["routed"])
            shown = f"{ratio(routed, manhattan):.2f}" if routed > 0 and manhattan > 0 else "-"
            rows.append([port["port"] if role == "port" else "", role, net["net"],
                         port["cell"] if role == "port" else "", net["pins"], f"{manhattan:.1f}", f"{routed:.1f}", shown]
                        + [f"{float(net[layer]):.1f}" if layer in net else "0" for layer in LAYERS])
    write("\n".join(table(rows, ["port", "role", "net", "buffer cell", "pins", "manhattan um", "routed um", "ratio"] + LAYERS,
                          ["<", "<", "<", "<"] + [">"] * (4 + len(LAYERS)))))
    write("")
    unrouted = [net for net in nets if float(net["routed"]) == 0]
    if unrouted:
        names = ", ".join(net["net"] for net in unrouted)
        write(f"{len(unrouted)} port nets hold the port alone and have no wire: {names}.")
        write("")

    # summary
    write(f"Summary of the routed nets (source: {arguments.def_file})")
    write("")
    groups = [("port nets", [net for net in routed_nets if net["role"] == "port"]),
              ("inner nets", [net for net in routed_nets if net["role"] == "inner"]),
              ("two-pin nets", [net for net in routed_nets if net["pins"] == "2"]),
              ("all measured", routed_nets)]
    rows = []
    summary = {}
    for name, members in groups:
        if not members:
            continue
        manhattan = sum(float(net["manhattan"]) for net in members)
        routed = sum(float(net["routed"]) for net in members)
        worst = max(members, key=lambda net: ratio(float(net["routed"]), float(net["manhattan"])))
        worst_ratio = ratio(float(worst["routed"]), float(worst["manhattan"]))
        summary[name] = (len(members), manhattan, routed, ratio(routed, manhattan), worst["net"], worst_ratio)
        layer_sums = [sum(float(net.get(layer, 0)) for net in members) for layer in LAYERS]
        rows.append([name, len(members), f"{manhattan:.1f}", f"{routed:.1f}", f"{ratio(routed, manhattan):.3f}",
                     f"{worst_ratio:.2f} ({worst['net']})"] + [f"{value:.1f}" for value in layer_sums])
    write("\n".join(table(rows, ["nets", "count", "manhattan um", "routed um", "ratio", "worst ratio"] + LAYERS)))
    write("")
    write("The half-perimeter understates a net of more than two pins, so its ratio above 1 is no detour by itself.")
    write("")

    # global route
    total = groute["congestion"]["Total"]
    write("2. Global route")
    write(f"source: {arguments.groute_log} (last routing resources table and final congestion table)")
    write("")
    rows = []
    for layer, figures in groute["congestion"].items():
        resource = groute["resources"].get(layer)
        rows.append([layer, resource["direction"] if resource else "", resource["original"] if resource else "",
                     resource["derated"] if resource else "", f"{resource['reduction']:.2f}%" if resource else "",
                     figures["resource"], figures["demand"], f"{figures['usage']:.2f}%", figures["overflow"]])
    write("\n".join(table(rows, ["layer", "direction", "tracks", "derated", "reduction", "resource", "demand", "usage",
                                 "overflow"])))
    write("")
    write(f"Overflow after global routing: {total['overflow']} tracks ({arguments.groute_log}), "
          f"after {groute['extra_passes']} extra passes against congestion.")
    write("")

    # congestion report
    write(f"Gcell edges over capacity (source: {arguments.congestion})")
    write("")
    all_overflow = sum(entry["overflow"] for entry in entries)
    in_channel = [entry for entry in entries if entry["kind"] == "vertical"
                  and entry["box"][0] < channel["x_hi"] and entry["box"][2] > channel["x_lo"]]
    channel_overflow = sum(entry["overflow"] for entry in in_channel)
    columns = defaultdict(list)
    for entry in in_channel:
        columns[(entry["box"][0], entry["box"][2])].append(entry)
    rows = []
    for (x1, x2), members in sorted(columns.items()):
        rows.append([f"{x1:.1f} to {x2:.1f}", len(members), f"{min(entry['box'][1] for entry in members):.1f} to "
                     f"{max(entry['box'][3] for entry in members):.1f}",
                     f"{min(entry['capacity'] for entry in members)} to {max(entry['capacity'] for entry in members)}",
                     f"{min(entry['usage'] for entry in members)} to {max(entry['usage'] for entry in members)}",
                     sum(entry["overflow"] for entry in members)])
    write(f"The report lists {len(entries)} edges with {all_overflow} tracks of overflow. "
          f"{len(in_channel)} edges in the channel's gcell columns hold {channel_overflow} of them "
          f"({100.0 * channel_overflow / all_overflow if all_overflow else 0:.1f}%).")
    write("")
    if rows:
        write("\n".join(table(rows, ["gcell column x um", "edges", "y um", "capacity", "usage", "overflow"])))
        write("")
    rows_by_y = defaultdict(list)
    for entry in in_channel:
        rows_by_y[entry["box"][1]].append(entry)
    full_rows = [members for members in rows_by_y.values() if len(members) == len(columns)]
    row_capacity = [sum(entry["capacity"] for entry in members) for members in full_rows]
    row_usage = [sum(entry["usage"] for entry in members) for members in full_rows]
    if full_rows:
        write(f"Across the channel ({len(columns)} gcell columns, {len(full_rows)} gcell rows listed in every column), the")
        write(f"global router counts a capacity of {min(row_capacity)} to {max(row_capacity)} tracks "
              f"(median {statistics.median(row_capacity):g}) against a usage of {min(row_usage)} to {max(row_usage)} "
              f"(median {statistics.median(row_usage):g}).")
    port_share = [sum(name in measured_names for name in entry["nets"]) for entry in in_channel]
    if in_channel:
        write(f"Of the nets named on a channel edge, {statistics.mean(port_share):.1f} on average are port or inner nets of "
              f"section 1 (most {max(port_share)}).")
    if entries:
        write("")
        write("The worst edges:")
        write("")
        rows = []
        for entry in sorted(entries, key=lambda entry: -entry["overflow"])[:8]:
            box = entry["box"]
            rows.append([f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})", entry["kind"],
                         "yes" if entry in in_channel else "no", entry["capacity"], entry["usage"], entry["overflow"],
                         sum(name in measured_names for name in entry["nets"])])
        write("\n".join(table(rows, ["gcell um", "edge", "in channel", "capacity", "usage", "overflow", "of section 1"])))
    if all_overflow != total["overflow"]:
        write("")
        write(f"The report's sum ({all_overflow}) differs from the log's total ({total['overflow']}) because the stage")
        write("routes again after its repairs and the file holds the last of its global routes.")
    write("")

    # channel capacity
    write("3. Tracks along the channel")
    write(f"source: {data}, from the TRACKS, the lanes' placement and the supply nets of {arguments.def_file}")
    write("")
    write(f"The channel runs from x = {channel['x_lo']:.2f} to {channel['x_hi']:.2f} um ({channel['width']:.2f} um wide) and "
          f"from y = {channel['y_lo']:.2f} to {channel['y_hi']:.2f} um ({channel['height']:.2f} um).")
    write("A track is usable where a wire of the layer's width keeps its spacing from both lane outlines. Supply")
    write("shapes (stripes and via stacks) within that reach take their length off the track, and the free length over")
    write("the channel height gives the free tracks. Horizontal layers cross the channel and carry no run along it.")
    write("Shapes of the cells placed in the channel are not counted.")
    write("")
    rows = []
    free_total = 0.0
    clear_total = 0
    for layer in records["layer"]:
        if layer["direction"] == "vertical":
            free_total += float(layer["free_tracks"])
            clear_total += int(layer["clear"])
            rows.append([layer["name"], layer["direction"], layer["pitch"], layer["tracks"], layer["usable"], layer["clear"],
                         f"{float(layer['supply_um']):.1f}", layer["free_tracks"]])
        else:
            rows.append([layer["name"], layer["direction"], layer["pitch"], "-", "-", "-", "-", "0"])
    write("\n".join(table(rows, ["layer", "direction", "pitch um", "tracks", "usable", "clear of supply", "supply um",
                                 "free tracks"])))
    write("")
    write(f"Free tracks along the channel: {free_total:.1f}, of which {clear_total} are clear over the full height ({data}).")
    derated = sum(float(layer["free_tracks"]) * groute["resources"][layer["name"]]["derated"]
                  / groute["resources"][layer["name"]]["original"]
                  for layer in records["layer"]
                  if layer["direction"] == "vertical" and groute["resources"].get(layer["name"], {}).get("original"))
    write(f"Scaled by the derating of each layer in the resources table ({arguments.groute_log}), they would be "
          f"{derated:.1f}.")
    write("")
    cells = records["cells"][0]
    placed = ", ".join(f"{unit} {count}" for unit, count in sorted(cells.items(), key=lambda item: -int(item[1])))
    write(f"Cells placed in the channel, fill and taps left out ({data}): {placed}.")
    write("")

    # demand
    write(f"Wires along the channel that cross each cut (source: {arguments.def_file} via {data})")
    write("")
    rows = []
    crossing = []
    for cut in records["cut"]:
        crossing.append(int(cut["wires"]))
        rows.append([cut["y"], cut["wires"], cut["nets"], cut["port_nets"]] + [cut.get(layer, "0") for layer in LAYERS])
    write("\n".join(table(rows, ["cut y um", "wires", "nets", "of section 1"] + LAYERS)))
    write("")
    joins = dict(records["joins"][0])
    crossing_nets = int(joins.pop("nets"))
    crossing_own = int(joins.pop("port_nets"))
    units = ", ".join(f"{unit} {count}" for unit, count in sorted(joins.items(), key=lambda item: -int(item[1])))
    write(f"{crossing_nets} nets cross at least one cut, {crossing_own} of them from section 1. The others join these units,")
    write(f"a net counted once under each (top for cells of the top level only): {units} ({data}).")
    write("")

    # detailed route
    write("4. Detailed route")
    write("")
    for path, log in [(arguments.route_log, route), *ecos.items()]:
        write(f"source: {path}")
        rows = []
        for index, run in enumerate(log["runs"], 1):
            for step in run["iterations"]:
                types = ", ".join(f"{name} {count}" for name, count in step["types"].items())
                rows.append([index, step["number"], step["violations"], types])
        if not log["complete"]:
            write("No detailed route in this log.")
            write("")
            continue
        if rows:
            write("\n".join(table(rows, ["route", "iteration", "markers", "by type"], ["<", ">", ">", "<"])))
        else:
            write("No optimization iterations: the wires were already clean.")
        write(f"{len(log['runs'])} detailed routes, {sum(len(run['iterations']) for run in log['runs'])} iterations, "
              f"closing count {log['final']} markers.")
        write("")
    write("Only the router's iteration and violation lines are read, not those of other repair passes.")
    write("")

    # cross-check
    write(f"Wire totals of {arguments.def_file} against the routers' closing totals")
    write("")
    def_totals = records["totals"][0]
    rows = []
    for layer in LAYERS:
        row = [layer, f"{float(def_totals.get(layer, 0)):.0f}"]
        for path, log in [(arguments.route_log, route), *ecos.items()]:
            row.append(f"{log['totals'][layer]:.0f}" if layer in log["totals"] else "-")
        rows.append(row)
    write("\n".join(table(rows, ["layer", "DEF um"] + [Path(path).name for path in [arguments.route_log, *ecos]])))
    matching = [path for path, log in [(arguments.route_log, route), *ecos.items()]
                if log["totals"] and all(abs(float(def_totals.get(layer, 0)) - log["totals"].get(layer, 0)) <= 1.0 for layer in LAYERS)]
    if matching:
        write(f"The DEF's totals agree with {', '.join(matching)} to 1 um on every layer.")
    else:
        write("The DEF's totals agree with no log to 1 um on every layer, so the logs may come from another run.")
    write("")

    # conclusion
    peak = max(crossing)
    capacity_median = statistics.median(row_capacity) if row_capacity else None
    usage_median = statistics.median(row_usage) if row_usage else None
    closing_log, closing = [(path, log["final"]) for path, log in [(arguments.route_log, route), *ecos.items()]
                            if log["final"] is not None][-1]
    worst_two_pin = summary.get("two-pin nets")
    all_measured = summary["all measured"]
    write("5. Conclusion")
    write("")
    fits = peak <= free_total and closing == 0
    if capacity_median is not None and fits and capacity_median < usage_median:
        placed = {unit: int(count) for unit, count in records["cells"][0].items()}
        busiest = max((unit for unit in placed if unit != "top"), key=lambda unit: placed[unit], default="top")
        joining = int(joins.get(busiest, 0))
        write(f"The overflow comes from the global router's capacity model, which counts {capacity_median:g} tracks across "
              f"the channel (median of its gcell rows, {arguments.congestion}) where the DEF leaves {free_total:.0f} free "
              f"tracks on the vertical layers, {clear_total} of them clear over the full height ({data}).")
        write(f"Its usage of {usage_median:g} is the real demand, since the detailed route carries {min(crossing)} to {peak} "
              f"wires across the cuts (at most {100.0 * peak / free_total:.0f}% of the free tracks, {arguments.def_file}) "
              f"and closes with {closing} markers ({closing_log}).")
        write(f"The measured nets run {all_measured[3]:.2f} times their Manhattan length"
              + (f" (two-pin nets {worst_two_pin[3]:.2f})" if worst_two_pin else "")
              + f", so they are not pushed round, and only {crossing_own} of the {crossing_nets} nets along the channel are "
              f"port or inner nets, while {joining} of the others join {busiest}, which has {placed[busiest]} cells placed in "
              f"the channel ({data}).")
    elif fits:
        write(f"The channel has room: at most {peak} wires cross a cut against {free_total:.0f} free tracks ({data}), "
              f"and the detailed route closes with {closing} markers, so the overflow does not come from crowding in it.")
    else:
        write(f"The crowding is real: up to {peak} wires cross a cut of the channel against {free_total:.0f} free tracks "
              f"({data}), and the detailed route closes with {closing} markers.")
    write("")

    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"port-nets: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
