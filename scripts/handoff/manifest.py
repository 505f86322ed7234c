#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off manifest with provenance and checksums
# ============================================================================
import argparse
import hashlib
import os
import re
import sys
from collections import Counter

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def instance_masters(netlist):
    with open(netlist) as source:
        return Counter(INSTANCE.findall(source.read()))


def extraction(logs, level, corner):
    """The rules and model that the SPEF session reports having used."""
    path = os.path.join(logs, f"spef_{level}_{corner}.log")
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:3] == ["SPEF", level, corner] and len(words) >= 9:
                rules, model, models = words[4], words[6], words[8]
                if models == "1":
                    return (f"RC rules {rules}, model {model}. The kit has one RC model, "
                            "so the ss, tt and ff files are the same extraction")
                return f"RC rules {rules}, model {model} of {models}"
    raise ValueError(f"{path} does not name its extraction rules")


def describe(level, name, arguments, macros, blocks):
    """(view, corner or mode, made by, note) of one hand-off file."""
    build = f"{arguments.build}/{level}"
    if name == f"{level}.gds":
        srams = ", ".join(f"{count} x {macro}" for macro, count in sorted(macros.items()))
        merged = ""
        if blocks:
            merged = ", ".join(f"{count} x {block}" for block, count in sorted(blocks.items()))
            merged = f"layouts of {merged} merged in, "
        return ("layout GDS", "-", f"make {level}-final ({build}/6_final.gds)",
                f"{merged}the SRAM macros ({srams}) have no layout in the kit "
                "and stay LEF abstracts")
    if name == f"{level}.lef":
        return ("abstract LEF", "-", f"make {level}-abstract (flow/common/abstract.tcl, VIEW_CORNER=lef)", "")
    if name == f"{level}.v":
        return ("netlist", "-", f"make {level}-final ({build}/6_final.v)", "routed netlist without supply pins")
    for corner in CORNERS:
        if name == f"{level}_{corner}.lib":
            return ("timing model Liberty", corner,
                    f"make {level}-abstract (flow/common/abstract.tcl, VIEW_CORNER={corner})",
                    "one corner a session, func constraints without set_driving_cell")
        if name == f"{level}_{corner}.spef":
            return ("parasitics SPEF", corner,
                    f"make handoff (scripts/handoff/spef.tcl, VIEW_CORNER={corner})",
                    extraction(arguments.logs, level, corner))
    for mode in MODES:
        if name == f"{level}_{mode}.sdc":
            return ("constraints SDC", mode, f"constraints/{level}_{mode}.sdc (committed)",
                    "sources /opt/signoff/sdc.tcl for the port budgets (at_mean_arrival)")
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--logs", required=True, help="folder of the SPEF session logs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="LEVEL:BLOCK",
                        help="a hardened block whose layout the level's GDS holds")
    arguments = parser.parse_args()
    arguments.blocks = {}
    for entry in arguments.block:
        level, block = entry.split(":", 1)
        arguments.blocks.setdefault(level, []).append(block)

    rows = []
    unknown = []
    for level in arguments.levels:
        folder = os.path.join(arguments.handoff, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        expected = ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
                    + [f"{level}.v"] + [f"{level}_{corner}.spef" for corner in CORNERS]
                    + [f"{level}_{mode}.sdc" for mode in MODES])
        missing = sorted(set(expected) - set(names))
        if missing:
            sys.stderr.write(f"manifest: {level} lacks {', '.join(missing)}\n")
            return 1
        masters = instance_masters(os.path.join(folder, f"{level}.v"))
        macros = Counter({name: count for name, count in masters.items() if name.startswith("fakeram")})
        blocks = Counter({block: masters[block] for block in arguments.blocks.get(level, [])})
        for block in arguments.blocks.get(level, []):
            inside = instance_masters(os.path.join(arguments.handoff, block, f"{block}.v"))
            for name, count in inside.items():
                if name.startswith("fakeram"):
                    macros[name] += count * masters[block]
        for name in expected + sorted(set(names) - set(expected)):
            try:
                entry = describe(level, name, arguments, macros, blocks)
            except (OSError, ValueError) as error:
                sys.stderr.write(f"manifest: {error}\n")
                return 1
            if entry is None:
                unknown.append(os.path.join(level, name))
                continue
            view, corner, made_by, note = entry
            path = os.path.join(folder, name)
            rows.append([os.path.join(level, name), level, view, corner, made_by,
                         sha256(path), str(os.path.getsize(path)), note])
    if unknown:
        sys.stderr.write(f"manifest: no description for {', '.join(unknown)}\n")
        return 1

    # Corner files that are byte for byte the same are marked as such.
    for level in arguments.levels:
        sums = {row[3]: row[5] for row in rows if row[1] == level and row[2] == "parasitics SPEF"}
        if len(set(sums.values())) == 1:
            for row in rows:
                if row[1] == level and row[2] == "parasitics SPEF":
                    row[7] += " (identical files)"

    with open(os.path.join(arguments.handoff, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("file\tlevel\tview\tcorner_or_mode\tmade_by\tsha256\tbytes\tnote\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files in {os.path.join(arguments.handoff, 'MANIFEST.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
