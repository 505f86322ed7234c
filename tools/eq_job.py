#!/usr/bin/env python3
# ============================================================================
# eq_job.py : eqcheck netlist copy and job file
# ============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

PHYSICAL_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def fail(message):
    print(f"eq_job: {message}", file=sys.stderr)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ============================================================================
# Libraries
# ============================================================================
# The same SS views that synthesis reads, LVT first, macros last
def liberty_files(platform, macros):
    nldm = Path(platform).resolve() / "lib" / "NLDM"
    files = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(nldm.glob(f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if not matches:
                fail(f"no {family} {threshold} SS Liberty in {nldm}")
            files.append(matches[0])
    for macro in macros:
        view = nldm / f"{macro}.lib"
        if not view.exists():
            fail(f"no Liberty for {macro} in {nldm}")
        files.append(view)
    return [str(file) for file in files]


# ============================================================================
# Netlist copy
# ============================================================================
# The copy loses the removed output ports, which become plain wires so that
# their drivers still have a net, and the fill, decap and tap cells, which
# have no pins and no Liberty view.
def copy_netlist(source, target, top, removed_ports):
    text = Path(source).read_text()

    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in removed_ports if name not in ports]
    if missing:
        fail(f"{source} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in removed_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in removed_ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {name} in {source}")

    lines = text.splitlines(keepends=True)
    kept_lines = [line for line in lines if not PHYSICAL_CELL.match(line)]
    Path(target).write_text("".join(kept_lines))
    return len(lines) - len(kept_lines)


# ============================================================================
# Job file
# ============================================================================
# An x that the reference writes for a case without a default may take any
# value in the netlist, so such findings switch the reference's x to don't
# care instead of asking the netlist to match every value of it.
def reference_has_x(findings):
    kinds = {line.split()[0] for line in Path(findings).read_text().splitlines() if line.strip()}
    return sorted(kinds.intersection(X_FINDINGS))


def write_job(arguments, libraries, x_kinds):
    netlist_copy = os.path.relpath(arguments.netlist_copy, Path(arguments.job).parent)
    lines = [
        "input_paths:",
        f"  - ['{arguments.reference}', '{arguments.reference}.boxes']",
        f"  - ['{netlist_copy}', '{arguments.reference}.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if x_kinds else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.constant:
        constants = ", ".join(f"{name}: 0" for name in arguments.constant)
        lines.append(f"constants: {{{constants}}}")
    if arguments.reset:
        resets = ", ".join(f"{name}: 0" for name in arguments.reset)
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")
        lines.append("unset_registers: chosen_after_reset")
    if arguments.hints:
        lines.append(f"hints: {quoted(str(Path(hint).resolve()) for hint in arguments.hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]
    Path(arguments.job).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("--job", required=True)
    arguments = parser.parse_args()

    if not arguments.clock:
        fail("no clock given")
    libraries = liberty_files(arguments.platform, arguments.macro)
    x_kinds = reference_has_x(arguments.findings)
    removed = copy_netlist(arguments.netlist, arguments.netlist_copy, arguments.top, arguments.remove_port)
    write_job(arguments, libraries, x_kinds)

    print(f"eq_job: {arguments.top} netlist copy without {' '.join(arguments.remove_port) or 'no port'}, "
          f"{removed} fill, decap and tap cells dropped")
    if x_kinds:
        print(f"eq_job: the reference has {', '.join(x_kinds)} findings, so its x is don't care")


if __name__ == "__main__":
    main()
