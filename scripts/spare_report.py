#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare groups, reach and chains of a top layout
# ============================================================================
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--reach", type=float, default=15.0, help="planned distance to the nearest group (um)")
parser.add_argument("--chains", default="32,33,34,35", help="top chains to trace")
parser.add_argument("--used", default="", help="file listing spare cells that a fix uses")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
if not section:
    sys.exit("spare report: no COMPONENTS section in %s" % args.def_file)
places = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not place:
        continue
    name = name.replace("\\", "")
    places[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)

groups = defaultdict(list)
kinds = Counter()
for name, (master, x, y) in places.items():
    match = re.match(r"(spare_g\d+)_(\w+)$", name)
    if match:
        groups[match.group(1)].append((x, y))
        kinds[master] += 1
if not groups:
    sys.exit("spare report: no spare groups in %s" % args.def_file)

centres = {}
for group, points in groups.items():
    centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Pitch: the most common spacing between neighbouring group centres
spacings = []
for group, (x, y) in centres.items():
    nearest = min(math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != group)
    spacings.append(round(nearest))
pitch = Counter(spacings).most_common(1)[0][0]

# ----------------------------------------------------------------------------
# Reach from the top's registers
# ----------------------------------------------------------------------------
register = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
distances = []
farthest = ("", 0.0)
for name, (master, x, y) in places.items():
    if not register.match(master) or name.startswith("spare_g"):
        continue
    nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
    distances.append(nearest)
    if nearest > farthest[1]:
        farthest = (name, nearest)
distances.sort()
beyond = sum(1 for value in distances if value > args.reach)

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
netlist = open(args.netlist).read()
cells = {}
loads = defaultdict(list)
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    name = name.lstrip("\\")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in ("Y", "QN", "L", "H", "GCLK"):
            loads[net].append((name, pin))


def next_flop(net, depth=0):
    # Scan input reached from a net through buffers and inverters
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if pin == "SI" and master.startswith("SDF"):
            return name
    if depth < 8:
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                found = next_flop(cells[name][1]["Y"], depth + 1)
                if found:
                    return found
    return None


chains = []
for chain in [int(value) for value in args.chains.split(",")]:
    net = "scan_in[%d]" % chain
    net = "\\" + net + " " if ("\\" + net + " ") in loads else net
    members = 0
    spares = 0
    seen = set()
    flop = next_flop(net)
    while flop and flop not in seen:
        seen.add(flop)
        members += 1
        if flop.startswith("spare_g"):
            spares += 1
        flop = next_flop(cells[flop][1]["QN"])
    chains.append((chain, members, spares))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
used = set()
if args.used:
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
total = sum(kinds.values())
print("Spare groups")
print("  groups                  %d" % len(groups))
print("  cells                   %d" % total)
print("  pitch                   %d um" % pitch)
print("  used cells              %d" % len(used))
print("  free groups             %d" % sum(1 for group in groups if not any(cell.startswith(group + "_") for cell in used)))
print("Reach from the top's %d registers" % len(distances))
print("  largest distance        %.1f um (%s)" % (farthest[1], farthest[0]))
print("  95th percentile         %.1f um" % distances[int(0.95 * (len(distances) - 1))])
print("  median                  %.1f um" % distances[len(distances) // 2])
print("  beyond %.0f um            %d" % (args.reach, beyond))
print("Spare cells by type")
for master, count in sorted(kinds.items()):
    print("  %-24s %d" % (master, count))
print("Top chains after stitching")
for chain, members, spares in chains:
    print("  scan_in[%d]  %5d flops, %3d spare" % (chain, members, spares))
if any(members == 0 for _, members, _ in chains):
    sys.exit("spare report: a chain could not be traced")
