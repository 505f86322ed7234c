#!/usr/bin/env python3
# ============================================================================
# spare_map.py : revision 3 change mapped onto the base's spares
# ============================================================================
import argparse
import math
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--nets", required=True, help="Tcl file listing the nets that are wired again")
parser.add_argument("--report", required=True)
parser.add_argument("--used", help="file listing the spare cells that the fix takes")
parser.add_argument("--top-layer", type=int, default=4, help="highest metal that the fix may wire")
args = parser.parse_args()


def fail(message):
    sys.exit("spare map: " + message)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
cells = {}
driver = {}
loads = defaultdict(list)
text = open(args.netlist).read()
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in ("Y", "QN", "L", "H", "GCLK", "CON", "SN"):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# ----------------------------------------------------------------------------
# Layout: places and the highest metal of each net's wiring
# ----------------------------------------------------------------------------
layout = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
components = layout[layout.index("\nCOMPONENTS "):layout.index("\nEND COMPONENTS")]
places = {}
for match in re.finditer(r"\n    - (\S+) (\S+)(.*?);", components, re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
    if place:
        places[name.replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)

net_section = layout[layout.index("\nNETS "):layout.index("\nEND NETS")]
top_metal = {}
for entry in net_section.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    metals = [int(value) for value in re.findall(r"(?:ROUTED|NEW) M(\d)", entry)]
    top_metal[name] = max(metals) if metals else 0


def place_of(name):
    if name not in places:
        fail("no place for " + name)
    return places[name]


def centre(names):
    points = [place_of(name) for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def net_driver_cell(net):
    return driver[net][0] if net in driver else None


# ----------------------------------------------------------------------------
# Count taps
# ----------------------------------------------------------------------------
# The all-ones detect taps each count register where its wiring may change:
# the QN net if it lies on the fix's layers, else the output of an inverter
# on QN (Q polarity). Q taps go to four-input NANDs (one or two, four taps
# each), QN taps to NOR4s.
counter = "u_ring.u_regs.cycles[%d]$_SDFFE_PP0P_"
taps = []
for bit in range(32):
    name = counter % bit
    if name not in cells:
        fail("no count register " + name)
    qn = cells[name][1]["QN"]
    inverted = None
    for load, pin in loads[qn]:
        master = cells[load][0]
        if master.startswith("INV") and top_metal.get(cells[load][1]["Y"], 9) <= args.top_layer:
            inverted = (cells[load][1]["Y"], load)
    taps.append({"bit": bit, "qn": qn, "qn_ok": top_metal.get(qn, 9) <= args.top_layer,
                 "q": inverted[0] if inverted else None, "q_cell": inverted[1] if inverted else None,
                 "register": name})

positive = [tap for tap in taps if not tap["qn_ok"]]
for tap in positive:
    if tap["q"] is None:
        fail("bit %d has neither QN nor an inverter output on M1 to M%d" % (tap["bit"], args.top_layer))
if len(positive) > 8:
    fail("%d count bits need Q taps, two NAND4s take eight" % len(positive))
if positive:
    # Fill the NAND4s with the Q taps nearest to those that need them
    anchor = centre([tap["q_cell"] for tap in positive])
    spare_q = sorted([tap for tap in taps if tap["qn_ok"] and tap["q"]],
                     key=lambda tap: math.dist(place_of(tap["q_cell"]), anchor))
    while len(positive) % 4:
        if not spare_q:
            fail("too few inverter outputs on M1 to M%d to fill the Q taps" % args.top_layer)
        positive.append(spare_q.pop(0))
positive_bits = {tap["bit"] for tap in positive}
negative = [tap for tap in taps if tap["bit"] not in positive_bits]

# ----------------------------------------------------------------------------
# Increment enable
# ----------------------------------------------------------------------------
# The busy register's QN reaches the counter through buffers. The loads whose
# logic feeds only count registers take the gated enable; the others (the
# OP write lock and the STATUS read) keep busy as it is.
busy = "u_ctrl.busy$_SDFFE_PP0P_"
count_registers = {counter % bit for bit in range(32)}


def registers_reached(net, seen):
    reached = set()
    for load, pin in loads.get(net, []):
        master, pins = cells[load]
        if "DFF" in master or master.startswith("SDF"):
            reached.add(load)
        elif "Y" in pins and pins["Y"] not in seen:
            seen.add(pins["Y"])
            reached |= registers_reached(pins["Y"], seen)
    return reached


enable_loads = []
kept_loads = []
enable_nets = set()
busy_nets = [cells[busy][1]["QN"]]
while busy_nets:
    net = busy_nets.pop()
    for load, pin in loads[net]:
        master, pins = cells[load]
        if master.startswith("BUF"):
            busy_nets.append(pins["Y"])
            continue
        if "Y" not in pins:
            continue
        reached = registers_reached(pins["Y"], set())
        if reached and reached <= count_registers:
            enable_loads.append((load, pin, net))
            enable_nets.add(net)
        else:
            kept_loads.append("%s/%s" % (load, pin))
if len(enable_nets) != 1:
    fail("the counter's enable loads lie on %d nets" % len(enable_nets))
enable_net = enable_nets.pop()

# ----------------------------------------------------------------------------
# ID bit 0
# ----------------------------------------------------------------------------
# Bits where ID is one take the ID read select into their read value gate.
# Bit 0 takes the same select through an OR gate in front of its value input.
response = "u_ring.u_node.response_data_q[%d]$_DFFE_PP_"
one_bit = 8
one_gate = net_driver_cell(cells[response % one_bit][1]["D"])
zero_gate = net_driver_cell(cells[response % 0][1]["D"])
if cells[one_gate][0] != cells[zero_gate][0]:
    fail("ID bits 0 and %d load through different gates" % one_bit)
value_pin = "A1"
one_value = net_driver_cell(cells[one_gate][1][value_pin])
select_net = cells[one_value][1]["C"]
select_source = select_net
while net_driver_cell(select_source) and cells[net_driver_cell(select_source)][0].startswith("BUF"):
    select_source = cells[net_driver_cell(select_source)][1]["A"]
# The select is an AND gate or a tree of them (access, read and address
# 0x00); the equivalence check proves the bit that takes it.
if not cells[net_driver_cell(select_source)][0].startswith("AND"):
    fail("the ID select %s is not driven by an AND gate" % select_source)
zero_value_net = cells[zero_gate][1][value_pin]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
groups = defaultdict(dict)
for name, point in places.items():
    match = re.match(r"(spare_g\d+)_(\w+)$", name)
    if match:
        groups[match.group(1)][match.group(2)] = name
if not groups:
    fail("the base has no spare groups")
used = set()


def take(kind, anchor):
    choices = [group for group in groups if kind in groups[group] and groups[group][kind] not in used]
    if not choices:
        fail("no free spare " + kind)
    best = min(choices, key=lambda group: math.dist(place_of(groups[group][kind]), anchor))
    cell = groups[best][kind]
    used.add(cell)
    return cell


lines = []
touched = set()
report = []


def connect(cell, pin, net, note=""):
    lines.append("eco_connect  %-22s %-3s %s%s" % (cell, pin, net, ("    ;# " + note) if note else ""))
    touched.add(net)


def output(cell, net):
    lines.append("eco_output   %-22s Y   %s" % (cell, net))
    touched.add(net)


def move(cell, pin, old, new):
    lines.append("eco_move     %-22s %-3s %s %s" % (cell, pin, old, new))
    touched.add(old)
    touched.add(new)


# Detect of all ones
# The detect ends at the counter's enable pins, and the enable enters the
# carry chain of the low bits, so its depth adds to the chain's. It is a
# tree of three levels that ends in an AO21 beside the chain's entry (the
# hub): busy_n' = busy_n | (ones_a & ones_b). The first level is a NOR4 of
# four QN taps in each group around the counter (high when those bits are
# ones) and a NAND4 of each four Q taps (low when they are ones). The hub's
# NOR4 joins the Q terms and, to make four, first-level terms inverted by
# INVx4 cells that also drive the wires to the hub. A NAND4 in a neighbouring group joins the
# other four, and its INVx4 drives the hub. The weak four-input gates so
# never drive a long wire.
lines.append("# ---- all-ones detect of CYCLES")
hub_point = centre([load for load, _, _ in enable_loads])
hub = min([group for group in groups if all(kind in groups[group] for kind in ("nor4", "ao21"))],
          key=lambda group: math.dist(place_of(groups[group]["ao21"]), hub_point))
used.add(groups[hub]["nor4"])


def group_of(cell):
    return cell.rsplit("_", 1)[0]


def spare(group, kind):
    cell = groups[group].get(kind)
    if cell is None or cell in used:
        fail("no free %s in %s" % (kind, group))
    used.add(cell)
    return cell


counter_point = centre([tap["register"] for tap in taps])
quad_count = len(negative) // 4
first_level = sorted([group for group in groups if group != hub and groups[group]["nor4"] not in used],
                     key=lambda group: math.dist(place_of(groups[group]["nor4"]), counter_point))[:quad_count]

# First level: the farthest group chooses its four taps first
open_taps = list(negative)
high_terms = []
for index, group in enumerate(sorted(first_level, key=lambda g: -math.dist(place_of(groups[g]["nor4"]), counter_point))):
    cell = spare(group, "nor4")
    open_taps.sort(key=lambda tap: math.dist(place_of(tap["register"]), place_of(cell)))
    quad, open_taps = open_taps[:4], open_taps[4:]
    for pin, tap in zip("ABCD", quad):
        connect(cell, pin, tap["qn"], "QN of bit %d" % tap["bit"])
    net = "eco2_ones_quad%d" % index
    output(cell, net)
    high_terms.append((net, group))
    report.append("%s  NOR4 of QN bits %s" % (cell, " ".join(str(tap["bit"]) for tap in quad)))
if open_taps:
    fail("%d QN taps left over" % len(open_taps))

# Q taps in quads: the tap farthest from the others takes the three nearest
# to it, and the rest make the second quad
low_terms = []
open_q = list(positive)
quads = []
while open_q:
    middle = centre([tap["q_cell"] for tap in open_q])
    far = max(open_q, key=lambda tap: math.dist(place_of(tap["q_cell"]), middle))
    open_q.sort(key=lambda tap: math.dist(place_of(tap["q_cell"]), place_of(far["q_cell"])))
    quads.append(open_q[:4])
    open_q = open_q[4:]
for index, quad in enumerate(quads):
    cell = take("nand4", centre([tap["q_cell"] for tap in quad]))
    for pin, tap in zip("ABCD", quad):
        connect(cell, pin, tap["q"], "Q of bit %d" % tap["bit"])
    net = "eco2_ones_q_n" if index == 0 else "eco2_ones_q%d_n" % index
    output(cell, net)
    low_terms.append((net, group_of(cell)))
    report.append("%s  NAND4 of Q bits %s" % (cell, " ".join(str(tap["bit"]) for tap in quad)))
if len(high_terms) + len(low_terms) != 8:
    fail("the detect has %d first-level terms, it takes eight" % (len(high_terms) + len(low_terms)))
if len(low_terms) > 2:
    fail("more than two Q terms")

# Second level: the neighbour is the first-level group with the three other
# terms nearest to it; those four go to its NAND4, the rest to the hub
neighbour = min([group for _, group in high_terms if groups[group]["nand4"] not in used],
                key=lambda g: sum(sorted(math.dist(place_of(groups[g]["nor4"]), place_of(groups[other]["nor4"]))
                                         for _, other in high_terms if other != g)[:3]))
high_terms.sort(key=lambda term: math.dist(place_of(groups[term[1]]["nor4"]), place_of(groups[neighbour]["nor4"])))
to_neighbour = high_terms[:4]
to_hub = high_terms[4:]

nand = spare(neighbour, "nand4")
for pin, (net, group) in zip("ABCD", to_neighbour):
    if group != neighbour:
        buffer = spare(group, "buf4")
        connect(buffer, "A", net)
        output(buffer, net + "_buffered")
        net = net + "_buffered"
        report.append("%s  BUFx4 of %s to %s" % (buffer, net, neighbour))
    connect(nand, pin, net)
output(nand, "eco2_ones_b_n")
report.append("%s  NAND4 of %s" % (nand, " ".join(term[0] for term in to_neighbour)))
inverter = spare(neighbour, "inv4")
connect(inverter, "A", "eco2_ones_b_n")
output(inverter, "eco2_ones_b")
report.append("%s  INVx4, high when those terms are all high" % inverter)

hub_nor = groups[hub]["nor4"]
hub_inputs = [term[0] for term in low_terms]
for net, group in to_hub:
    inverter = spare(group, "inv4")
    connect(inverter, "A", net)
    output(inverter, net + "_n")
    hub_inputs.append(net + "_n")
    report.append("%s  INVx4 of %s to the hub" % (inverter, net))
if len(hub_inputs) != 4:
    fail("the hub takes four terms, the detect gives it %d" % len(hub_inputs))
for pin, net in zip("ABCD", hub_inputs):
    connect(hub_nor, pin, net)
output(hub_nor, "eco2_ones_a")
report.append("%s  NOR4 of %s" % (hub_nor, " ".join(hub_inputs)))

# Gated enable: the chain's entry takes the hub's AO21, the other counter
# pins the neighbour's, both busy_n OR (ones_a AND ones_b)
lines.append("# ---- increment enable")


def depth_to_registers(net, seen):
    deepest = 0
    for load, pin in loads.get(net, []):
        master, pins = cells[load]
        if "Y" in pins and pins["Y"] not in seen and not ("DFF" in master or master.startswith("SDF")):
            seen.add(pins["Y"])
            deepest = max(deepest, 1 + depth_to_registers(pins["Y"], seen))
    return deepest


chain = max(enable_loads, key=lambda entry: depth_to_registers(cells[entry[0]][1]["Y"], set()))
gates = [(hub, "eco2_chain_enable_n", "eco2_ones_a")]
# The hub's NOR4 drives its own AO21 and, through the hub's BUFx4, the other
# one, where the enable reaches counter pins beside the chain's entry
if len(enable_loads) > 1:
    buffer = spare(hub, "buf4")
    connect(buffer, "A", "eco2_ones_a")
    output(buffer, "eco2_ones_a_buffered")
    report.append("%s  BUFx4 of eco2_ones_a to %s" % (buffer, neighbour))
    gates.append((neighbour, "eco2_count_enable_n", "eco2_ones_a_buffered"))
for group, name, ones_a in gates:
    gate = spare(group, "ao21")
    connect(gate, "A1", ones_a)
    connect(gate, "A2", "eco2_ones_b")
    connect(gate, "B", enable_net, "busy, inverted, as the counter reads it")
    output(gate, name)
    report.append("%s  AO21 of the detect and %s into %s" % (gate, enable_net, name))
for load, pin, net in enable_loads:
    move(load, pin, net, "eco2_chain_enable_n" if (load, pin, net) == chain else "eco2_count_enable_n")
report.append("  carry chain entry %s/%s, %d other counter pins" % (chain[0], chain[1], len(enable_loads) - 1))
report.append("  busy kept at %s" % " ".join(kept_loads))

# ID revision 3
lines.append("# ---- ID bit 0")
id_gate = take("or2", centre([zero_gate]))
connect(id_gate, "A", zero_value_net, "read value of bit 0")
connect(id_gate, "B", select_net, "ID read select")
output(id_gate, "eco2_id_value0")
move(zero_gate, value_pin, zero_value_net, "eco2_id_value0")
report.append("%s  OR2 of %s and %s into %s/%s" % (id_gate, zero_value_net, select_net, zero_gate, value_pin))

# Tie nets of the groups that gave cells
for cell in sorted(used):
    touched.add(cell.rsplit("_", 1)[0] + "_low")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
with open(args.tcl, "w") as tcl:
    tcl.write("# Spare mapping of revision 3, generated by scripts/eco/spare_map.py from the base layout\n")
    tcl.write("\n".join(lines) + "\n")
with open(args.nets, "w") as nets:
    nets.write("# Nets wired again by the fix, generated by scripts/eco/spare_map.py\n")
    nets.write("set eco_touched_nets {\n")
    for net in sorted(touched):
        nets.write("  {%s}\n" % net)
    nets.write("}\n")
if args.used:
    with open(args.used, "w") as out:
        for cell in sorted(used):
            out.write("%s %s\n" % (cell, cells[cell][0]))
with open(args.report, "w") as out:
    out.write("Spare cells used: %d in %d groups\n" % (len(used), len({cell.rsplit('_', 1)[0] for cell in used})))
    out.write("\n".join(report) + "\n")
    out.write("Count taps on QN: %d, on Q: %d (%s)\n" % (len(negative), len(positive),
              " ".join(str(tap["bit"]) for tap in positive)))
    out.write("Nets wired again: %d\n" % len(touched))
    for net in sorted(touched):
        out.write("  %s\n" % net)
print(open(args.report).read())
