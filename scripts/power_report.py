#!/usr/bin/env python3
"""Power of a sign-off run by kind and unit, the search engine's datapath power and its gate's open cycles."""

import argparse
import collections
import math
import os
import re
import sys

CLOCKS = ("clk_core", "clk_fe", "hclk", "clk_ncr", "clk_scan")
CLOCK_NAMES = "|".join(CLOCKS)
TREE = re.compile(rf"^({CLOCK_NAMES})_tree_\d+_(\d+)_\d+$")
TREE_CLOCKS = ("clk_core", "clk_fe", "hclk", "clk_ncr")
PAD = re.compile(rf"^(?:{CLOCK_NAMES})_(?:pad|route_pad|root_pad)_\d+$")
PORT_BUFFER = re.compile(rf"^(?:{CLOCK_NAMES})_port_buffer$")
FLOP = re.compile(r"^sg13g2_(?:s?df|dl[hl])")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13_")
DATAPATH = ("u_search_engine.accumulator_", "u_search_engine.rotated_")
DUMP_GATE = re.compile(r"^u_search_engine\.g_bin\[(\d+)\]\.u_dump_gate\.u_cell\.GCLK$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
CLOCK_RUN = re.compile(r"^SIGNOFF clock clk_core (\S+) (\d+)$", re.M)
BURSTS = re.compile(r"\b(\d+) bursts checked\b")
INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_LO", "L_HI")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = ("flip-flops", "clock gates", "clock tree leaves", "clock tree upper levels", "clock tree pads",
         "clock port buffers", "logic and other buffers", "SRAMs")
TREE_KINDS = KINDS[2:6]
UNITS = (("search_engine", "u_search_engine"), ("burst_sequencer", "u_burst_sequencer"),
         ("tracking", "u_tracking"), ("sample_ring", "u_sample_ring"), ("configuration queue", "u_config_queue"),
         ("ahb_regs", "u_ahb_regs"), ("peak_picker", "u_peak_picker"), ("descriptor queue", "u_descriptor_queue"),
         ("decoder_link", "u_decoder_link"), ("fe_ingest", "u_fe_ingest"), ("time-plan queue", "u_plan_queue"),
         ("status handshake", "u_status_handshake"), ("core_clock_control", "u_core_clock_control"),
         ("search_grid", "u_search_grid"))


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # A usage error must not look like a pass or a crash, so it exits 1 like every other failure.
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"power_report: error: {message}")


def kind_of(name, cell):
    if FLOP.match(cell):
        return "flip-flops"
    if GATE_CELL.match(cell):
        return "clock gates"
    if SRAM.match(cell):
        return "SRAMs"
    tree = TREE.match(name)
    if tree:
        return "clock tree leaves" if tree.group(2) == "0" else "clock tree upper levels"
    if PAD.match(name):
        return "clock tree pads"
    if PORT_BUFFER.match(name):
        return "clock port buffers"
    return "logic and other buffers"


def unit_of(name, kind):
    if kind in TREE_KINDS:
        return "clock trees"
    if "." not in name:
        return "top level"
    return name.split(".", 1)[0]


def short_cell(cell):
    return cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"no power list {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: total_w '{fields[5]}' is not a number")
            if not math.isfinite(total):
                raise InputError(f"{path}:{number}: total_w '{fields[5]}' is not finite")
            rows.append((fields[0], fields[1], total * 1e3))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"no activity annotation {path}")
    pins = {}
    tail = None
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The annotation ends with the Tcl that applies the values, which is read past. A value after it, or
            # a line in the values that is not one, means the file is not what this script reads.
            if not line.startswith('set "::so::activity('):
                if not pins:
                    raise InputError(f"{path}:{number}: can't parse '{line[:100]}'")
                tail = tail or number
                continue
            match = ACTIVITY.match(line)
            if not match or tail:
                raise InputError(f"{path}:{number}: can't parse '{line[:100]}'"
                                 + (f" after the closing Tcl from line {tail}" if match else ""))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: rate or duty is not a number in '{line[:100]}'")
            if not (math.isfinite(rate) and rate >= 0):
                raise InputError(f"{path}:{number}: toggle rate {match.group(2)} is not a finite rate")
            pins[TCL_ESCAPE.sub(r"\1", match.group(1))] = (rate, duty)
    if not pins:
        raise InputError(f"{path}: no activity")
    return pins


def read_run_log(path):
    if not os.path.isfile(path):
        return None
    text = open(path).read()
    clock = CLOCK_RUN.search(text)
    bursts = BURSTS.search(text)
    if not clock or not bursts:
        return None
    return {"seconds": float(clock.group(1)) * 1e-9 * int(clock.group(2)), "cycles": int(clock.group(2)),
            "bursts": int(bursts.group(1))}


# Clock tree behind a gate
# Buffers and inverters below the gate's GCLK net are followed down to the first other cell, which is a sink.
class Netlist:
    def __init__(self, path):
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.cells = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2).strip().lstrip("\\")
            self.cells[name] = cell
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.outputs[(name, pin)] = net
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise InputError(f"{path}: no cell instances found")

    def behind(self, gate):
        net = self.outputs.get((gate, "GCLK"))
        if net is None:
            return None
        cells, sinks, nets, seen = [], [], [net], set()
        while nets:
            for name, _ in self.loads.get(nets.pop(), []):
                if name in seen:
                    continue
                seen.add(name)
                if re.match(r"^sg13g2_(buf|inv)_", self.cells[name]):
                    cells.append(name)
                    nets.extend(self.outputs[(name, out)] for out in ("X", "Y") if (name, out) in self.outputs)
                else:
                    sinks.append(name)
        return cells, sinks


def summarize(folder, gate, done_pattern):
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    run = read_run_log(os.path.join(folder, "activity", "run.log"))
    netlist_path = os.path.join(folder, "layout", "final.v")

    # Kinds and units
    kinds = collections.Counter()
    tree_clocks = collections.Counter()
    kind_cells = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    unit_flops = collections.Counter()
    power = {}
    for name, cell, milliwatts in instances:
        kind = kind_of(name, cell)
        unit = unit_of(name, kind)
        power[name] = (cell, milliwatts, kind)
        tree = TREE.match(name)
        if tree:
            tree_clocks[tree.group(1)] += 1
        kinds[kind] += milliwatts
        kind_cells[kind][short_cell(cell)] += 1
        units[unit] += milliwatts
        if kind == "flip-flops":
            unit_flops[unit] += milliwatts

    # Accumulators and rotation registers
    datapath = [(name, cell, milliwatts) for name, cell, milliwatts in instances if name.startswith(DATAPATH)]
    summary = {
        "folder": folder, "power": power, "activity": activity, "run": run,
        "kinds": kinds, "kind_cells": kind_cells, "units": units, "unit_flops": unit_flops,
        "total": sum(kinds.values()),
        "datapath_mw": sum(milliwatts for _, _, milliwatts in datapath),
        "datapath_instances": len(datapath),
        "datapath_flops": sum(1 for _, cell, _ in datapath if FLOP.match(cell)),
        "gate_mw": power[gate][1] if gate in power else None,
        "netlist": netlist_path if os.path.isfile(netlist_path) else None,
        "problems": [],
        "unchecked": [],
    }
    # Tree cells are known only by the names that the flow gives them, so a clock without any means the names
    # changed and its tree would count as logic.
    for clock in TREE_CLOCKS:
        if not tree_clocks[clock]:
            summary["problems"].append(f"no {clock}_tree_* cells in the power list: the clock trees can't be told "
                                       "from logic")
    if run is None:
        summary["unchecked"].append("activity/run.log gave no run length or burst count, so the searches in the "
                                    "run were not held against the bench's bursts")
    if summary["netlist"] is None:
        summary["unchecked"].append("no layout/final.v, so the clock tree cells behind the gates were not traced")

    # Searches from the done register
    done_pins = sorted(pin for pin in activity if re.fullmatch(done_pattern, pin))
    summary["clock_rate"] = activity.get("clk_core", (None,))[0]
    summary["done_pin"] = None
    summary["done_rate"] = None
    if not done_pins:
        summary["problems"].append(f"no pin matching '{done_pattern}' (the search engine's done register) in the "
                                   "activity, so searches can't be counted")
    elif len(done_pins) > 1:
        summary["problems"].append(f"{len(done_pins)} pins match '{done_pattern}': {', '.join(done_pins[:4])}")
    else:
        summary["done_pin"] = done_pins[0]
        summary["done_rate"] = activity[done_pins[0]][0]
        if summary["done_rate"] <= 0:
            summary["problems"].append(f"{done_pins[0]} never toggles: zero searches in the run")
            summary["done_rate"] = None

    # Gate activity
    summary["gate_rate"] = activity.get(f"{gate}.GCLK", (None,))[0]
    summary["gate_clock_rate"] = activity.get(f"{gate}.CLK", (None,))[0]
    summary["dump_gates"] = sorted((int(match.group(1)), activity[pin][0])
                                   for pin in activity for match in [DUMP_GATE.match(pin)] if match)
    return summary


def per_search(summary, rate):
    if rate is None or not summary["done_rate"]:
        return None
    return rate / summary["done_rate"]


def trace_gates(summary, gates):
    if not summary["netlist"]:
        return {}
    netlist = Netlist(summary["netlist"])
    traced = {}
    for gate in gates:
        found = netlist.behind(gate)
        if found is None:
            continue
        cells, sinks = found
        entries = [summary["power"].get(name) for name in cells]
        missing = [name for name, entry in zip(cells, entries) if entry is None]
        if missing:
            raise InputError(f"{len(missing)} cells behind {gate} in the netlist have no power figure, "
                             f"first {missing[0]}")
        by_kind = collections.Counter()
        for cell, milliwatts, kind in entries:
            by_kind[kind] += milliwatts
        traced[gate] = {"cells": len(cells), "mw": sum(by_kind.values()), "by_kind": by_kind,
                        "sinks": len(sinks), "datapath_sinks": sum(1 for name in sinks if name.startswith(DATAPATH))}
    return traced


def number(value, digits=2):
    return "-" if value is None else f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def kind_cells_text(summary, kind):
    counts = summary["kind_cells"][kind]
    if kind in ("flip-flops", "clock gates"):
        return f"{sum(counts.values()):,}"
    if kind in ("clock tree leaves", "clock tree upper levels", "clock tree pads"):
        return ", ".join(f"{count:,} {cell}" for cell, count in counts.most_common())
    return ""


def report(args, main, before, traced, failures):
    runs = [before, main] if before else [main]
    labels = [os.path.basename(os.path.normpath(run["folder"])) for run in runs]
    lines = ["Power of the workload run", "=========================", "",
             "This file is generated by scripts/power_report.py from sign-off's power list by instance and its "
             "activity annotation of the workload run (typical corner).", ""]
    lines.append("Run folders: " + ", ".join(f"``{run['folder']}``" for run in runs) + ".")
    lines.append("")

    # Bounds
    lines += ["Bounds", "------", ""]
    open_cycles = per_search(main, main["gate_rate"])
    rows = [["accumulator and rotation power (mW)", number(main["datapath_mw"], 3),
             number(args.max_datapath_mw, 3), "FAIL" if main["datapath_mw"] > args.max_datapath_mw else "pass"],
            ["datapath gate open cycles per search", number(open_cycles, 1), number(args.max_open_cycles, 1),
             "FAIL" if open_cycles is None or open_cycles > args.max_open_cycles else "pass"]]
    lines += table(["figure", "measured", "bound", "result"], rows)
    lines.append("")
    if failures:
        lines.append("Failures:")
        lines.append("")
        lines += [f"- {failure}" for failure in failures]
        lines.append("")
    unchecked = [(label, note) for label, run in zip(labels, runs) for note in run["unchecked"]]
    if unchecked:
        lines.append("Not checked:")
        lines.append("")
        lines += [f"- {label}: {note}" for label, note in unchecked]
        lines.append("")
    if before and before["problems"]:
        lines.append("The earlier run is not judged. Its figures that are missing:")
        lines.append("")
        lines += [f"- {problem}" for problem in before["problems"]]
        lines.append("")

    # By kind
    lines += ["Power by kind", "-------------", ""]
    header = ["kind"]
    for label in labels:
        header += [f"{label} mW", f"{label} cells"]
    rows = []
    for kind in KINDS:
        row = [kind]
        for run in runs:
            row += [number(run["kinds"][kind]), kind_cells_text(run, kind)]
        rows.append(row)
    rows.append(["total (mW)"] + sum(([number(run["total"]), ""] for run in runs), []))
    lines += table(header, rows)
    lines.append("")

    # By unit
    lines += ["Power by unit", "-------------", "",
              "All cells of a unit in mW, its flip-flops in brackets. The clock trees are the leaves, upper levels, "
              "pads and port buffers of the five clocks. Clock gates count in the unit that holds them.", ""]
    rows = []
    named = {instance for _, instance in UNITS}
    for label, instance in (("clock trees", "clock trees"),) + UNITS:
        rows.append([label] + [unit_text(run, instance) for run in runs])
    rows.append(["other"] + [other_text(run, named) for run in runs])
    lines += table(["unit"] + labels, rows)
    lines.append("")
    for label, run in zip(labels, runs):
        lines.append(f"Other in {label}: {other_detail(run, named)}.")
    lines.append("")

    # Datapath
    lines += ["Accumulators and rotation registers", "-----------------------------------", "",
              "The bounded figure is the sum over every instance whose name begins with "
              + " or ".join(f"``{prefix}``" for prefix in DATAPATH)
              + ", flip-flops and their tie cells. The gate cell and the clock tree behind it are not in it.", ""]
    rows = []
    for label, key in (("bounded figure (mW)", "datapath_mw"), ("instances", "datapath_instances"),
                       ("flip-flops", "datapath_flops")):
        rows.append([label] + [number(run[key], 3 if key == "datapath_mw" else 0) for run in runs])
    rows.append(["gate cell (mW)"] + [number(run["gate_mw"], 4) for run in runs])
    tree_rows = [["tree cells behind the gate"], ["their power (mW)"], ["leaves, upper levels, pads (mW)"],
                 ["sinks behind the gate"]]
    for run in runs:
        behind = traced.get(run["folder"], {}).get(args.gate)
        if behind:
            tree_rows[0].append(f"{behind['cells']:,}")
            tree_rows[1].append(number(behind["mw"], 3))
            tree_rows[2].append(", ".join(number(behind["by_kind"][kind], 3) for kind in TREE_KINDS[:3]))
            tree_rows[3].append(f"{behind['sinks']:,} ({behind['datapath_sinks']:,} in the datapath)")
        else:
            reason = "no netlist" if not run["netlist"] else "gate not in the netlist"
            for row in tree_rows:
                row.append(f"- ({reason})")
    lines += table(["figure"] + labels, rows + tree_rows)
    lines.append("")

    # Gate activity
    lines += ["Datapath gate activity", "----------------------", "",
              f"Open cycles are rising edges at ``{args.gate}.GCLK``. Searches are counted from "
              "the done register, which pulses for one cycle at the end of each search. Both toggle twice per "
              "event, so open cycles per search is the ratio of the two toggle rates.", ""]
    rows = []
    for label, getter, digits in (
            ("done pin", lambda run: run["done_pin"] or "-", None),
            ("done toggle rate (1/s)", lambda run: run["done_rate"], 2),
            ("gate GCLK toggle rate (1/s)", lambda run: run["gate_rate"], 0),
            ("gate CLK toggle rate (1/s)", lambda run: run["gate_clock_rate"], 0),
            ("clk_core toggle rate (1/s)", lambda run: run["clock_rate"], 0),
            ("open cycles per search", lambda run: per_search(run, run["gate_rate"]), 1),
            ("gate clock cycles per search", lambda run: per_search(run, run["gate_clock_rate"]), 1),
            ("clk_core cycles per search", lambda run: per_search(run, run["clock_rate"]), 1),
            ("open share of the gate's clock", lambda run: share(run["gate_rate"], run["gate_clock_rate"]), 3),
            ("searches in the run", lambda run: searches(run), 3),
            ("bursts checked by the bench", lambda run: run["run"]["bursts"] if run["run"] else None, 0)):
        row = [label]
        for run in runs:
            value = getter(run)
            row.append(value if digits is None else number(value, digits))
        rows.append(row)
    lines += table(["figure"] + labels, rows)
    lines.append("")
    lines += ["Cross-check on the dump gates, which open once per pass "
              f"({args.dump_opens_per_search:g} passes per search expected):", ""]
    rows = []
    for run, label in zip(runs, labels):
        dumps = traced.get(run["folder"], {})
        for index, rate in run["dump_gates"]:
            gate = f"u_search_engine.g_bin[{index}].u_dump_gate.u_cell"
            behind = dumps.get(gate)
            rows.append([label, f"g_bin[{index}]", number(per_search(run, rate), 2),
                         number(run["power"].get(gate, (None, None))[1], 4),
                         f"{behind['cells']:,} / {number(behind['mw'], 4)}" if behind else "-",
                         f"{behind['sinks']:,}" if behind else "-"])
    lines += table(["run", "dump gate", "open cycles per search", "gate cell mW", "tree cells / mW behind",
                    "sinks"], rows)
    lines.append("")
    return "\n".join(lines)


def unit_text(run, unit):
    if unit == "clock trees":
        return f"{run['units'][unit]:.2f}"
    return f"{run['units'][unit]:.2f} ({run['unit_flops'][unit]:.2f})"


def other_text(run, named):
    rest = {unit for unit in run["units"] if unit not in named and unit != "clock trees"}
    return f"{sum(run['units'][u] for u in rest):.2f} ({sum(run['unit_flops'][u] for u in rest):.2f})"


def other_detail(run, named):
    rest = collections.Counter()
    for unit, milliwatts in run["units"].items():
        if unit in named or unit == "clock trees":
            continue
        rest[unit if unit.startswith("u_") else "top-level cells"] += milliwatts
    largest = [f"{unit} {milliwatts:.2f}" for unit, milliwatts in rest.most_common(6)]
    return ", ".join(largest) + f" mW, and {max(0, len(rest) - 6)} smaller groups"


def share(part, whole):
    return part / whole if part is not None and whole else None


def searches(run):
    if not run["run"] or not run["done_rate"]:
        return None
    return run["done_rate"] * run["run"]["seconds"] / 2


def judge(args, main):
    failures = list(main["problems"])
    if main["datapath_flops"] != args.datapath_registers:
        failures.append(f"(a) {main['datapath_flops']:,} flip-flops under {' and '.join(DATAPATH)}, expected "
                        f"{args.datapath_registers:,}: the accumulator and rotation figure is incomplete")
    if main["datapath_mw"] > args.max_datapath_mw:
        failures.append(f"(a) accumulator and rotation power {main['datapath_mw']:.3f} mW is over "
                        f"{args.max_datapath_mw:.3f} mW")

    # Open cycles
    if main["gate_rate"] is None:
        failures.append(f"(b) no {args.gate}.GCLK in the activity: the run has no datapath gate, so its open "
                        "cycles per search can't be measured")
    elif main["gate_mw"] is None:
        failures.append(f"(b) {args.gate} is in the activity but not in the power list")
    elif main["done_rate"]:
        open_cycles = per_search(main, main["gate_rate"])
        if open_cycles > args.max_open_cycles:
            failures.append(f"(b) datapath gate open {open_cycles:,.1f} cycles per search, over "
                            f"{args.max_open_cycles:,.1f}")
        if main["gate_clock_rate"] is None:
            failures.append(f"(b) no {args.gate}.CLK in the activity to hold the open cycles against")
        elif main["gate_rate"] > main["gate_clock_rate"] * 1.0001:
            failures.append(f"(b) {args.gate}.GCLK toggles faster than its CLK pin")

    # Search count cross-checks
    if main["done_rate"]:
        if not main["dump_gates"]:
            failures.append("no dump gate in the activity to cross-check the search count")
        for index, rate in main["dump_gates"]:
            opens = per_search(main, rate)
            if abs(opens - args.dump_opens_per_search) > 0.02 * args.dump_opens_per_search:
                failures.append(f"dump gate g_bin[{index}] opens {opens:.2f} times per search, expected "
                                f"{args.dump_opens_per_search:g}: the search count is not trusted")
        count = searches(main)
        if count is not None and abs(count - main["run"]["bursts"]) > 0.05:
            failures.append(f"{count:.3f} searches from the done register against {main['run']['bursts']} bursts "
                            "checked by the bench")
    return failures


def main():
    parser = Parser(description="Power by kind and unit of a sign-off run, with the search engine's datapath "
                                "power and its gate's open cycles per search")
    parser.add_argument("--signoff-out", required=True, help="sign-off run folder (power/, activity/)")
    parser.add_argument("--max-datapath-mw", type=float, required=True,
                        help="bound on the accumulator and rotation power in mW")
    parser.add_argument("--max-open-cycles", type=float, required=True,
                        help="bound on the datapath gate's open cycles per search")
    parser.add_argument("--compare", help="earlier run folder, printed as the before column")
    parser.add_argument("--out", help="RST report to write")
    parser.add_argument("--gate", default="u_search_engine.u_datapath_gate.u_cell", help="datapath gate cell")
    parser.add_argument("--done-pin", default=r"u_search_engine\.done(?:\$\S*|_reg)?\.Q",
                        help="regular expression for the one pin that toggles twice per search")
    parser.add_argument("--datapath-registers", type=int, default=1224,
                        help="accumulator and rotation flip-flops expected (1,152 + 72 at 8 correlators)")
    parser.add_argument("--dump-opens-per-search", type=float, default=32,
                        help="dump gate openings per search, one per pass")
    args = parser.parse_args()

    try:
        current = summarize(args.signoff_out, args.gate, args.done_pin)
        before = summarize(args.compare, args.gate, args.done_pin) if args.compare else None
        traced = {}
        for run in [current] + ([before] if before else []):
            gates = [args.gate] + [f"u_search_engine.g_bin[{index}].u_dump_gate.u_cell"
                                   for index, _ in run["dump_gates"]]
            traced[run["folder"]] = trace_gates(run, gates)
    except (InputError, OSError) as error:
        sys.exit(f"power_report: error: {error}")
    failures = judge(args, current)

    text = report(args, current, before, traced, failures)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text + "\n")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    if failures:
        print(f"power_report: {len(failures)} failure(s)", file=sys.stderr)
        return 1
    print("power_report: every bound met", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
