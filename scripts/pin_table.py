#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin tables of a routed DEF in reStructuredText
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

EDGES = ("south", "west", "east", "north")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def points(tokens, start):
    """Coordinates in the parentheses from start on, up to the next '+'."""
    values = []
    index = start
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] not in ("(", ")"):
            values.append(tokens[index])
        index += 1
    return values, index


def parse_pin(tokens):
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif key == "USE":
            pin["use"] = tokens[index + 2]
        elif key == "PORT" or (key in ("LAYER", "POLYGON", *PLACEMENTS) and port is None):
            port = {"shapes": [], "origin": (0, 0), "orient": "N"}
            pin["ports"].append(port)

        if key in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            values, index = points(tokens, index + 3)
            numbers = [int(v) for v in values if re.fullmatch(r"-?\d+", v)]
            if key == "LAYER":
                # MASK, SPACING and DESIGNRULEWIDTH come before the box.
                numbers = numbers[-4:]
            xs, ys = numbers[0::2], numbers[1::2]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        if key in PLACEMENTS:
            values, index = points(tokens, index + 2)
            port["origin"] = (int(values[0]), int(values[1]))
            port["orient"] = values[2]
            continue
        index += 2
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", text)][:4]
            elif re.match(r"^PINS\s+\d+", text):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                statement.extend(text.replace("(", " ( ").replace(")", " ) ").split())
                if statement and statement[-1] == ";":
                    if statement[0] == "-":
                        pins.append(parse_pin(statement[:-1]))
                    statement = []
    if units is None or die is None or not pins:
        sys.exit("pin_table: no UNITS, DIEAREA or PINS in " + path)
    return units, die, pins


def shapes_of(pin, units):
    """Shapes of a pin in um, placed on the die."""
    placed = []
    for port in pin["ports"]:
        ox, oy = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(x0, y0, port["orient"])
            bx, by = transform(x1, y1, port["orient"])
            placed.append((layer, (ox + min(ax, bx)) / units, (oy + min(ay, by)) / units,
                           (ox + max(ax, bx)) / units, (oy + max(ay, by)) / units))
    return placed


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
def edge_of(shapes, die):
    x0 = min(s[1] for s in shapes)
    y0 = min(s[2] for s in shapes)
    x1 = max(s[3] for s in shapes)
    y1 = max(s[4] for s in shapes)
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(EDGES, key=lambda name: gaps[name])
    along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return edge, along - (die[0] if edge in ("south", "north") else die[1])


def contiguous(indices):
    return len(set(indices)) == len(indices) and max(indices) - min(indices) + 1 == len(indices)


def split_ranges(entries, limit):
    """Fewest consecutive pieces whose bit indices each form one range."""
    count = len(entries)
    best = [0] + [None] * count
    cut = [0] * (count + 1)
    for end in range(1, count + 1):
        for start in range(end):
            if best[start] is None:
                continue
            if contiguous([e["index"] for e in entries[start:end]]):
                if best[end] is None or best[start] + 1 < best[end]:
                    best[end] = best[start] + 1
                    cut[end] = start
    if best[count] is None or best[count] > limit:
        return [entries]
    pieces = []
    end = count
    while end > 0:
        pieces.append(entries[cut[end]:end])
        end = cut[end]
    return pieces[::-1]


def runs_of(indices):
    """Steps of +1 or -1 folded into (first, last) pairs."""
    parts = []
    first = last = indices[0]
    step = 0
    for value in indices[1:]:
        if step == 0 and abs(value - last) == 1:
            step = value - last
        elif step == 0 or value - last != step:
            parts.append((first, last))
            first = value
            step = 0
        last = value
    parts.append((first, last))
    return parts


def bit_order(indices, most_parts):
    if len(indices) == 1:
        return ""
    parts = runs_of(indices)
    if len(parts) == 1:
        return "ascending" if parts[0][1] > parts[0][0] else "descending"
    if len(parts) <= most_parts:
        return ", ".join(str(a) if a == b else "%d, %d" % (a, b) if abs(a - b) == 1 else "%d to %d" % (a, b)
                         for a, b in parts)
    return "mixed"


def bus_label(base, indices):
    if indices is None:
        return base
    if len(indices) == 1:
        return "%s[%d]" % (base, indices[0])
    if contiguous(indices):
        return "%s[%d:%d]" % (base, max(indices), min(indices))
    folded = runs_of(sorted(indices))
    return "%s[%s]" % (base, ",".join(str(a) if a == b else "%d:%d" % (b, a) for a, b in folded[::-1]))


def signal_rows(units, die, pins, gap, most_parts):
    die_um = [v / units for v in die]
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = shapes_of(pin, units)
        edge, along = edge_of(shapes, die_um)
        match = BUS_BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(edge, base)].append({
            "index": index, "along": along, "layers": {s[0] for s in shapes},
            "direction": pin["direction"]})

    rows = []
    for (edge, base), entries in groups.items():
        entries.sort(key=lambda e: e["along"])

        # Bits far apart along the edge go to rows of their own.
        runs = [[entries[0]]]
        for entry in entries[1:]:
            if entry["along"] - runs[-1][-1]["along"] > gap:
                runs.append([])
            runs[-1].append(entry)

        pieces = []
        for run in runs:
            pieces += [run] if run[0]["index"] is None else split_ranges(run, most_parts)

        # Bits interleaved beyond a few ranges stay in one row for the edge.
        if any(p[0]["index"] is not None and not contiguous([e["index"] for e in p]) for p in pieces):
            pieces = [entries]

        for piece in pieces:
            indices = None if piece[0]["index"] is None else [e["index"] for e in piece]
            rows.append({
                "edge": edge,
                "bus": bus_label(base, indices),
                "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(
                    piece[0]["direction"], piece[0]["direction"].lower()),
                "pins": str(len(piece)),
                "layers": ", ".join(sorted(set().union(*(e["layers"] for e in piece)))),
                "start": piece[0]["along"],
                "end": piece[-1]["along"],
                "order": bit_order(indices, most_parts) if indices else "",
            })
    rows.sort(key=lambda r: (EDGES.index(r["edge"]), r["start"], r["bus"]))
    return rows


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
def supply_rows(units, die, pins):
    rows = []
    die_um = [v / units for v in die]
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = defaultdict(list)
        for layer, x0, y0, x1, y1 in shapes_of(pin, units):
            groups[(layer, round(x1 - x0, 3), round(y1 - y0, 3))].append((x0, y0, x1, y1))
        layer_number = lambda key: [int(n) for n in re.findall(r"\d+", key[0])] or [0]
        for key in sorted(groups, key=lambda k: (layer_number(k), k[1] * k[2]), reverse=True):
            layer, width, height = key
            boxes = groups[key]
            centres_x = sorted({round((x0 + x1) / 2, 3) for x0, _, x1, _ in boxes})
            centres_y = sorted({round((y0 + y1) / 2, 3) for _, y0, _, y1 in boxes})
            axis, centres = ("x", centres_x) if len(centres_x) >= len(centres_y) else ("y", centres_y)
            steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            where = "%s %.3f to %.3f" % (axis, centres[0], centres[-1])
            if axis == "y" and width < 1.0 and min(x0 for x0, _, _, _ in boxes) - die_um[0] < 0.001:
                where += ", west edge"
            elif axis == "y" and width < 1.0 and die_um[2] - max(x1 for _, _, x1, _ in boxes) < 0.001:
                where += ", east edge"
            elif axis == "x" and height < 1.0 and min(y0 for _, y0, _, _ in boxes) - die_um[1] < 0.001:
                where += ", south edge"
            elif axis == "x" and height < 1.0 and die_um[3] - max(y1 for _, _, _, y1 in boxes) < 0.001:
                where += ", north edge"
            rows.append({
                "net": pin["name"], "layer": layer, "shapes": str(len(boxes)),
                "size": "%.3f x %.3f" % (width, height), "centres": where,
                "pitch": "%.3f" % steps.most_common(1)[0][0] if steps else ""})
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max([len(header[i])] + [len(row[i]) for row in rows]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Print the pins of a routed DEF as an RST table.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--supplies", action="store_true", help="print the supply pins instead")
    parser.add_argument("--gap", type=float, default=8.0,
                        help="um between two bits of a bus that start a new row (default 8)")
    parser.add_argument("--parts", type=int, default=4,
                        help="most runs written out in a bit order (default 4)")
    options = parser.parse_args()

    units, die, pins = read_def(options.def_file)
    print(".. Generated by scripts/pin_table.py%s from %s. Do not edit."
          % (" --supplies" if options.supplies else "", options.def_file))
    print()
    if options.supplies:
        rows = supply_rows(units, die, pins)
        print(rst_table(
            ("Net", "Layer", "Shapes", "Size (um)", "Centres (um)", "Pitch (um)"),
            [(r["net"], r["layer"], r["shapes"], r["size"], r["centres"], r["pitch"]) for r in rows]))
        return

    rows = signal_rows(units, die, pins, options.gap, options.parts)
    print(rst_table(
        ("Edge", "Pin or bus", "Dir", "Pins", "Layer", "From (um)", "To (um)", "Bit order"),
        [(r["edge"], "``%s``" % r["bus"], r["direction"], r["pins"], r["layers"],
          "%.3f" % r["start"], "%.3f" % r["end"], r["order"]) for r in rows]))


if __name__ == "__main__":
    main()
