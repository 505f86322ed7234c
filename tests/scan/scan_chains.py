#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and write the shift bench inputs
# ============================================================================
"""Usage: scan_chains.py --top MODULE --out DIR --cells DIR NETLIST...

Traces every chain from scan_in[i] to scan_out[i] through scan flops (SI to
QN), buffers, inverters and lower modules, and writes into DIR the chain
table, a wrapper module scan_dut, and the kit's cell models for every
threshold voltage. A module that no netlist defines is a black box: a chain
that enters its scan_in[k] must leave the top through repeaters from its
scan_out[k], and is reported as a link, not shifted. Exits 1 when a chain
cannot be traced.
"""

import argparse
import glob
import os
import re
import sys

INVERTING = re.compile(r"^INV")
REPEATER = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_PORTS = ("clk", "ring_clk")
HIGH_PORTS = ("rst_n", "ring_rst_n", "test_mode")


class TraceError(Exception):
    pass


# ============================================================================
# Netlist reading
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.sinks = {}
        self.drivers_of_output = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(expression, module):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        return [f"const{bit}" for bit in constant.group(2).replace("_", "")]
    name = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not name:
        raise TraceError(f"{module.name}: cannot read connection {expression}")
    base, high, low = name.group(1), name.group(2), name.group(3)
    if high is not None and low is None:
        return [f"{base}[{high}]"]
    if high is not None:
        step = -1 if int(high) >= int(low) else 1
        return [f"{base}[{i}]" for i in range(int(high), int(low) + step, step)]
    if base in module.ranges:
        msb, lsb = module.ranges[base]
        step = -1 if msb >= lsb else 1
        return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
    return [base]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(found.group(1))
            module.ports = [port.strip() for port in found.group(2).split(",") if port.strip()]
            statements = found.group(3).split(";")
            for statement in statements:
                declaration = re.match(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declaration:
                    for name in declaration.group(4).split(","):
                        name = name.strip()
                        if not name:
                            continue
                        if declaration.group(2) is not None:
                            module.ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
                        if declaration.group(1) != "wire":
                            module.directions[name] = declaration.group(1)
                    continue
                alias = re.match(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
                if alias:
                    module.instances.append(("assign", "assign", {"Y": alias.group(1), "A": alias.group(2)}))
                    continue
                instance = re.match(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                                    statement, re.S)
                if instance:
                    pins = {}
                    for connection in split_top_level(instance.group(3)):
                        pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                        if pin:
                            pins[pin.group(1)] = pin.group(2)
                    module.instances.append((instance.group(1), instance.group(2).strip(), pins))
            modules[module.name] = module
    return modules


def index_sinks(module, modules):
    """Net bit -> (instance, pin bit) of every chain element's input."""
    for cell, name, pins in module.instances:
        if cell == "assign":
            for sink, source in zip(expand(pins["A"], module), expand(pins["Y"], module)):
                module.sinks.setdefault(sink, []).append(("alias", name, source))
            continue
        for pin, connection in pins.items():
            bits = expand(connection, module)
            # A black box has no port declarations, so its scan buses are
            # taken as [N-1:0], the order the netlist writes them in.
            if cell not in modules and not KIT_CELL.search(cell) and cell != "assign":
                if pin == "scan_in":
                    for position, net in enumerate(bits):
                        port_bit = f"scan_in[{len(bits) - 1 - position}]"
                        module.sinks.setdefault(net, []).append(("blackbox", (cell, name, pins), port_bit))
                continue
            if cell in modules:
                child = modules[cell]
                if child.directions.get(pin) != "input":
                    continue
                port_bits = expand(pin, child)
                for net, port_bit in zip(bits, port_bits):
                    module.sinks.setdefault(net, []).append(("module", (cell, name, pins), port_bit))
            elif (SCAN_FLOP.match(cell) and pin == "SI") or \
                 ((REPEATER.match(cell) or INVERTING.match(cell)) and pin == "A"):
                for net in bits:
                    module.sinks.setdefault(net, []).append(("cell", (cell, name, pins), pin))


# ============================================================================
# Chain tracing
# ============================================================================
def successors(module, net, outputs):
    """Chain elements reached from a net through repeaters and aliases."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", None, net, inversions))
        for kind, element, pin in module.sinks.get(net, []):
            if kind == "alias":
                queue.append((pin, inversions))
            elif kind in ("module", "blackbox"):
                if pin.startswith("scan_in"):
                    found.append((kind, element, pin, inversions))
            elif SCAN_FLOP.match(element[0]):
                found.append(("flop", element, pin, inversions))
            else:
                extra = 1 if INVERTING.match(element[0]) else 0
                for out in expand(element[2].get("Y", ""), module):
                    queue.append((out, inversions + extra))
    return found


def trace(modules, module, start_bit, memo, depth=0):
    """Follow one chain from an input port bit to a scan output port bit."""
    key = (module.name, start_bit)
    if key in memo:
        return memo[key]
    if depth > 16:
        raise TraceError(f"hierarchy too deep at {module.name}")
    outputs = {bit for port, direction in module.directions.items()
               if direction == "output" and port.startswith("scan_out")
               for bit in expand(port, module)}
    net, length, inversions, visited, links = start_bit, 0, 0, set(), []
    while True:
        if net in visited:
            raise TraceError(f"{module.name}: loop at {net}")
        visited.add(net)
        found = successors(module, net, outputs)
        if len(found) != 1:
            raise TraceError(f"{module.name}: chain from {start_bit} reaches {len(found)} "
                             f"elements from {net} after {length} flops")
        kind, element, pin, extra = found[0]
        inversions += extra
        if kind == "port":
            memo[key] = (length, inversions, pin, links)
            return memo[key]
        cell, name, pins = element
        if kind == "blackbox":
            index = int(re.search(r"\[(\d+)\]$", pin).group(1))
            out_bits = expand(pins.get("scan_out", ""), module)
            if not out_bits:
                raise TraceError(f"{module.name}: black box {name} has no scan_out connection")
            links.append(f"{name}.{pin}")
            net = out_bits[len(out_bits) - 1 - index]
            continue
        if kind == "module":
            child = modules[cell]
            child_length, child_inversions, out_bit, child_links = trace(modules, child, pin, memo, depth + 1)
            length += child_length
            inversions += child_inversions
            links += child_links
            out_port = re.sub(r"\[\d+\]$", "", out_bit)
            position = expand(out_port, child).index(out_bit)
            net = expand(pins[out_port], module)[position]
            continue
        length += 1
        inversions += 1
        outputs_of_flop = expand(pins.get("QN", ""), module)
        if len(outputs_of_flop) != 1:
            raise TraceError(f"{module.name}: scan flop {name} has no QN net")
        net = outputs_of_flop[0]


# ============================================================================
# Bench inputs
# ============================================================================
def write_wrapper(path, top, chain_count, shifted, stubs):
    """Bench port j drives chain shifted[j]; chains left out shift zeros."""
    lines = ["module scan_dut (", "  input  logic shift_clk,", "  input  logic scan_en,",
             f"  input  logic [{len(shifted) - 1}:0] scan_in,",
             f"  output logic [{len(shifted) - 1}:0] scan_out", ");", "",
             f"  logic [{chain_count - 1}:0] top_scan_in;",
             f"  logic [{chain_count - 1}:0] top_scan_out;", ""]
    for chain in range(chain_count):
        source = f"scan_in[{shifted.index(chain)}]" if chain in shifted else "1'b0"
        lines.append(f"  assign top_scan_in[{chain}] = {source};")
    for position, chain in enumerate(shifted):
        lines.append(f"  assign scan_out[{position}] = top_scan_out[{chain}];")
    lines.append("")
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}(top_{port})")
        elif port == "scan_en":
            connections.append(f".{port}({port})")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(shift_clk)")
        elif direction == "input":
            value = "1'b1" if port in HIGH_PORTS else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} u_dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", "", "endmodule", ""]

    # Black boxes become empty modules whose ports are all inputs, so that
    # what they would drive in the top stays unknown.
    for cell, widths in sorted(stubs.items()):
        lines.append(f"module {cell} (")
        lines.append(",\n".join(f"  input logic [{width - 1}:0] {port}" for port, width in sorted(widths.items())))
        lines += [");", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def black_boxes(modules):
    """Port widths of every undefined module, from its connections."""
    stubs = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell == "assign" or cell in modules or KIT_CELL.search(cell):
                continue
            widths = stubs.setdefault(cell, {})
            for pin, connection in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(expand(connection, module)))
    return stubs


def write_cell_models(source_dir, path):
    """The kit's models for RVT, renamed for LVT and SLVT, primitives once."""
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise TraceError(f"no cell models in {source_dir}")
    primitives, modules = {}, []
    for source in sources:
        text = open(source).read()
        for found in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(found.group(1), found.group(0))
        modules += [found.group(0) for found in re.finditer(r"\bmodule\s+\w+.*?\bendmodule\b", text, re.S)]
    defined = set()
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for tag in ("R", "L", "SL"):
            for text in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
                defined.add(re.match(r"module\s+(\w+)", renamed).group(1))
                out.write(renamed + "\n")
    return defined


def physical_cells(modules, defined, path):
    """Empty modules for fill, decap and tap cells, which have no model."""
    missing = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if KIT_CELL.search(cell) and cell not in defined:
                missing.setdefault(cell, set()).update(pins)
    connected = sorted(cell for cell, pins in missing.items() if pins)
    if connected:
        raise TraceError(f"no cell model for {' '.join(connected[:5])}")
    with open(path, "a") as out:
        for cell in sorted(missing):
            out.write(f"module {cell} ();\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise TraceError(f"no module {options.top} in the netlists")
        for module in modules.values():
            index_sinks(module, modules)
        top = modules[options.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise TraceError(f"{options.top} has no scan_in and scan_out buses")
        chain_count = len(expand("scan_in", top))
        memo, table, linked = {}, {}, {}
        for chain in range(chain_count):
            length, inversions, end, links = trace(modules, top, f"scan_in[{chain}]", memo)
            if end != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {end}")
            if links:
                if length != 0 or len(links) != 1:
                    raise TraceError(f"chain {chain} mixes top flops or several blocks with {' '.join(links)}")
                linked[chain] = (links[0], inversions % 2)
                continue
            if length == 0:
                raise TraceError(f"chain {chain} holds no scan flop")
            table[chain] = (length, inversions % 2)
        if not table:
            raise TraceError("no chain to shift outside black boxes")
        shifted = sorted(table)
        os.makedirs(options.out, exist_ok=True)
        with open(os.path.join(options.out, "chains.hex"), "w") as out:
            for chain in shifted:
                length, parity = table[chain]
                out.write(f"{length:06x}{parity:02x}\n")
        write_wrapper(os.path.join(options.out, "scan_dut.sv"), top, chain_count, shifted, black_boxes(modules))
        defined = write_cell_models(options.cells, os.path.join(options.out, "cells.v"))
        physical_cells(modules, defined, os.path.join(options.out, "cells.v"))
    except (OSError, TraceError) as error:
        print(f"error: {error}")
        return 1

    for chain in range(chain_count):
        if chain in linked:
            link, parity = linked[chain]
            print(f"chain {chain:2d}: link to {link} and back, {'inverting' if parity else 'non-inverting'}")
        else:
            length, parity = table[chain]
            print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if parity else 'non-inverting'}")
    print(f"links={len(linked)} shifted={' '.join(str(chain) for chain in shifted)}")
    print(f"chains={len(shifted)} longest={max(length for length, _ in table.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
