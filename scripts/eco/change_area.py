#!/usr/bin/env python3
# ============================================================================
# change_area.py : area around the cells of a change, in um
# ============================================================================
import re
import sys

layout, cell_list, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
names = {line.split()[0] for line in open(cell_list) if line.strip()}
points = []
for match in re.finditer(r"\n    - (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text):
    if match.group(1) in names:
        points.append((int(match.group(2)) / units, int(match.group(3)) / units))
if len(points) != len(names):
    sys.exit("change area: %d of %d cells found" % (len(points), len(names)))
xs = [p[0] for p in points]
ys = [p[1] for p in points]
print("%.1f %.1f %.1f %.1f" % (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
