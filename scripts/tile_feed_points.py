#!/usr/bin/env python3
# ============================================================================
# tile_feed_points.py : tile supply feed points under the cluster's M7 straps
# ============================================================================
# The cluster feeds each tile through vias where its M7 straps cross the
# tile's M6 supply pins. This writes those crossings, in the tile's own
# coordinates, as the tile's feed points for the drop analysis. The straps
# come from the cluster's routed DEF and the pins from the tile's abstract.
# The points of one tile instance are written; the script reports how far
# the crossings of the other instances lie from them.
#
# usage: tile_feed_points.py CLUSTER.def TILE.lef OUTPUT.toml [INSTANCE]
import re
import sys

STRAP_LAYER = "M7"
PIN_LAYER = "M6"
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit("tile_feed_points: " + message)


def read_cluster(path):
    units = None
    tiles = {}
    straps = {}
    net = None
    in_special = False
    stripe = re.compile(r"\b" + STRAP_LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"^-\s+(\S+)\s+irc_tile\s+\+\s+(?:FIXED|PLACED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"^-\s+(\S+)", text)
                if head:
                    net = head.group(1)
                    continue
                shape = stripe.search(text)
                if shape and net in NETS:
                    width = float(shape.group(1))
                    x0, y0 = float(shape.group(2)), float(shape.group(3))
                    x1 = x0 if shape.group(4) == "*" else float(shape.group(4))
                    y1 = y0 if shape.group(5) == "*" else float(shape.group(5))
                    if x0 != x1:
                        fail("%s strap on %s is not vertical: %s" % (net, STRAP_LAYER, text))
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1), width))
            else:
                found = placement.match(text)
                if found:
                    tiles[found.group(1)] = (float(found.group(2)), float(found.group(3)), found.group(4))
    if units is None:
        fail("no UNITS in " + path)
    scale = 1.0 / units
    tiles = {name: (x * scale, y * scale, orient) for name, (x, y, orient) in tiles.items()}
    straps = {n: [(x * scale, lo * scale, hi * scale, w * scale) for x, lo, hi, w in shapes]
              for n, shapes in straps.items()}
    return tiles, straps


def read_tile(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)", text)
            if found and size is None:
                size = (float(found.group(1)), float(found.group(2)))
            found = re.match(r"^PIN\s+(\S+)", text)
            if found:
                pin = found.group(1)
                layer = None
                continue
            if text.startswith("END ") and pin and text.split()[1] == pin:
                pin = None
                continue
            found = re.match(r"^LAYER\s+(\S+)", text)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
            if found and pin in NETS and layer == PIN_LAYER:
                x0, y0, x1, y1 = (float(v) for v in found.groups())
                pins.setdefault(pin, []).append((x0, y0, x1, y1))
    if size is None:
        fail("no SIZE in " + path)
    return size, pins


def to_tile(x, y, origin, size):
    """Cluster point to tile coordinates, for orientations N and FS."""
    ox, oy, orient = origin
    width, height = size
    if orient == "N":
        return x - ox, y - oy
    if orient == "FS":
        return x - ox, height - (y - oy)
    fail("tile orientation %s is not handled" % orient)


def crossings(net, origin, size, straps, pins):
    width, height = size
    points = set()
    for x, low, high, strap_width in straps:
        for x0, y0, x1, y1 in pins:
            # Local pin centre line, and the strap's centre in tile coordinates
            y_mid = (y0 + y1) / 2
            local_x, _ = to_tile(x, origin[1], origin, size)
            if not (x0 <= local_x - strap_width / 2 and local_x + strap_width / 2 <= x1):
                continue
            _, cluster_low = to_tile(0.0, low, origin, size)
            _, cluster_high = to_tile(0.0, high, origin, size)
            if min(cluster_low, cluster_high) <= y_mid <= max(cluster_low, cluster_high):
                points.add((round(local_x, 3), round(y_mid, 3)))
    return sorted(points)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: tile_feed_points.py CLUSTER.def TILE.lef OUTPUT.toml [INSTANCE]")
    instance = sys.argv[4] if len(sys.argv) == 5 else "u_tile0"
    tiles, straps = read_cluster(sys.argv[1])
    size, pins = read_tile(sys.argv[2])
    if instance not in tiles:
        fail("no tile instance %s in %s" % (instance, sys.argv[1]))
    if len(tiles) != 4:
        fail("expected 4 tile instances, found %d" % len(tiles))

    lines = [
        "# Generated by scripts/tile_feed_points.py from the cluster's routed DEF and",
        "# the tile abstract: do not edit. Feed points where the cluster's M7 straps",
        "# cross the tile's M6 supply pins, in %s's coordinates." % instance,
        "[power]",
    ]
    for net in NETS:
        if net not in straps or net not in pins:
            fail("no %s straps on %s or no %s pins on %s" % (net, STRAP_LAYER, net, PIN_LAYER))
        points = crossings(net, tiles[instance], size, straps[net], pins[net])
        if not points:
            fail("no %s strap crosses a %s pin of %s" % (net, net, instance))
        worst = 0.0
        for other in sorted(tiles):
            others = crossings(net, tiles[other], size, straps[net], pins[net])
            if len(others) != len(points):
                print("tile_feed_points: %s %s has %d crossings, %s has %d"
                      % (net, other, len(others), instance, len(points)))
            xs = sorted({p[0] for p in others})
            for x, _ in points:
                worst = max(worst, min(abs(x - other_x) for other_x in xs))
        body = ", ".join('["%s", %.3f, %.3f]' % (PIN_LAYER, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (net, body))
        print("tile_feed_points: %s %d feed points, other tiles' straps within %.3f um"
              % (net, len(points), worst))
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
