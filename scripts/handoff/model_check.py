#!/usr/bin/env python3
# ============================================================================
# model_check.py : timing view against its level's timing and budgets
# ============================================================================
import argparse
import math
import os
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

SETUP_TYPES = {"setup_rising": "setup", "recovery_rising": "setup",
               "hold_rising": "hold", "removal_rising": "hold"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
QUANTITIES = ("setup", "hold", "output_max", "output_min")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Level timing
# ----------------------------------------------------------------------------
def read_timing(path):
    header = {}
    clocks = {}
    ports = {}
    rows = []
    complete = False
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if complete:
                raise CheckError(f"{path} goes on after its end line")
            if fields[0] == "end":
                complete = True
            elif fields[0] in ("level", "corner", "mode"):
                header[fields[0]] = fields[1]
            elif fields[0] == "clock":
                clocks[fields[1]] = fields[2]
            elif fields[0] == "port":
                if len(fields) < 3 or len(fields) != {"input": 6, "output": 5}.get(fields[2]):
                    raise CheckError(f"{path} has an unreadable port line: {line.strip()[:60]!r}")
                ports[fields[1]] = {"direction": fields[2], "clock": fields[3] == "1",
                                    "values": [float(value) for value in fields[4:]]}
            elif fields[0] == "path":
                (_, kind, port, transition, side, launch, launch_edge, capture, role, endpoint,
                 start, arrival, clock_delay, margin, crpr, slack) = fields
                rows.append({"kind": kind, "port": port, "transition": transition, "side": side,
                             "launch": launch, "launch_edge": float(launch_edge), "capture": capture,
                             "role": role, "endpoint": endpoint, "start": float(start),
                             "arrival": float(arrival), "clock_delay": float(clock_delay),
                             "margin": float(margin), "crpr": float(crpr), "slack": float(slack)})
            else:
                raise CheckError(f"{path} has an unreadable line: {line.strip()[:60]!r}")
    if not complete:
        raise CheckError(f"{path} is cut short, it has no end line")
    if not ports:
        raise CheckError(f"{path} lists no ports")
    return header, clocks, ports, rows


def level_values(clocks, ports, rows):
    """{(port, quantity, clock port, transition): {value, margin, crpr, ...}} from
    the path ends, each the worst over the ends of that port."""
    found = {}
    underated = {}
    unknown = []

    def keep(key, value, margin, crpr, larger):
        entry = found.get(key)
        if entry is None:
            found[key] = {"value": value, "margin": margin, "crpr": crpr}
            return
        if (value > entry["value"]) == larger and value != entry["value"]:
            entry["value"] = value
        entry["margin"] = min(entry["margin"], margin)
        entry["crpr"] = max(entry["crpr"], crpr)

    unclocked = []
    for row in rows:
        crpr = abs(row["crpr"])
        margin = row["slack"] - crpr
        if row["kind"] == "input":
            clock_port = clocks.get(row["capture"])
            data = row["arrival"] - row["start"]
            # A bound with no capture clock ends at a plain pin, which no
            # check of a timing view can stand for.
            if row["role"] == "path_delay" and row["capture"] == "-":
                unclocked.append(row)
                continue
            if row["role"] == "path_delay":
                row["role"] = "setup" if row["side"] == "max" else "hold"
            if row["role"] in ("setup", "recovery"):
                value = data - row["clock_delay"] + row["margin"]
                keep((row["port"], "setup", clock_port, row["transition"]), value, margin, crpr, True)
            elif row["role"] in ("hold", "removal"):
                value = row["clock_delay"] - data + row["margin"]
                keep((row["port"], "hold", clock_port, row["transition"]), value, margin, crpr, True)
            else:
                unknown.append(f"{row['port']} {row['transition']} {row['side']}: {row['role']} end at {row['endpoint']}")
        elif row["kind"] in ("output", "output_underated"):
            if row["role"] != "output":
                unknown.append(f"{row['port']} {row['transition']} {row['side']}: {row['role']} end")
                continue
            clock_port = clocks.get(row["launch"])
            quantity = "output_max" if row["side"] == "max" else "output_min"
            value = row["arrival"] - row["launch_edge"]
            key = (row["port"], quantity, clock_port, row["transition"])
            if row["kind"] == "output":
                keep(key, value, margin, crpr, row["side"] == "max")
            else:
                previous = underated.get(key)
                if previous is None or (value > previous) == (row["side"] == "max"):
                    underated[key] = value
    for key, value in underated.items():
        if key in found:
            found[key]["derated"] = found[key]["value"]
            found[key]["value"] = value
    return found, unknown, unclocked


# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
def model_values(library_path, module, clocks, ports, false_arcs=()):
    library = liberty.read(library_path)
    cells = [cell for cell in library.children("cell") if cell.name == module]
    if len(cells) != 1:
        raise CheckError(f"{library_path} has no cell {module}")
    templates = liberty.templates(library)
    pins = liberty.cell_pins(cells[0])
    clock_ports = set(clocks.values())

    def slew(port, transition):
        if port not in ports or ports[port]["direction"] != "input":
            raise CheckError(f"pin {port} is no input of the level")
        return ports[port]["values"][0 if transition == "rise" else 1]

    found = {}
    bends = []
    unsupported = []
    skipped = 0
    excluded = []
    for name, pin in sorted(pins.items()):
        groups = pin.children("timing")
        edges = defaultdict(list)
        for timing in groups:
            kind = timing.attribute("timing_type", "combinational")
            related = timing.attribute("related_pin")
            if kind in CLOCK_TYPES:
                skipped += 1
            elif kind in SETUP_TYPES:
                if related not in clock_ports:
                    unsupported.append(f"{name}: {kind} to {related}, which is no clock port")
                    continue
                for transition in ("rise", "fall"):
                    table = timing.children(f"{transition}_constraint")
                    if not table:
                        continue
                    point = {"related_pin_transition": slew(related, "rise"),
                             "constrained_pin_transition": slew(name, transition)}
                    value = liberty.Table(table[0], templates).lookup(point)
                    key = (name, SETUP_TYPES[kind], related, transition)
                    found[key] = max(found.get(key, -math.inf), value)
            elif kind in OUTPUT_TYPES:
                edges[related].append(timing)
            elif kind == "combinational" and f"{related}:{name}" in false_arcs:
                excluded.append(f"{related} to {name}")
            else:
                unsupported.append(f"{name}: {kind} arc from {related}")
        for related, timings in edges.items():
            if related not in clock_ports:
                unsupported.append(f"{name}: rising_edge from {related}, which is no clock port")
                continue
            if name not in ports or ports[name]["direction"] != "output":
                raise CheckError(f"pin {name} is no output of the level")
            # The view writes its early arcs in the groups with an sdf_cond.
            # A lone group serves both sides.
            early = [timing for timing in timings if timing.attribute("sdf_cond")]
            late = [timing for timing in timings if not timing.attribute("sdf_cond")]
            load = float(pin.attribute("capacitance", "0")) + ports[name]["values"][0]
            for quantity, chosen in (("output_max", late or early), ("output_min", early or late)):
                for transition in ("rise", "fall"):
                    point = {"input_net_transition": slew(related, "rise"),
                             "total_output_net_capacitance": load}
                    values = []
                    for timing in chosen:
                        table = timing.children(f"cell_{transition}")
                        if table:
                            table = liberty.Table(table[0], templates)
                            values.append(table.lookup(point))
                            bends.append(table.bend("total_output_net_capacitance", point))
                    if values:
                        pick = max if quantity == "output_max" else min
                        found[(name, quantity, related, transition)] = pick(values)
    return found, unsupported, skipped, max(bends, default=0.0), set(pins), sorted(set(excluded))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(model, level):
    rows = []
    sides = {(port, clock_port): set() for port, _, clock_port, _ in level}
    for port, quantity, clock_port, _ in level:
        sides[(port, clock_port)].add(quantity)
    for key in sorted(set(model) | set(level)):
        port, quantity, clock_port, transition = key
        row = {"port": port, "quantity": quantity, "clock": clock_port, "transition": transition,
               "model": model.get(key), "level": None, "mismatch": None,
               "level_margin": None, "model_margin": None, "crpr": None, "note": "", "exempt": False}
        entry = level.get(key)
        if entry is not None:
            row["level"] = entry["value"]
            row["level_margin"] = entry["margin"]
            row["crpr"] = entry["crpr"]
        if row["model"] is None:
            row["note"] = "no arc in the model"
        elif entry is None:
            # The view is written without the level's exceptions. A check
            # whose other side the level does time is one of them (a false
            # path on one side), and the view is only stricter there.
            other = {"setup": "hold", "hold": "setup"}.get(quantity)
            if other and other in sides.get((port, clock_port), set()):
                row["exempt"] = True
            else:
                row["note"] = "no path in the level"
        else:
            difference = row["model"] - row["level"]
            row["mismatch"] = abs(difference)
            # Budget margins: the model takes the level's place at the port.
            # Clock-to-output values get the level's own derate first.
            if quantity == "output_max":
                scale = entry["derated"] / entry["value"] if entry.get("derated") and entry["value"] else 1.0
                row["model_margin"] = entry["margin"] - difference * scale
            elif quantity == "output_min":
                scale = entry["derated"] / entry["value"] if entry.get("derated") and entry["value"] else 1.0
                row["model_margin"] = entry["margin"] + difference * scale
            else:
                row["model_margin"] = entry["margin"] - difference
        rows.append(row)
    return rows


def signed(value):
    return "-" if value is None else f"{value:+.2f}"


def plain(value):
    return "-" if value is None else f"{value:.2f}"


def write_report(path, rows):
    with open(path, "w") as report:
        report.write("port\ttransition\tquantity\tclock\tmodel_ps\tlevel_ps\tmismatch_ps"
                     "\tmodel_margin_ps\tlevel_margin_ps\tcrpr_ps\tnote\n")
        for row in rows:
            report.write("\t".join([row["port"], row["transition"], row["quantity"], row["clock"] or "-",
                                    plain(row["model"]), plain(row["level"]), plain(row["mismatch"]),
                                    signed(row["model_margin"]), signed(row["level_margin"]),
                                    plain(row["crpr"]),
                                    row["note"] or ("exempt in the level" if row["exempt"] else "")]) + "\n")


def worst(rows, field, pick):
    candidates = [row for row in rows if row[field] is not None]
    return pick(candidates, key=lambda row: row[field]) if candidates else None


def report_comparison(arguments, rows, problems, skipped, unclocked, bend):
    name = f"handoff_model_{arguments.level}_{arguments.mode}_{arguments.corner}"
    tolerance = f"{arguments.tolerance:g}"
    problems = problems + [f"{row['port']} {row['transition']} {row['quantity']}: {row['note']}"
                           for row in rows if row["note"]]
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... {len(problems) - 20} more in {arguments.report}")

    compared = [row for row in rows if row["mismatch"] is not None]
    figures = []
    for quantity in QUANTITIES:
        chosen = worst([row for row in compared if row["quantity"] == quantity], "mismatch", max)
        figures.append(f"{quantity} {plain(chosen['mismatch']) if chosen else '-'}")
    largest = worst(compared, "mismatch", max)
    budgeted = [row for row in compared if row["port"] not in arguments.free_ports]
    inputs = [row for row in budgeted if row["quantity"] in ("setup", "hold")]
    outputs = [row for row in budgeted if row["quantity"] in ("output_max", "output_min")]
    exempt = sum(1 for row in rows if row["exempt"])
    budget = []
    for label, group in (("in", inputs), ("out", outputs)):
        model_worst = worst(group, "model_margin", min)
        level_worst = worst(group, "level_margin", min)
        port = model_worst["port"] if model_worst else "-"
        budget.append(f"budget_{label} {signed(model_worst and model_worst['model_margin'])}"
                      f"/{signed(level_worst and level_worst['level_margin'])} ({port})")
    crpr = worst(compared, "crpr", max)
    where = (f"{largest['port']} {largest['transition']} {largest['quantity']}" if largest else "-")
    print(f"MODEL {arguments.level} {arguments.mode} {arguments.corner} values {len(compared)} {' '.join(figures)} "
          f"{' '.join(budget)} crpr {plain(crpr and crpr['crpr'])} bend {bend:.2f} "
          f"clock_arcs {skipped} unclocked_ends {unclocked} exempt {exempt} worst {plain(largest and largest['mismatch'])} ({where})")

    if problems or not compared:
        figure = plain(largest['mismatch']) if largest else "no-values"
        print(f"CHECK {name} FAIL {figure} {tolerance}")
        return False
    verdict = "PASS" if largest["mismatch"] <= arguments.tolerance else "FAIL"
    print(f"CHECK {name} {verdict} {largest['mismatch']:.2f} {tolerance}")
    return verdict == "PASS"


# ----------------------------------------------------------------------------
# Budget margins
# ----------------------------------------------------------------------------
# The level above times the view without reconvergence credit, so the margin
# of an arc is the level's own margin less its credit, moved by the arc's
# difference from the level, as in the comparison. Each mode's view is judged
# against the level's timing in that mode. An arc without a path in the mode,
# or a path without an arc, has no margin and is listed as not judged. An arc
# with more margin through the view than the level has in the mode is listed
# as optimistic.
def judge(rows, unclocked, ports, clock_ports, free_ports, mode, tolerance):
    entries = []
    for row in rows:
        entry = {key: row[key] for key in ("port", "transition", "quantity", "clock", "model", "level", "crpr")}
        entry.update(margin=None, level_margin=row["level_margin"], verdict="unjudged", note="")
        if row["port"] in free_ports:
            entry["verdict"] = "free"
            entry["note"] = "left out of the func budgets"
        elif row["model"] is None:
            entry["note"] = f"path in the {mode} timing of the level without an arc in the view"
        elif row["exempt"]:
            entry["note"] = f"no path on this side in the {mode} timing of the level, the other side is timed"
        elif row["level"] is None:
            entry["note"] = f"arc of the view without a path in the {mode} timing of the level"
        else:
            entry["margin"] = row["model_margin"]
            entry["verdict"] = "pass" if entry["margin"] >= 0 else "FAIL"
            if entry["margin"] - entry["level_margin"] > tolerance:
                entry["note"] = "optimistic, more margin than the level's own"
        entries.append(entry)

    for row in unclocked:
        entries.append({"port": row["port"], "transition": row["transition"],
                        "quantity": "setup" if row["side"] == "max" else "hold", "clock": None,
                        "model": None, "level": None, "crpr": None, "margin": None, "level_margin": None,
                        "verdict": "free" if row["port"] in free_ports else "unjudged",
                        "note": f"bound to {row['endpoint']}, which has no capture clock"})

    timed = {entry["port"] for entry in entries}
    for port in sorted(set(ports) - timed - clock_ports):
        entries.append({"port": port, "transition": "-", "quantity": "-", "clock": None,
                        "model": None, "level": None, "crpr": None, "margin": None, "level_margin": None,
                        "verdict": "free" if port in free_ports else "untimed",
                        "note": f"no arc in the view and no path in the {mode} timing of the level"})
    return entries


def write_budget(path, entries):
    with open(path, "w") as report:
        report.write("port\ttransition\tquantity\tclock\tmodel_ps\tlevel_ps\tmargin_ps"
                     "\tlevel_margin_ps\tcrpr_ps\tverdict\tnote\n")
        for entry in entries:
            report.write("\t".join([entry["port"], entry["transition"], entry["quantity"], entry["clock"] or "-",
                                    plain(entry["model"]), plain(entry["level"]), signed(entry["margin"]),
                                    signed(entry["level_margin"]), plain(entry["crpr"]),
                                    entry["verdict"], entry["note"]]) + "\n")


def report_budget(arguments, entries, parse_problems, skipped):
    name = f"handoff_budget_{arguments.level}_{arguments.mode}_{arguments.corner}"
    label = f"{arguments.level} {arguments.mode} {arguments.corner}"

    def arc(entry):
        return f"{entry['port']} {entry['transition']} {entry['quantity']} {entry['clock'] or '-'}"

    judged = [entry for entry in entries if entry["margin"] is not None]
    short = sorted((entry for entry in judged if entry["verdict"] == "FAIL"), key=lambda entry: entry["margin"])
    unjudged = [entry for entry in entries if entry["verdict"] == "unjudged"]
    untimed = [entry for entry in entries if entry["verdict"] == "untimed"]
    optimistic = [entry for entry in judged if entry["note"].startswith("optimistic")]
    listing = [f"short: {arc(entry)} {entry['margin']:+.2f} ps" for entry in short]
    listing += [f"not judged: {arc(entry)}: {entry['note']}" for entry in unjudged]
    listing += [f"untimed: {entry['port']}: {entry['note']}" for entry in untimed]
    listing += [f"optimistic: {arc(entry)} {entry['margin']:+.2f} ps through the view, "
                f"{entry['level_margin']:+.2f} ps in the level" for entry in optimistic]
    listing += [f"{problem}, no margin is judged" for problem in parse_problems]
    for line in listing[:30]:
        print(f"  {line}")
    if len(listing) > 30:
        print(f"  ... {len(listing) - 30} more in {arguments.budget_report}")

    figures = []
    for quantity in QUANTITIES:
        chosen = worst([entry for entry in judged if entry["quantity"] == quantity], "margin", min)
        figures.append(f"{quantity} {signed(chosen and chosen['margin'])}")
    lowest = worst(judged, "margin", min)
    arcs = sum(1 for entry in entries if entry["model"] is not None)
    free = sum(1 for entry in entries if entry["verdict"] == "free")
    print(f"BUDGET {label} arcs {arcs} judged {len(judged)} free {free} unjudged {len(unjudged)} "
          f"untimed {len(untimed)} optimistic {len(optimistic)} clock_checks {skipped} {' '.join(figures)} "
          f"worst {signed(lowest and lowest['margin'])} ({arc(lowest) if lowest else '-'})")

    if parse_problems or lowest is None:
        print(f"CHECK {name} FAIL {'unparsed' if parse_problems else 'no-values'} 0")
        return False
    verdict = "PASS" if lowest["margin"] >= 0 else "FAIL"
    print(f"CHECK {name} {verdict} {lowest['margin']:+.2f} 0")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Check a level's Liberty view against its port timing and budgets.")
    parser.add_argument("--level", required=True, help="delivered level, which names the checks")
    parser.add_argument("--module", help="cell of the view and top of the timing; default the level")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"),
                        help="mode of the constraints the level was timed with")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--report", required=True, help="comparison table")
    parser.add_argument("--budget-report", required=True, help="budget margin table")
    parser.add_argument("--tolerance", type=float, required=True, help="largest mismatch in ps")
    parser.add_argument("--free-ports", nargs="*", default=[],
                        help="ports the view frees from case analysis, left out of the budgets")
    parser.add_argument("--false-arcs", nargs="*", default=[],
                        help="FROM:TO port pairs that the mode's constraints make false paths; the view,"
                             " written without the exceptions, may hold them as combinational arcs")
    arguments = parser.parse_args()
    module = arguments.module or arguments.level

    try:
        header, clocks, ports, paths = read_timing(arguments.timing)
        for key, expected in (("level", module), ("corner", arguments.corner), ("mode", arguments.mode)):
            if header.get(key) != expected:
                raise CheckError(f"{arguments.timing} holds {key} {header.get(key, 'none')}, not {expected}")
        level, unknown_ends, unclocked = level_values(clocks, ports, paths)
        model, unsupported, skipped, bend, pins, excluded = model_values(arguments.liberty, module, clocks, ports,
                                                                         set(arguments.false_arcs))
    except (OSError, ValueError, liberty.LibertyError, CheckError) as error:
        label = f"{arguments.level} {arguments.mode} {arguments.corner}"
        print(f"MODEL {label} cannot run: {error}")
        print(f"CHECK handoff_model_{arguments.level}_{arguments.mode}_{arguments.corner} FAIL cannot-run "
              f"{arguments.tolerance:g}")
        print(f"BUDGET {label} cannot run: {error}")
        print(f"CHECK handoff_budget_{arguments.level}_{arguments.mode}_{arguments.corner} FAIL cannot-run 0")
        return 1

    rows = compare(model, level)
    for pair in excluded:
        print(f"  not compared: combinational arc {pair}, a false path of the {arguments.mode} constraints")
    problems = [f"{problem} (unparsed arc)" for problem in unsupported]
    problems += [f"{end} (unparsed path end)" for end in unknown_ends]
    problems += [f"{port}: port without a pin in the model" for port in sorted(set(ports) - pins)]
    problems += [f"{pin}: pin without a port in the level" for pin in sorted(pins - set(ports))]

    write_report(arguments.report, rows)
    passed = report_comparison(arguments, rows, problems, skipped, len(unclocked), bend)

    entries = judge(rows, unclocked, ports, set(clocks.values()), set(arguments.free_ports),
                    arguments.mode, arguments.tolerance)
    write_budget(arguments.budget_report, entries)
    passed = report_budget(arguments, entries, problems, skipped) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
