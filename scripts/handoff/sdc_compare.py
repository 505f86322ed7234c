#!/usr/bin/env python3
# ============================================================================
# sdc_compare.py : port slacks of working and delivered SDC
# ============================================================================
import argparse
import math
import sys

HEADER = ["port", "direction", "setup_ps", "hold_ps"]
CHECKS = (("setup", 2), ("hold", 3))


def slack(text):
    if text in ("inf", "-inf"):
        return float(text)
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def read_slacks(path):
    """{port: (direction, setup, hold)} of one slack list; raises ValueError on any fault."""
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path} does not begin with the header {' '.join(HEADER)}")
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(line)
            ports.setdefault(fields[0], []).append((fields[1], slack(fields[2]), slack(fields[3])))
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}") from None
    end = lines[-1].split("\t") if len(lines) > 1 else []
    if len(end) != 2 or end[0] != "end" or not end[1].isdigit():
        raise ValueError(f"{path} is cut short: no closing end line")
    count = sum(len(rows) for rows in ports.values())
    if int(end[1]) != count or count == 0:
        raise ValueError(f"{path} holds {count} ports where its end line gives {end[1]}")
    doubled = sorted(port for port, rows in ports.items() if len(rows) > 1)
    if doubled:
        raise ValueError(f"{path} lists {', '.join(doubled[:5])} more than once")
    return {port: rows[0] for port, rows in ports.items()}


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def compare(label, working_path, delivered_path, tolerance):
    """(ran, passed, largest difference) of one level, mode and corner; prints its line."""
    try:
        working = read_slacks(working_path)
        delivered = read_slacks(delivered_path)
    except (OSError, ValueError) as error:
        print(f"SDC {label} cannot run: {error}")
        return False, False, math.inf
    problems = []
    for port in sorted(set(working) ^ set(delivered)):
        side = "delivered" if port in working else "working"
        problems.append(f"{port} missing from the {side} list")
    missing = len(problems)
    largest = (0.0, "-", "-")
    over = 0
    for port in sorted(set(working) & set(delivered)):
        if working[port][0] != delivered[port][0]:
            problems.append(f"{port} is {working[port][0]} in one list and {delivered[port][0]} in the other")
        for check, index in CHECKS:
            gap = difference(working[port][index - 1], delivered[port][index - 1])
            if gap > tolerance:
                over += 1
            if gap > largest[0] or largest[1] == "-":
                largest = (gap, port, check)
    passed = not problems and over == 0
    print(f"SDC {label} ports {len(working)}/{len(delivered)} largest {largest[0]:.4f} ps "
          f"({largest[1]} {largest[2]}) over {over} missing {missing} "
          f"{'PASS' if passed else 'FAIL'}")
    for problem in problems[:10]:
        print(f"  {problem}")
    if len(problems) > 10:
        print(f"  ... {len(problems) - 10} more")
    return True, passed, largest[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of two SDC files.")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "WORKING", "DELIVERED"),
                        help="label (level mode corner) and the two slack lists")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--name", default="handoff_sdc")
    arguments = parser.parse_args()

    results = [compare(label, working, delivered, arguments.tolerance)
               for label, working, delivered in arguments.pair]
    passed = all(result[1] for result in results)
    if all(result[0] for result in results):
        figure = f"{max(result[2] for result in results):.4f}"
    else:
        figure = "cannot-run"
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} {figure} {arguments.tolerance:g}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
