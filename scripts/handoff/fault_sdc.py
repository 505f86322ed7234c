#!/usr/bin/env python3
# ============================================================================
# fault_sdc.py : delivered SDC copy with one reference pin moved
# ============================================================================
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a delivered SDC with the reference pin of one clock moved to "
                    "the register farthest from the mean arrival.")
    parser.add_argument("sdc", help="delivered SDC")
    parser.add_argument("reference", help="reference record of the same session")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="ps the comparison allows; the arrival must move by more than twice this")
    arguments = parser.parse_args()

    with open(arguments.reference, newline="") as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t") if row["clock"] == arguments.clock]
    if len(rows) != 1:
        sys.stderr.write(f"fault_sdc: {arguments.reference} has {len(rows)} rows for {arguments.clock}\n")
        return 1
    row = rows[0]
    shift = float(row["farthest_ps"]) - float(row["arrival_ps"])
    if row["farthest_pin"] == row["pin"] or abs(shift) <= 2 * arguments.tolerance:
        sys.stderr.write(f"fault_sdc: the farthest register of {arguments.clock} is only "
                         f"{shift:+.3f} ps from the reference pin\n")
        return 1

    with open(arguments.sdc) as source:
        text = source.read()
    line = re.compile(r"^(\s*set\s+" + re.escape(row["variable"]) + r"\s+\[list -clock "
                      + re.escape(arguments.clock) + r" -reference_pin \[get_pins \{)"
                      + re.escape(row["pin"]) + r"(\}\]\]\s*)$", re.M)
    moved, count = line.subn(lambda match: match.group(1) + row["farthest_pin"] + match.group(2), text)
    if count != 1:
        sys.stderr.write(f"fault_sdc: {arguments.sdc} has {count} reference lines of "
                         f"{arguments.clock} on {row['pin']}, where exactly one is expected\n")
        return 1
    with open(arguments.output, "w") as sink:
        sink.write(moved)
    print(f"FAULT {arguments.clock} {row['pin']} -> {row['farthest_pin']} "
          f"arrival {row['arrival_ps']} -> {row['farthest_ps']} ps ({shift:+.3f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
