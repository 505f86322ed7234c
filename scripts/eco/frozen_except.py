#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : ECO exceptions of the frozen check
# ============================================================================
"""Usage: frozen_except.py PATCH_REPORT PATCH_TCL CONFIG [--check]

Writes the except list of CONFIG's [frozen] table, between its two marker
lines, from the netlist patch: every released cell that the patch removes
and every register and clock buffer that it adds to the clock tree. With
--check the list is compared and nothing is written; a list that differs
exits 1.
"""

import re
import sys

BEGIN = "# except list: written by scripts/eco/frozen_except.py from the netlist patch"
END = "# end of except list"


def removed_cells(report):
    names = []
    inside = False
    for line in open(report):
        if line.rstrip() == "removed cells":
            inside = True
            continue
        if inside and line.startswith("  "):
            names.append(line.split()[0])
        elif inside and line.strip():
            break
    if not inside:
        sys.exit(f"frozen_except: {report} has no removed cells section")
    return names


def added_clock_sinks(patch):
    names = []
    for line in open(patch):
        match = re.match(r"eco_register \{([^}]*)\}", line)
        if match:
            names.append(match.group(1).replace("\\[", "[").replace("\\]", "]"))
    if not names:
        sys.exit(f"frozen_except: {patch} adds no register")
    return names


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--check"):
        sys.exit(__doc__)
    report, patch, config = sys.argv[1:4]
    names = sorted(removed_cells(report)) + sorted(added_clock_sinks(patch)) + ["eco1_clock_buffer_*"]
    block = [BEGIN, "except = ["] + [f'  "{name}",' for name in names] + ["]", END]

    text = open(config).read().splitlines()
    if BEGIN not in text or END not in text:
        sys.exit(f"frozen_except: {config} has no except markers")
    start, end = text.index(BEGIN), text.index(END)
    if len(sys.argv) == 5:
        if text[start:end + 1] != block:
            sys.exit(f"frozen_except: the except list of {config} differs from the patch")
        print(f"frozen_except: {len(names)} exceptions as in the patch")
        return
    text[start:end + 1] = block
    open(config, "w").write("\n".join(text) + "\n")
    print(f"frozen_except: {len(names)} exceptions written to {config}")


if __name__ == "__main__":
    main()
