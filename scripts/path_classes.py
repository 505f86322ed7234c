#!/usr/bin/env python3
# ============================================================================
# path_classes.py : worst setup slack of each path class
# ============================================================================
import argparse
import fnmatch
import sys

# Path classes, first match wins. Each rule is (class, side, pattern), where
# side names the end of the path that the pattern must match. A rule without
# a pattern takes a port of the level at that side.
TILE_CLASSES = [
    ("tile input port", "start", None),
    ("tile output port", "end", None),
    ("crossbar fan-out", "start", "u_xbar.*"),
    ("bank write and address", "end", "u_bank*u_macro/*"),
    ("bank read and depth mux", "start", "u_bank*u_macro/*"),
    ("bank read and depth mux", "end", "u_bank*.read_*"),
    ("FP64 accumulate loop", "start", "u_resid*"),
    ("FP64 accumulate loop", "end", "u_resid*"),
    ("FMA normalize and round", "end", "u_fma*.c1[0-3]_*"),
    ("FMA product and alignment", "end", "u_fma*"),
    ("FP32 reduction", "end", "u_dot32.*"),
    ("multiplier slices", "end", "u_slice*"),
    ("crossbar fan-out", "end", "u_xbar.*"),
    ("vector registers", "end", "u_vec.*"),
    ("sequencer", "end", "u_seq.*"),
    ("result formatting and lane max-norm", "end", "u_out.*"),
    ("bank write and address", "end", "u_bank*"),
]

CLUSTER_CLASSES = [
    ("cluster input port", "start", None),
    ("cluster output port", "end", None),
    ("x broadcast across the band", "end", "u_tile*/bc_*"),
    ("x broadcast across the band", "start", "u_bcast.*"),
    ("tile ports from the top", "end", "u_tile*/*"),
    ("tile ports into the top", "start", "u_tile*"),
    ("CYCLES incrementer", "end", "u_ring.u_regs.cycles*"),
    ("FP64 adder (update)", "end", "u_update.*"),
    ("max-norm reduction", "end", "u_norm.*"),
    ("result merge and queue", "end", "u_res_out.*"),
    ("panel input", "end", "u_pnl_in.*"),
    ("x and b store", "end", "u_store.*"),
    ("x and b store", "start", "u_store.*"),
    ("ring and register file", "end", "u_ring*"),
    ("operation control", "end", "u_ctrl.*"),
]


def is_port(name):
    return "." not in name and "/" not in name and "$" not in name


def classify(rules, start, end):
    for name, side, pattern in rules:
        point = start if side == "start" else end
        if pattern is None:
            if is_port(point):
                return name
            continue
        if fnmatch.fnmatchcase(point, pattern):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--period", type=float, required=True)
    arguments = parser.parse_args()

    rules = TILE_CLASSES if arguments.level == "tile" else CLUSTER_CLASSES
    worst = {}
    count = {}
    failing = {}
    lines = 0
    with open(arguments.tsv) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path_classes: unparsed line: {line!r}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            lines += 1
            name = classify(rules, start, end)
            count[name] = count.get(name, 0) + 1
            if slack < 0:
                failing[name] = failing.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    if lines == 0:
        sys.exit("path_classes: no endpoints in the report")

    print(f"{'class':38s} {'worst ps':>9s} {'meets ps':>9s} {'endpoints':>9s} {'failing':>8s}  worst path")
    for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:38s} {slack:9.1f} {arguments.period - slack:9.1f} {count[name]:9d} "
              f"{failing.get(name, 0):8d}  {start} -> {end}")


if __name__ == "__main__":
    main()
