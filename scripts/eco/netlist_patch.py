#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py : functional patch of a routed netlist
# ============================================================================
"""Usage: netlist_patch.py --old-synth V --new-synth V --routed V --liberty LIB...
                           --tcl OUT.tcl --report OUT.txt [--prefix eco1]

Compares the released and the patched synthesis register by register. An
endpoint (a register's data input, a macro or block input, an output port)
whose fan-in cone differs in function, or that only the patched synthesis
has, is changed. The patch disconnects the changed endpoints in the routed
netlist, removes the gates that are left without loads, and copies the
patched synthesis' cones of the changed endpoints in under new names. Cone
leaves (register outputs, ports, macro outputs) are joined to the routed
netlist's own nets, found by register name. A register that only the
released synthesis has is removed, and its scan chain is closed over it. A
changed output port keeps its net, whose other loads move to a net of their
own. Exits 1 when a leaf or endpoint has no counterpart in the routed
netlist.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_$")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
CELL_FUNCTION = re.compile(r"x\d*(p\d+)?[a-z]?_ASAP7_75t_(L|R|SL)$")


PATTERN_BITS = 1 << 18
MASK = (1 << PATTERN_BITS) - 1
FUNCTIONS = defaultdict(dict)


class PatchError(Exception):
    pass


# ============================================================================
# Liberty pin directions
# ============================================================================
def read_directions(paths):
    directions = defaultdict(dict)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pins = []
        with opener(path, "rt") as source:
            for line in source:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pins = []
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pins.append((match.group(1), match.group(2)))
                    continue
                match = direction_pattern.match(line)
                if match and cell and pins:
                    kind, name = pins[-1]
                    directions[cell].setdefault(name, match.group(1))
                    continue
                match = function_pattern.match(line)
                if match and cell and pins:
                    kind, name = pins[-1]
                    FUNCTIONS[cell].setdefault(name, match.group(1))
    return directions


# ============================================================================
# Gate-level Verilog
# ============================================================================
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",") if item.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.output_pins = set()
        self.read(path, directions)

    def read(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_ports(keyword, statement)
                continue
            if keyword in ("wire", "assign", "inout"):
                if keyword == "assign":
                    raise PatchError(f"{path}: assign statements are not handled")
                continue
            self.read_instance(statement, directions)

    def declare_ports(self, keyword, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [net_name(name) for name in match.group(5).split(",")]
        target = self.inputs if keyword == "input" else self.outputs
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def read_instance(self, statement, directions):
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError(f"{self.path}: unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", body):
            bits = split_concatenation(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                pins[pin] = net_name(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.direction(directions, master, pin)
            if direction == "output":
                self.output_pins.add((name, pin))
                if net in self.drivers:
                    raise PatchError(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))
            else:
                raise PatchError(f"{self.path}: pin {master}/{pin} has direction {direction}")

    @staticmethod
    def direction(directions, master, pin):
        pins = directions.get(master)
        if pins is None:
            raise PatchError(f"no Liberty view of {master}")
        if pin in pins:
            return pins[pin]
        bus = pin.split("[", 1)[0]
        if bus in pins:
            return pins[bus]
        raise PatchError(f"{master} has no pin {pin}")

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_macro(self, name, directions):
        master = self.cells[name][0]
        return not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ============================================================================
# Cone signatures
# ============================================================================
class Signatures:
    """Structural hash of the logic that drives each net, down to leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return ("const", constant.group(1))
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master) or not master.endswith(("_L", "_R", "_SL")):
            return ("register" if SEQUENTIAL.match(master) else "macro",
                    register_key(name) if SEQUENTIAL.match(master) else name, pin)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items()
                            if (name, p) not in self.netlist.output_pins)
            waiting = [n for p, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = CELL_FUNCTION.sub("", master)
            if function.startswith(("BUF", "HB")) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            text = repr((function, pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Simulation:
    """Values of every net over random patterns, one bit a pattern.

    Leaves draw their patterns from their names, so a register, port or
    macro pin gets the same patterns in both netlists, and an endpoint whose
    values differ has a changed function.
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.compiled = {}

    @staticmethod
    def random_pattern(key):
        seed = int(hashlib.sha1(repr(key).encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(PATTERN_BITS)

    def leaf(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return MASK if constant.group(1) == "1" else 0
        if net in self.netlist.inputs:
            return self.random_pattern(("port", net))
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0
        name, pin = driver
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            return self.random_pattern(("register", register_key(name), pin))
        if not master.endswith(("_L", "_R", "_SL")):
            return self.random_pattern(("macro", name, pin))
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = FUNCTIONS.get(master, {}).get(pin)
            if text is None:
                raise PatchError(f"no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if not re.fullmatch(r"[\w\s~&|^()]+", expression):
                raise PatchError(f"unparsed function {text} of {master}/{pin}")
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if (name, p) not in self.netlist.output_pins}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            value = eval(self.function(master, pin), {"__builtins__": {}}, scope)
            self.values[current] = value & MASK
            stack.pop()
        return self.values[net]


def endpoints(netlist):
    """Every register data input, macro input and output port, by name."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        sequential = SEQUENTIAL.match(master)
        macro = not master.endswith(("_L", "_R", "_SL"))
        if not (sequential or macro):
            continue
        key = register_key(name) if sequential else name
        for pin, net in pins.items():
            if (name, pin) in netlist.output_pins:
                continue
            points[("pin", key, pin)] = net
    for port in netlist.outputs:
        points[("port", port, "")] = port
    return points


# ============================================================================
# Patch
# ============================================================================
def cone(netlist, nets):
    """Combinational cells behind the given nets, down to the leaves."""
    cells = []
    seen = set()
    stack = list(nets)
    signatures = Signatures(netlist)
    while stack:
        net = stack.pop()
        if signatures.leaf(net) is not None:
            continue
        name, pin = netlist.drivers[net]
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for other_pin, other_net in netlist.cells[name][1].items():
            if (name, other_pin) not in netlist.output_pins:
                stack.append(other_net)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    routed = Netlist(args.routed, directions)

    # Changed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    old_values = Simulation(old)
    new_values = Simulation(new)
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
        elif new_values.of(net) != old_values.of(old_points[point]):
            changed.append(point)
    old_registers = {register_key(name) for name, (master, pins) in old.cells.items()
                     if SEQUENTIAL.match(master)}
    new_register_keys = {register_key(name) for name, (master, pins) in new.cells.items()
                         if SEQUENTIAL.match(master)}
    removed_points = sorted(set(old_points) - set(new_points))
    dropped_keys = sorted({key for kind, key, pin in removed_points})
    for kind, key, pin in removed_points:
        if kind != "pin" or key not in old_registers or key in new_register_keys:
            raise PatchError(f"endpoint {key}/{pin} is only in the released synthesis")

    # Routed counterparts
    routed_registers = {}
    for name, (master, pins) in routed.cells.items():
        if SEQUENTIAL.match(master):
            routed_registers[register_key(name)] = name
    for key in dropped_keys:
        if key not in routed_registers:
            raise PatchError(f"removed register {key} is not in the routed netlist")
    new_registers = {}
    for name, (master, pins) in new.cells.items():
        if SEQUENTIAL.match(master) and register_key(name) not in routed_registers:
            new_registers[register_key(name)] = name

    def routed_pin(point):
        kind, key, pin = point
        if kind == "port":
            return None
        if key in routed_registers:
            return routed_registers[key], pin
        if key in routed.cells:
            return key, pin
        return None

    # Disconnect changed endpoints
    disconnected = []
    changed_ports = []
    for point in changed:
        kind, key, pin = point
        if kind == "port":
            if key not in routed.outputs or key not in routed.drivers:
                raise PatchError(f"changed output port {key} has no driven net in the routed netlist")
            changed_ports.append(key)
            continue
        if key in new_registers:
            continue
        target = routed_pin(point)
        if target is None:
            raise PatchError(f"endpoint {key}/{pin} has no counterpart in the routed netlist")
        if pin == "CLK":
            raise PatchError(f"the clock of {key} changed")
        disconnected.append(target)

    # Dead gates of the routed netlist
    load_count = defaultdict(int)
    for net, loads in routed.loads.items():
        load_count[net] = len(loads)
    for port in routed.outputs:
        load_count[port] += 1
    for name, pin in disconnected:
        load_count[routed.cells[name][1][pin]] -= 1
    removed = set()
    work = set(routed.drivers[net][0] for name, pin in disconnected
               for net in [routed.cells[name][1][pin]] if net in routed.drivers)

    # A changed port leaves its old driver, which may then have no loads
    for port in changed_ports:
        load_count[port] -= 1
        work.add(routed.drivers[port][0])

    # Removed registers give up their data inputs. The clock, scan input and
    # scan enable stay wired, since the chain is closed over the register and
    # the clock and enable trees stay as released.
    dropped = [routed_registers[key] for key in dropped_keys]
    for name in dropped:
        removed.add(name)
        for pin, net in routed.cells[name][1].items():
            if (name, pin) in routed.output_pins or pin in ("CLK", "SI", "SE"):
                continue
            load_count[net] -= 1
            if net in routed.drivers:
                work.add(routed.drivers[net][0])
    while work:
        name = work.pop()
        if name in removed:
            continue
        master, pins = routed.cells[name]
        if SEQUENTIAL.match(master) or not master.endswith(("_L", "_R", "_SL")):
            continue
        outputs = [net for pin, net in pins.items() if (name, pin) in routed.output_pins]
        if not outputs or any(load_count[net] > 0 for net in outputs):
            continue
        removed.add(name)
        for pin, net in pins.items():
            if (name, pin) in routed.output_pins:
                continue
            load_count[net] -= 1
            if load_count[net] == 0 and net in routed.drivers:
                work.add(routed.drivers[net][0])

    # Loads left on a removed register's outputs must be its scan path. The
    # path is followed through buffers and further removed registers to the
    # next kept scan input, which moves to the scan input of the first
    # removed register of the run. Buffers on the way go with the registers.
    disconnected_set = set(disconnected)
    dropped_set = set(dropped)

    def is_buffer(name):
        return CELL_FUNCTION.sub("", routed.cells[name][0]).startswith(("BUF", "HB"))

    def outputs_of(name):
        return [net for pin, net in routed.cells[name][1].items() if (name, pin) in routed.output_pins]

    def scan_source(name):
        net = routed.cells[name][1].get("SI")
        while net in routed.drivers and is_buffer(routed.drivers[net][0]):
            net = routed.cells[routed.drivers[net][0]][1]["A"]
        return routed.drivers.get(net, (None, None))[0]

    bridges = []
    for head in dropped:
        if "SI" not in routed.cells[head][1]:
            raise PatchError(f"removed register {head} is not a scan flop")
        if scan_source(head) in dropped_set:
            continue
        stack = [head]
        while stack:
            name = stack.pop()
            for net in outputs_of(name):
                if net in routed.outputs:
                    raise PatchError(f"scan path of removed register {head} reaches port {net}")
                for load, load_pin in routed.loads[net]:
                    if load in removed and load not in dropped_set:
                        continue
                    if (load, load_pin) in disconnected_set:
                        continue
                    if load in dropped_set and load_pin == "SI":
                        stack.append(load)
                    elif is_buffer(load) and load not in dropped_set:
                        removed.add(load)
                        stack.append(load)
                    elif load_pin == "SI":
                        bridges.append((load, load_pin, head))
                    else:
                        raise PatchError(f"{load}/{load_pin} still reads removed register {name}")

    # Cones to copy from the patched synthesis
    new_names = {}
    for name, (master, pins) in new.cells.items():
        new_names[register_key(name) if SEQUENTIAL.match(master) else name] = name
    roots = []
    for point in changed:
        kind, key, pin = point
        if kind == "port":
            if Signatures(new).leaf(key) is not None:
                raise PatchError(f"changed port {key} is driven by a leaf, not by a gate")
            roots.append(key)
            continue
        if pin == "CLK":
            continue
        roots.append(new.cells[new_names[key]][1][pin])
    copied = cone(new, roots)

    # Names in the routed database
    new_net_names = {}
    signatures = Signatures(new)

    def routed_net(net):
        """Net of the routed design for a net of the patched synthesis."""
        if net in changed_ports:
            return ("port", net)
        leaf = signatures.leaf(net)
        if leaf is None or (leaf[0] == "register" and leaf[1] in new_registers):
            if net not in new_net_names:
                new_net_names[net] = f"{args.prefix}_net_{len(new_net_names)}"
            return ("new", new_net_names[net])
        kind = leaf[0]
        if kind == "const":
            raise PatchError(f"constant {net} outside a tie cell")
        if kind == "port":
            return ("port", net)
        if kind == "register":
            return ("pin", routed_registers[leaf[1]], leaf[2])
        if kind == "macro":
            if leaf[1] not in routed.cells:
                raise PatchError(f"macro {leaf[1]} is not in the routed netlist")
            return ("pin", leaf[1], leaf[2])
        raise PatchError(f"net {net} is undriven in the patched synthesis")

    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(sorted(copied))}

    def tcl_name(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_net(reference):
        if reference[0] == "new":
            return f"new {reference[1]}"
        if reference[0] == "port":
            return f"port {{{reference[1]}}}"
        return f"pin {tcl_name(reference[1])} {reference[2]}"

    lines = ["# generated by scripts/eco/netlist_patch.py; do not edit", ""]
    lines.append("# Scan chains closed over removed registers")
    for load, load_pin, name in sorted(bridges):
        lines.append(f"eco_connect {tcl_name(load)} {load_pin} pin {tcl_name(name)} SI")
    lines.append("")
    lines.append("# Changed ports, whose other loads move off the port's net")
    for port in sorted(changed_ports):
        lines.append(f"eco_split_port {tcl_name(port)}")
    lines.append("")
    lines.append("# Removed registers and gates left without loads")
    for name in sorted(removed):
        lines.append(f"eco_remove {tcl_name(name)}")
    lines.append("")
    lines.append("# Changed endpoints")
    for name, pin in sorted(disconnected):
        lines.append(f"eco_disconnect {tcl_name(name)} {pin}")
    lines.append("")
    lines.append("# New registers, clocked like the named register")
    clock_reference = {}
    registers_by_clock = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if SEQUENTIAL.match(master) and register_key(name) in routed_registers:
            registers_by_clock[pins.get("CLK")].append(register_key(name))
    def reached_registers(name):
        """Released registers fed by a new register, through gates and new registers."""
        reached = set()
        seen = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            for pin, net in new.cells[current][1].items():
                if (current, pin) not in new.output_pins:
                    continue
                for load, load_pin in new.loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if not SEQUENTIAL.match(new.cells[load][0]):
                        stack.append(load)
                    elif register_key(load) in routed_registers:
                        reached.add(register_key(load))
                    else:
                        stack.append(load)
        return reached

    # A new register takes the clock of a released one of its own module, or
    # else of one that it feeds, so that it is placed and clocked beside it.
    for key, name in sorted(new_registers.items()):
        master, pins = new.cells[name]
        prefix = key.rsplit(".", 1)[0]
        fed = reached_registers(name)
        candidates = sorted(registers_by_clock[pins.get("CLK")],
                            key=lambda k: (not k.startswith(prefix), k not in fed, k))
        if not candidates:
            raise PatchError(f"no routed register shares the clock of {key}")
        clock_reference[key] = routed_registers[candidates[0]]
        scan_master = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)
        lines.append(f"eco_register {tcl_name(name)} {scan_master} {tcl_name(clock_reference[key])}")
    lines.append("")
    lines.append("# Cells of the new cones")
    for name in sorted(copied):
        lines.append(f"eco_cell {cell_names[name]} {new.cells[name][0]}")
    lines.append("")
    lines.append("# Connections")
    for name in sorted(copied):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {cell_names[name]} {pin} {tcl_net(routed_net(net))}")
    for key, name in sorted(new_registers.items()):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_net(routed_net(net))}")
    for point in changed:
        kind, key, pin = point
        if kind == "port" or key in new_registers or pin == "CLK":
            continue
        name = new_names[key]
        target = routed_pin(point)
        net = new.cells[name][1][pin]
        lines.append(f"eco_connect {tcl_name(target[0])} {pin} {tcl_net(routed_net(net))}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    counts = defaultdict(int)
    for point in changed:
        counts[point[1].rsplit("[", 1)[0]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed endpoints   {len(changed)}\n")
        report.write(f"new registers       {len(new_registers)}\n")
        report.write(f"disconnected pins   {len(disconnected)}\n")
        report.write(f"removed registers   {len(dropped)}\n")
        report.write(f"changed ports       {len(changed_ports)}\n")
        report.write(f"removed cells       {len(removed)}\n")
        report.write(f"copied cells        {len(copied)}\n")
        report.write(f"new nets            {len(new_net_names)}\n")
        report.write("\nchanged endpoints by register\n")
        for name, count in sorted(counts.items()):
            report.write(f"  {name:48s} {count}\n")
        report.write("\nremoved cells\n")
        for name in sorted(removed):
            report.write(f"  {name} {routed.cells[name][0]}\n")
    print(open(args.report).read().split("\nremoved cells")[0])


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"netlist_patch: {error}", file=sys.stderr)
        sys.exit(1)
