#!/usr/bin/env python3
# ============================================================================
# fault_liberty.py : timing view copy with one arc shifted
# ============================================================================
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with one setup arc's values shifted.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", help="pin whose setup arc is shifted; default the first with one")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the arc")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()

    # The arc is found in the text, so that the copy differs from the
    # original only in the shifted numbers.
    found = None
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if arguments.pin and pin.group(1) != arguments.pin:
            continue
        depth, position = 1, pin.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[pin.end():position]
        arc = re.search(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\)\s*\{\s*values\(([^;]*?)\);", body)
        if arc:
            found = (pin.group(1), pin.end() + arc.start(1), pin.end() + arc.end(1))
            break
    if found is None:
        sys.stderr.write(f"fault_liberty: no setup arc found in {arguments.source}\n")
        return 1
    name, first, last = found

    def shifted(number):
        return f"{float(number.group(0)) + arguments.shift:g}"

    values = NUMBER.sub(shifted, text[first:last])
    with open(arguments.target, "w") as target:
        target.write(text[:first] + values + text[last:])
    print(f"FAULT {name} setup_rising rise_constraint shifted by {arguments.shift:+g} ps "
          f"in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
