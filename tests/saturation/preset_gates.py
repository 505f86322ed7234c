#!/usr/bin/env python3
# ============================================================================
# preset_gates.py : CYCLES preset routines for a netlist run
# ============================================================================
"""Usage: preset_gates.py --top MODULE --out DIR --cells DIR NETLIST...

Finds the 32 flops of the CYCLES counter in the top's netlist and writes into
DIR the preset routines that the saturation bench includes
(cycles_register.svh), and the kit's cell models for every threshold voltage. Exits 1 when a bit has no flop, or a
flop no cell model with a delayed data net.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from scan_chains import TraceError, physical_cells, read_netlists, write_cell_models

COUNTER = re.compile(r"^\\?u_ring\.u_regs\.cycles\[(\d+)\]")
BITS = 32
BENCH_DUT = "bench.dut"


class PresetError(Exception):
    pass


# ============================================================================
# Counter flops
# ============================================================================
def counter_flops(top):
    """Instance, cell and output pin of each counter bit."""
    flops = {}
    for cell, name, pins in top.instances:
        found = COUNTER.match(name)
        if not found or cell == "assign":
            continue
        bit = int(found.group(1))
        if bit in flops:
            raise PresetError(f"two flops for bit {bit}: {flops[bit][0]} and {name}")
        outputs = [pin for pin in ("Q", "QN") if pins.get(pin, "").strip()]
        if "D" not in pins or len(outputs) != 1:
            raise PresetError(f"{name} ({cell}) has no D pin or not exactly one of Q and QN connected")
        flops[bit] = (name, cell, outputs[0])
    missing = [bit for bit in range(BITS) if bit not in flops]
    if missing or len(flops) != BITS:
        raise PresetError(f"counter bits without a flop: {missing}, {len(flops)} flops found")
    return flops


def check_models(flops, cells_path):
    """Every counter cell's model must capture D through its delayed_D net."""
    text = open(cells_path).read()
    for name, cell, output in flops.values():
        body = re.search(rf"\bmodule\s+{cell}\s*\((.*?)\bendmodule\b", text, re.S)
        if not body:
            raise PresetError(f"no model for {cell} of {name}")
        ports = body.group(1).split(")")[0]
        if not re.search(r"\bdelayed_D\b", body.group(1)) or output not in re.split(r"[\s,]+", ports):
            raise PresetError(f"model of {cell} has no delayed_D net or no {output} port")


# ============================================================================
# Preset routines
# ============================================================================
def path(name):
    escaped = name if name.startswith("\\") else "\\" + name
    return f"{BENCH_DUT}.{escaped} "


def write_register(path_out, flops):
    lines = [
        "// " + "=" * 76,
        "// cycles_register.svh : CYCLES preset on the counter flops of a netlist",
        "// " + "=" * 76,
        "",
        "  logic [31:0] preset;",
        "",
        "  // Each flop's data net inside its cell model is forced across one",
        "  // rising edge, so the cell stores the bit through its own function.",
        "  task automatic load_before_edge(input logic [31:0] value);",
        "    preset = value;",
    ]
    for bit in range(BITS):
        lines.append(f"    force {path(flops[bit][0])}.delayed_D = preset[{bit}];")
    lines += ["  endtask", "", "  task automatic load_after_edge(input logic [31:0] value);"]
    for bit in range(BITS):
        lines.append(f"    release {path(flops[bit][0])}.delayed_D;")
    lines += ["  endtask", "", "  function automatic logic [31:0] stored();", "    logic [31:0] value;", ""]
    for bit in range(BITS):
        name, _, output = flops[bit]
        invert = "~" if output == "QN" else ""
        lines.append(f"    value[{bit}] = {invert}{path(name)}.{output};")
    lines += ["    return value;", "  endfunction", ""]
    open(path_out, "w").write("\n".join(lines))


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
            raise PresetError(f"no module {options.top} in the netlists")
        flops = counter_flops(modules[options.top])
        os.makedirs(options.out, exist_ok=True)
        cells = os.path.join(options.out, "cells.v")
        defined = write_cell_models(options.cells, cells)
        physical_cells(modules, defined, cells)
        check_models(flops, cells)
        write_register(os.path.join(options.out, "cycles_register.svh"), flops)
    except (OSError, TraceError, PresetError) as error:
        print(f"error: {error}")
        return 1

    kinds = sorted({(cell, output) for _, cell, output in flops.values()})
    print(f"counter flops={len(flops)} cells={' '.join(f'{cell}/{output}' for cell, output in kinds)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
