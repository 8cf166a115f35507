#!/usr/bin/env python3
import argparse
import re
import sys

WORD = re.compile(r"^(\d+) ([0-9a-fA-FxXzZ]{16}) ([01xXzZ])$")
TAIL = ("VOXEL_WORD_COUNT ", "PLANE_COUNT ", "STATUS ", "held beats ")


def read_record(name):
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, 0, f"cannot read it ({error.strerror})"
    words = 0
    for number, line in enumerate(lines, 1):
        if WORD.match(line):
            if words != number - 1:
                return None, 0, f"word after the counters at line {number}"
            words += 1
        elif not line.startswith(TAIL):
            return None, 0, f"unparsed line {number}: {line!r}"
    if words == 0:
        return None, 0, "no voxel word"
    if [line.split(" ")[0] for line in lines[words:]] != [tail.split(" ")[0] for tail in TAIL]:
        return lines, words, "incomplete, the run did not end normally"
    return lines, words, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="label=record of the reference netlist")
    parser.add_argument("others", nargs="+", help="label=record of each netlist compared with it")
    arguments = parser.parse_args()

    label, name = arguments.reference.split("=", 1)
    reference, reference_words, problem = read_record(name)
    if problem:
        print(f"FAIL {label}: {name}: {problem}")
        return 1
    print(f"reference {label}: {reference_words} words, last at cycle {reference[reference_words - 1].split()[0]}")

    failed = 0
    for other in arguments.others:
        other_label, other_name = other.split("=", 1)
        lines, words, problem = read_record(other_name)
        if lines is None:
            print(f"FAIL {other_label}: {other_name}: {problem}")
            failed += 1
            continue
        difference = next((n for n, (a, b) in enumerate(zip(reference, lines)) if a != b), None)
        if difference is None and len(lines) != len(reference):
            difference = min(len(lines), len(reference))
        if difference is not None:
            expected = reference[difference] if difference < len(reference) else "end of record"
            seen = lines[difference] if difference < len(lines) else "end of record"
            print(f"FAIL {other_label}: differs from {label} at line {difference + 1}: "
                  f"'{seen}' where {label} has '{expected}'")
            failed += 1
        elif problem:
            print(f"FAIL {other_label}: {other_name}: {problem}")
            failed += 1
        else:
            print(f"PASS {other_label}: {words} words equal to {label}, cycle for cycle")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
