import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the transition bound of each port into a timing model as max_transition.")
parser.add_argument("--model", required=True, help="Liberty model as the router wrote it")
parser.add_argument("--bounds", required=True, help="lines of PORT SECONDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12}

bounds = {}
with open(args.bounds) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"{args.bounds}: unread line: {line.strip()}")
        name = fields[0].strip("{}")
        bounds[name] = float(fields[1])
if not bounds:
    sys.exit(f"{args.bounds}: no port bounds")

with open(args.model) as source:
    lines = source.read().split("\n")

unit = None
for line in lines:
    found = re.match(r'\s*time_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*([munp]?s)"?\s*;', line)
    if found:
        unit = float(found.group(1)) * units[found.group(2)]
        break
if unit is None:
    sys.exit(f"{args.model}: no time_unit")

# one statement a line, as the router writes it, so any other brace stops the edit
opening = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
closing = re.compile(r"\s*\}\s*$")
limit = re.compile(r"(\s*)max_transition\s*:\s*([^;]+);\s*$")

stack = []
pins = {}
edits = {}
for number, line in enumerate(lines):
    code = re.sub(r'/\*.*?\*/|"[^"]*"', "", line)
    group = opening.match(line)
    if group:
        stack.append([group.group(1), group.group(2), number, None, None])
        continue
    if closing.match(line):
        if not stack:
            sys.exit(f"{args.model}:{number + 1}: unmatched closing brace")
        kind, name, start, direction, current = stack.pop()
        if kind == "pin" and len(stack) >= 2 and stack[1][0] == "cell":
            if name in pins:
                sys.exit(f"{args.model}: pin {name} is given twice")
            pins[name] = (start, direction, current)
        continue
    if "{" in code or "}" in code:
        sys.exit(f"{args.model}:{number + 1}: unread line: {line.strip()}")
    if stack and stack[-1][0] == "pin":
        if re.match(r"\s*direction\s*:", line):
            stack[-1][3] = number
        found = limit.match(line)
        if found:
            stack[-1][4] = (number, found.group(1), float(found.group(2)))
if stack:
    sys.exit(f"{args.model}: {len(stack)} groups left open")

missing = sorted(set(bounds) - set(pins))
if missing:
    sys.exit(f"{args.model}: no pin for port {', '.join(missing[:5])}")

# the tighter of the cells' own limit and the bound
inserts = {}
for name, seconds in bounds.items():
    start, direction, current = pins[name]
    value = seconds / unit
    if current is not None:
        number, indent, old = current
        edits[number] = f"{indent}max_transition : {min(old, value):.6g};"
    else:
        anchor = direction if direction is not None else start
        indent = re.match(r"\s*", lines[anchor + 1] if direction is None else lines[anchor]).group(0)
        inserts[anchor] = f"{indent}max_transition : {value:.6g};"

written = []
for number, line in enumerate(lines):
    written.append(edits.get(number, line))
    if number in inserts:
        written.append(inserts[number])

with open(args.out, "w") as target:
    target.write("\n".join(written))
values = sorted({f"{seconds / unit:.6g}" for seconds in bounds.values()})
print(f"{args.out}: max_transition on {len(bounds)} of {len(pins)} pins, bound {', '.join(values)} in units of {unit:g} s")
