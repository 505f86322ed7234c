#!/usr/bin/env python3
# ============================================================================
# cover_regs.py : coverage of the CYCLES counter in the saturation run
# ============================================================================
"""Usage: cover_regs.py ANNOTATED_IRC_REGS

Reads irc_regs.sv as annotated with its coverage points and counts, and
judges the counter block, from 'assign cycles_full' to the next ruled
comment: every line, branch and expression point in it must be reached.
Prints the points of the block and the line and branch totals of the
module, then a CHECK line. Exits 1 on a missed point or an unreadable file.
"""

import re
import sys

POINT = re.compile(r"^([+-])(\d+)\s+point: type=(\w+) comment=(.*?) hier=")
BLOCK_START = "assign cycles_full"
BLOCK_END = "// ----"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"error: {error}")
        print("CHECK saturation_coverage FAIL no-coverage 0")
        return 1

    totals = {"line": [0, 0], "branch": [0, 0]}
    block, in_block, source = [], False, ""
    for text in lines:
        point = POINT.match(text)
        if point:
            count, kind, comment = int(point.group(2)), point.group(3), point.group(4)
            if kind in totals:
                totals[kind][0] += count > 0
                totals[kind][1] += 1
            if in_block:
                block.append((source.strip(), kind, comment, count))
            continue
        source = text[8:] if len(text) > 8 else ""
        if BLOCK_START in source:
            in_block = True
        elif in_block and source.strip().startswith(BLOCK_END):
            in_block = False

    for line, kind, comment, count in block:
        print(f"  {count:7d}  {kind:6s}  {comment:38s}  {line}")
    missed = [entry for entry in block if entry[3] == 0]
    for kind, (hit, total) in totals.items():
        print(f"irc_regs {kind} points: {hit} of {total} reached")
    if not block or not any(kind == "branch" for _, kind, _, _ in block):
        print("CHECK saturation_coverage FAIL no-counter-block 0")
        return 1
    verdict = "FAIL" if missed else "PASS"
    print(f"CHECK saturation_coverage {verdict} {len(missed)} {len(block)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
