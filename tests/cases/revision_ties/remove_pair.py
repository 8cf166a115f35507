import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pair", required=True, help="such as metal2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    cell = rf"u_register_file\\?[./]u_revision_code\\?[./]u_{args.pair}_(high|low)"

    # the two components, and the count of the section
    text, removed = re.subn(rf"^\s*- {cell} [^;]*;\n", "", text, flags=re.M)
    if removed != 2:
        sys.exit(f"{args.def_file} holds {removed} cells of the pair {args.pair}, not 2")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]

    # their pins on every net, which keeps the nets and their wires
    text, connections = re.subn(rf" ?\( {cell} L_(HI|LO) \)", "", text)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"removed the pair {args.pair} and {connections} of its connections from {args.def_file} into {args.out}")


if __name__ == "__main__":
    main()
