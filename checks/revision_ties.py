import argparse
import re
import sys

PREFIX = "u_register_file"
FIELDS = [("kit", 0), ("metal", 8)]
TIE_CELLS = {"high": ("sg13g2_tiehi", "L_HI", 1), "low": ("sg13g2_tielo", "L_LO", 0)}
READ_CELL = ("sg13g2_a21o_1", "A2")
PLACED = {"PLACED", "FIXED"}

# cells that may hang on a bit's net without being driven by it
PASSIVE_MASTERS = ("sg13g2_antennanp",)


class Unparsed(Exception):
    pass


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise Unparsed(f"no {section} section")
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', match.group(2))
    found = []
    current = []
    for token in tokens:
        if token == ";":
            if not current or current[0] != "-":
                raise Unparsed(f"{section}: a statement that does not begin with '-': {' '.join(current[:6])}")
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{section}: the last statement has no ';'")
    if len(found) != int(match.group(1)):
        raise Unparsed(f"{section} declares {match.group(1)} statements and holds {len(found)}")
    return found


def read_def(def_file):
    with open(def_file) as source:
        text = source.read()

    masters = {}
    status = {}
    for words in statements(text, "COMPONENTS"):
        if len(words) < 3:
            raise Unparsed(f"COMPONENTS: {' '.join(words)}")
        name = plain(words[1])
        masters[name] = words[2]
        status[name] = "UNPLACED"
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in PLACED | {"COVER", "UNPLACED"}:
                status[name] = words[index + 1]

    nets = {}
    pin_nets = {}
    for words in statements(text, "NETS"):
        if len(words) < 2 or words[1] == "MUSTJOIN":
            raise Unparsed(f"NETS: {' '.join(words[:6])}")
        net = plain(words[1])
        joined = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(":
                raise Unparsed(f"NETS: {net} has '{words[index]}' among its connections")
            close = words.index(")", index)
            group = words[index + 1:close]
            if len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]) or group[0] == "*":
                raise Unparsed(f"NETS: {net} has the connection ( {' '.join(group)} )")
            if group[0] != "PIN":
                instance, pin = plain(group[0]), group[1]
                joined.append((instance, pin))
                pin_nets.setdefault((instance, pin), []).append(net)
            index = close + 1
        nets[net] = joined
    return masters, status, nets, pin_nets


def synthesized_bit(item, pair, masters, nets, pin_nets, tie_masters, fail):
    """The bit's value from the one cell of its pair whose output net has a load."""
    driving = []
    for side, cell in pair.items():
        if cell not in masters:
            return None
        output = TIE_CELLS[side][1]
        cell_nets = pin_nets.get((cell, output), [])
        if len(cell_nets) > 1:
            fail(item, f"{cell}/{output} is on {len(cell_nets)} nets")
            return None
        for net in cell_nets:
            loads = [(load, load_pin) for load, load_pin in nets[net] if (load, load_pin) != (cell, output)]
            ties = [load for load, _ in loads if masters.get(load) in tie_masters]
            if ties:
                fail(item, f"net {net} of {cell} also reaches the tie cells {', '.join(ties[:4])}")
                return None
            driven = [f"{load}/{load_pin}" for load, load_pin in loads if not masters.get(load, "").startswith(PASSIVE_MASTERS)]
            if driven:
                driving.append((side, cell, net, driven))
    if len(driving) != 1:
        names = ", ".join(cell for _, cell, _, _ in driving) or "neither cell"
        fail(item, f"{len(driving)} cells of the pair drive logic ({names}), not exactly one")
        return None
    side, cell, net, driven = driving[0]
    value = TIE_CELLS[side][2]
    print(f"{item}: net {net}, tied by {cell}, read by {', '.join(driven[:3])}, value {value}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", type=lambda value: int(value, 0), required=True)
    parser.add_argument("--metal", type=lambda value: int(value, 0), required=True)
    parser.add_argument("--reader", choices=("patch", "synthesized"), default="patch",
                        help="patch: each bit is read by the ECO's cell revision_read_N; "
                             "synthesized: the read logic has no known names, so each bit's net is found from its pair")
    args = parser.parse_args()

    try:
        masters, status, nets, pin_nets = read_def(args.def_file)
    except (OSError, Unparsed, ValueError) as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1
    print(f"{args.def_file}: {len(masters)} components, {len(nets)} nets")

    failures = []

    def fail(item, message):
        failures.append(item)
        print(f"FAIL {item}: {message}")

    pairs = {}
    for field, _ in FIELDS:
        for bit in range(4):
            pairs[f"{field}{bit}"] = {side: f"{PREFIX}.u_revision_code.u_{field}{bit}_{side}" for side in TIE_CELLS}
    pair_of = {cell: item for item, pair in pairs.items() for cell in pair.values()}
    tie_masters = {master for master, _, _ in TIE_CELLS.values()}

    values = {}
    for field, first_read in FIELDS:
        for bit in range(4):
            item = f"{field}{bit}"
            read_bit = first_read + bit

            # both cells of the pair
            for side, cell in pairs[item].items():
                master = TIE_CELLS[side][0]
                if cell not in masters:
                    fail(item, f"{cell} is missing from the layout")
                elif masters[cell] != master:
                    fail(item, f"{cell} is a {masters[cell]}, not a {master}")
                elif status[cell] not in PLACED:
                    fail(item, f"{cell} is {status[cell]}")

            if args.reader == "synthesized":
                value = synthesized_bit(item, pairs[item], masters, nets, pin_nets, tie_masters, fail)
                if value is not None:
                    values[item] = value
                continue

            # the bit's net, from the read cell's input
            reader = f"{PREFIX}.revision_read_{read_bit}"
            master, pin = READ_CELL
            if reader not in masters:
                fail(item, f"the read cell {reader} is missing from the layout")
                continue
            if masters[reader] != master:
                fail(item, f"the read cell {reader} is a {masters[reader]}, not a {master}")
            bit_nets = pin_nets.get((reader, pin), [])
            if len(bit_nets) != 1:
                fail(item, f"{reader}/{pin} is on {len(bit_nets)} nets")
                continue
            bit_net = bit_nets[0]
            ties = [(cell, cell_pin) for cell, cell_pin in nets[bit_net]
                    if cell in pair_of or masters.get(cell) in tie_masters]
            if len(ties) != 1:
                names = ", ".join(cell for cell, _ in ties) or "none"
                fail(item, f"net {bit_net} on {reader}/{pin} reaches {len(ties)} tie cells ({names})")
                continue
            tie, tie_pin = ties[0]
            if pair_of.get(tie) != item:
                fail(item, f"net {bit_net} on {reader}/{pin} is tied by {tie}, which is not of the pair {item}")
                continue
            side = next(side for side, cell in pairs[item].items() if cell == tie)
            if tie_pin != TIE_CELLS[side][1]:
                fail(item, f"net {bit_net} reaches {tie} at {tie_pin}, not at {TIE_CELLS[side][1]}")
                continue

            # nothing else on either cell's output
            for other_side, cell in pairs[item].items():
                output = TIE_CELLS[other_side][1]
                for net in pin_nets.get((cell, output), []):
                    loads = [(load, load_pin) for load, load_pin in nets[net]
                             if (load, load_pin) not in {(cell, output), (reader, pin)}]
                    passive = [load for load, _ in loads if masters.get(load, "").startswith(PASSIVE_MASTERS)]
                    driven = [f"{load}/{load_pin}" for load, load_pin in loads if load not in passive]
                    if driven:
                        fail(item, f"{cell} also drives {', '.join(driven[:4])} on net {net}")
                    elif passive:
                        print(f"NOTE {item}: {', '.join(passive)} on net {net}")

            values[item] = TIE_CELLS[side][2]
            print(f"{item}: read data bit {read_bit}, net {bit_net}, tied by {tie}, value {values[item]}")

    # the field as read
    fields = {}
    for field, _ in FIELDS:
        bits = [values.get(f"{field}{bit}") for bit in range(4)]
        fields[field] = None if None in bits else sum(value << bit for bit, value in enumerate(bits))
    expected = {"kit": args.kit, "metal": args.metal}
    expected_word = (expected["metal"] << 8) | expected["kit"]

    def shown(value, digits):
        return "unknown" if value is None else f"0x{value:0{digits}x}"

    word = None if None in fields.values() else (fields["metal"] << 8) | fields["kit"]
    print(f"REVISION read: KIT {shown(fields['kit'], 1)}, METAL {shown(fields['metal'], 1)}, word {shown(word, 8)}")
    print(f"REVISION expected: KIT {shown(expected['kit'], 1)}, METAL {shown(expected['metal'], 1)}, "
          f"word {shown(expected_word, 8)}")
    for field, _ in FIELDS:
        if fields[field] is not None and fields[field] != expected[field]:
            fail(field.upper(), f"reads {shown(fields[field], 1)}, expected {shown(expected[field], 1)}")
        elif fields[field] is None:
            fail(field.upper(), "cannot be read, some of its bits have no single tie cell")

    verdict = "FAIL" if failures else "PASS"
    faults = "fault" if len(failures) == 1 else "faults"
    print(f"{verdict} revision ties: {len(failures)} {faults}, {len(values)} of 8 bits read")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
