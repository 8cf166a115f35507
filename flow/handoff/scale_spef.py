import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a SPEF with every capacitance scaled by one factor.")
parser.add_argument("--spef", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def scaled(value):
    # a triplet such as 1.2:1.3:1.4 scales field by field
    return ":".join(f"{float(part) * args.scale:.6g}" for part in value.split(":"))


section = None
header_unit = None
nets = 0
with open(args.spef) as source, open(args.out, "w") as target:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if not fields:
            target.write(line)
            continue
        keyword = fields[0]
        if keyword.startswith("*") and not keyword[1:2].isdigit():
            section = keyword
            if keyword == "*C_UNIT":
                header_unit = line.strip()
            elif keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"{args.spef}:{number}: unread *D_NET line: {line.strip()}")
                fields[2] = scaled(fields[2])
                line = " ".join(fields) + "\n"
                nets += 1
            target.write(line)
            continue
        if section == "*CAP":
            # ground capacitance has one node, coupling two
            if len(fields) not in (3, 4) or not re.fullmatch(r"\d+", keyword):
                sys.exit(f"{args.spef}:{number}: unread capacitance line: {line.strip()}")
            fields[-1] = scaled(fields[-1])
            line = " ".join(fields) + "\n"
        target.write(line)

if header_unit is None:
    sys.exit(f"{args.spef}: no *C_UNIT line")
if not nets:
    sys.exit(f"{args.spef}: no *D_NET section")
print(f"{args.out}: {nets} nets, capacitance times {args.scale:g} ({header_unit})")
