#!/usr/bin/env python3
# ============================================================================
# vt_check.py : SLVT share of standard cells
# ============================================================================
"""Usage: vt_check.py FILE [FILE ...]

FILE is a placed or routed DEF, or a gate netlist (one or more Verilog files
of one design). Prints one result line and exits 1 on a failure.
"""

import re
import sys
from collections import Counter, defaultdict

SLVT_LIMIT_PCT = 28.0

CELL_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def masters_from_def(path, text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    for component in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M):
        masters[component.group(2)] += 1
    if sum(masters.values()) != declared:
        raise CheckError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


# ----------------------------------------------------------------------------
# Verilog netlist, expanded from its top module
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def masters_from_verilog(paths):
    bodies = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[module.group(1)] = module.group(2)
    if not bodies:
        raise CheckError("no module found in " + " ".join(paths))

    children = {}
    for name, body in bodies.items():
        counts = Counter()
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        children[name] = counts

    instantiated = {child for counts in children.values() for child in counts if child in bodies}
    tops = [name for name in bodies if name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {len(tops)}: {' '.join(sorted(tops))}")

    masters = Counter()
    unresolved = set()

    def expand(module, weight, depth):
        if depth > 64:
            raise CheckError(f"module hierarchy too deep at {module}")
        for child, count in children[module].items():
            if child in bodies:
                expand(child, weight * count, depth + 1)
            elif CELL_PATTERN.search(child):
                masters[child] += weight * count
            else:
                unresolved.add(child)

    expand(tops[0], 1, 0)
    if unresolved:
        print(f"note: not standard cells, left out: {' '.join(sorted(unresolved)[:10])}")
    return masters


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
def main(argv):
    if not argv or argv[0] in ("-h", "--help"):
        print(__doc__.strip())
        return 2
    try:
        first = open(argv[0]).read(4096)
        if re.search(r"^\s*DESIGN\s+\S+\s*;", first, re.M) or argv[0].endswith(".def"):
            if len(argv) > 1:
                raise CheckError("give one DEF")
            masters = masters_from_def(argv[0], open(argv[0]).read())
        else:
            masters = masters_from_verilog(argv)
    except (OSError, CheckError) as error:
        print(f"error: {error}")
        print(f"CHECK vt_slvt FAIL unreadable {SLVT_LIMIT_PCT:.1f}")
        return 1

    by_threshold = defaultdict(int)
    for master, count in masters.items():
        found = CELL_PATTERN.search(master)
        if found and not PHYSICAL_ONLY.match(master):
            by_threshold[found.group(1)] += count
    total = sum(by_threshold.values())
    if total == 0:
        print("error: no ASAP7 standard cell found")
        print(f"CHECK vt_slvt FAIL no-cells {SLVT_LIMIT_PCT:.1f}")
        return 1

    for tag in ("L", "R", "SL"):
        print(f"{tag + 'VT':5s} {by_threshold[tag]:9d}  {100.0 * by_threshold[tag] / total:5.1f} %")
    share = 100.0 * by_threshold["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"CHECK vt_slvt {verdict} {share:.1f} {SLVT_LIMIT_PCT:.1f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
