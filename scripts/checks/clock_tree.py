#!/usr/bin/env python3
"""Clock skew, insertion delay, reset release spread, port-register arrival and the sinks behind named clock gates per
clock, a timing session a corner."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402
import spares  # noqa: E402

NAME = "clock tree"


def measure(args, corner, sdc, tag, interfaces=()):
    folder = args.out
    table = os.path.join(folder, f"{corner}{tag}.tsv")
    if os.path.exists(table):
        os.remove(table)
    parasitics = args.parasitics
    spef = getattr(args, f"spef_{corner}")
    if spef:
        kit.require(spef)
        parasitics = f"spef:{spef}"
    env = {
        "CHECK_DB": args.db,
        "CHECK_LIBS": " ".join(kit.libraries(corner)),
        "CHECK_LEFS": " ".join(kit.lefs()),
        "CHECK_SDC": sdc,
        "CHECK_RC": os.path.join(kit.platform(), "setRC.tcl"),
        "CHECK_RULES": os.path.join(kit.platform(), "rcx_patterns.rules"),
        "CHECK_PARASITICS": parasitics,
        "CHECK_OUT": table,
        "CHECK_INTERFACES": " ".join(f"{clock} {{{pattern}}}" for clock, pattern in interfaces),
        "CHECK_GATES": " ".join(f"{{{gate}}}" for gate in args.behind_gate),
    }
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    log = os.path.join(folder, f"{corner}{tag}.log")
    kit.run_timer(script, log, env)
    kit.require(table)
    used = [line.split(": ", 1)[1].strip() for line in open(log) if line.startswith("parasitics: ")]
    return read_table(table), (used[0] if used else "unknown")


def read_table(path):
    sinks = {}
    resets = {}
    reset_pins = {}
    ports = {}
    gates = {}
    unclocked = []
    macros = {"instances": {}, "pins": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "sink":
                _, clock, pin, cell, arrival = fields
                sinks.setdefault(clock, []).append((pin, cell, float(arrival)))
            elif fields[0] == "reset":
                _, clock, pin, arrival, start, start_clock = fields
                resets.setdefault(clock, []).append((pin, float(arrival), start, start_clock))
            elif fields[0] == "reset_pins":
                reset_pins[fields[1]] = int(fields[2])
            elif fields[0] == "interface":
                _, clock, inputs, outputs = fields
                ports[clock] = {"port_count": int(inputs) + int(outputs), "input": set(), "output": set()}
            elif fields[0] == "port":
                _, clock, side, pin = fields
                ports[clock][side].add(pin)
            elif fields[0] == "behind":
                _, gate, pin = fields
                gates.setdefault(gate, {"sinks": [], "other": []})["sinks"].append(pin)
            elif fields[0] == "gate_load":
                _, gate, pin = fields
                gates.setdefault(gate, {"sinks": [], "other": []})["other"].append(pin)
            elif fields[0] == "unclocked":
                unclocked.append((fields[1], fields[2], [tuple(field.split("=")) for field in fields[4:]]))
                if not all(len(entry) == 3 for entry in unclocked[-1][2]):
                    raise ValueError(fields[1])
            elif fields[0] == "macro":
                _, name, master, liberty = fields
                if liberty == "missing":
                    raise kit.CannotRun(f"{path}: the timer has no instance {name} of the layout's {master}")
                if liberty not in ("liberty", "none"):
                    raise ValueError(liberty)
                macros["instances"][name] = (master, liberty == "liberty")
            elif fields[0] == "macro_pin":
                _, pin, register_clock, clocks = fields
                macros["pins"][pin] = (register_clock == "1", [clock for clock in clocks.split(",") if clock])
            elif fields[0] == "gate" and fields[2:] == ["missing"]:
                gates.setdefault(fields[1], {"sinks": [], "other": []})["cell"] = None
            elif fields[0] == "gate":
                _, gate, cell, kind, stages, levels = fields
                entry = gates.setdefault(gate, {"sinks": [], "other": []})
                entry.update(cell=cell, clock_gate=kind == "clock_gate", stages=int(stages), levels=int(levels))
            else:
                raise ValueError(fields[0])
        except (ValueError, KeyError):
            raise kit.CannotRun(f"{path}:{number}: unparsed line")
    if not sinks:
        raise kit.CannotRun(f"{path}: no clock sinks")
    return sinks, resets, reset_pins, ports, gates, unclocked, macros


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def macro_pins(args, corner, mode, data, clocks):
    """Each clock's macro sinks against the macro clock pins that the query of the layout's block instances finds.
    A macro clock pin is one that its Liberty cell gives a clock-to-output arc (the BIST clocks have none and are tied
    off by design), or any macro input that a clock reaches."""
    sinks, macros = data[0], data[6]
    instances = macros["instances"]
    misses = []
    for name, (master, liberty) in sorted(instances.items()):
        if not liberty:
            reached = [f"{pin.rsplit('/', 1)[1]} on {'/'.join(found)}"
                       for pin, (_, found) in sorted(macros["pins"].items()) if instance_of(pin) == name and found]
            misses.append(f"{corner} {mode}: macro {name} ({master}) has no Liberty cell in the macro list, so its "
                          f"clock pins go untimed ({', '.join(reached) or 'no clock reaches it'})")
    layout = {clock: set() for clock in clocks}
    for pin, (register_clock, found) in sorted(macros["pins"].items()):
        found = [clock for clock in found if clock in clocks]
        if register_clock and not found:
            misses.append(f"{corner} {mode}: macro clock pin {pin} is reached by no clock of the mode")
        elif register_clock and len(found) > 1:
            misses.append(f"{corner} {mode}: macro clock pin {pin} is reached by {len(found)} clocks "
                          f"({', '.join(found)})")
        for clock in found:
            layout[clock].add(pin)
    rows = []
    for clock in clocks:
        timed = {pin for pin, _, arrival in sinks.get(clock, []) if instance_of(pin) in instances
                 and math.isfinite(arrival)}
        rows.append({"mode": mode, "clock": clock, "layout": len(layout[clock]), "sinks": len(timed),
                     "instances": len({instance_of(pin) for pin in layout[clock]})})
        if timed != layout[clock]:
            missing = sorted(layout[clock] - timed)
            extra = sorted(timed - layout[clock])
            misses.append(f"{corner} {mode} {clock}: {len(timed)} macro sinks against {len(layout[clock])} macro clock "
                          f"pins in the layout, " + (f"first untimed {missing[0]}" if missing else
                                                      f"first not found by query {extra[0]}"))
        expected = args.macro_sinks.get(clock)
        if expected is not None and len(layout[clock]) != expected:
            misses.append(f"{corner} {mode} {clock}: {len(layout[clock])} macro clock pins in the layout, not "
                          f"{expected}")
    return rows, misses


def without_clock(corner, mode, data):
    """Registers that no clock of the mode reaches: spare flops, whose inputs are all on their cluster's tie net, and
    any other, which is a miss."""
    cells = {}
    pins = {}
    port_nets = set()
    for name, master, inputs in data[5]:
        cells[name] = master
        pins[name] = {pin: net for pin, net, _ in inputs if net}
        for _, net, drivers in inputs:
            for driver in filter(None, drivers.split(",")):
                if driver == "port":
                    port_nets.add(net)
                    continue
                instance, pin, master = driver.rsplit("/", 2)
                cells.setdefault(instance, master)
                pins.setdefault(instance, {})[pin] = net
    connections = spares.Connections(cells, pins, lambda _, pin: pin in spares.OUTPUT_PINS, port_nets)
    idle = sorted(name for name, _, _ in data[5] if connections.is_spare_flop(name))
    stray = sorted(name for name, _, _ in data[5] if name not in idle)
    misses = []
    if stray:
        misses.append(f"{corner} {mode}: {len(stray)} registers without a clock that are no spare flop, first "
                      f"{stray[0]}")
    return {"mode": mode, "corner": corner, "spares": len(idle), "stray": stray}, misses


def judge(args, corner, data, judge_resets=True):
    sinks, resets, reset_pins = data[:3]
    rows = []
    misses = []
    for clock in sorted(sinks):
        timed = [(pin, cell, arrival) for pin, cell, arrival in sinks[clock] if math.isfinite(arrival)]
        if len(timed) < len(sinks[clock]):
            misses.append(f"{corner} {clock}: {len(sinks[clock]) - len(timed)} clock pins without arrival")
        if not timed:
            misses.append(f"{corner} {clock}: no timed clock pin")
            continue
        # Skew is the latest less the earliest late arrival over the whole domain.
        latest = max(timed, key=lambda item: item[2])
        earliest = min(timed, key=lambda item: item[2])
        skew = latest[2] - earliest[2]
        macros = sum(1 for pin, _, _ in timed if instance_of(pin) in data[6]["instances"])

        # Release is timed from the domain's own synchronizers. Paths from other clocks or from the raw reset ports
        # end at the synchronizers' own clears, which the release does not pass through.
        # A domain's synchronizers release on edges of its clock, and those that take the same raw reset on the same
        # edge (three of clk_core's take rst_core_n). The spread is therefore taken over every pin that they release,
        # the domain's own reset and the crossing halves on its clock alike, and the widest tree is reported beside it.
        released = [item for item in resets.get(clock, []) if item[3] == clock and math.isfinite(item[1])]
        tree = {"spread": float("nan"), "source": None}
        if not judge_resets:
            released = []
            last = first = None
            spread = float("nan")
            sources = 0
        elif released:
            last = max(released, key=lambda item: item[1])
            first = min(released, key=lambda item: item[1])
            spread = last[1] - first[1]
            trees = {}
            for item in released:
                trees.setdefault(item[2], []).append(item[1])
            source, times = max(sorted(trees.items()), key=lambda entry: max(entry[1]) - min(entry[1]))
            tree = {"spread": max(times) - min(times), "source": source}
            sources = len(trees)
        else:
            last = first = None
            spread = float("nan")
            sources = 0
            misses.append(f"{corner} {clock}: no reset release path")

        rows.append({
            "clock": clock, "sinks": len(timed), "macros": macros,
            "insertion": latest[2], "earliest": earliest[2], "skew": skew,
            "latest_pin": latest[0], "earliest_pin": earliest[0],
            "reset_pins": len(released), "reset_sources": sources,
            "tied": reset_pins.get(clock, 0) - len(resets.get(clock, [])) if judge_resets else 0,
            "spread": spread, "first": first, "last": last,
            "tree_spread": tree["spread"], "tree_source": tree["source"],
        })
        if latest[2] > args.insertion:
            misses.append(f"{corner} {clock} insertion {latest[2]:.3f} ns > {args.insertion}")
        if skew > args.skew:
            misses.append(f"{corner} {clock} skew {skew:.3f} ns > {args.skew}")
        if released and spread > args.reset_spread:
            misses.append(f"{corner} {clock} reset spread {spread:.3f} ns > {args.reset_spread} over {sources} "
                          f"trees (worst tree {tree['spread']:.3f} ns)")
    return rows, misses


def port_arrivals(corner, data, interfaces):
    sinks, ports = data[0], data[3]
    rows = []
    misses = []
    for clock, pattern in interfaces:
        if clock not in ports:
            raise kit.CannotRun(f"the timing session gave no port list for {clock}")
        found = ports[clock]
        if not found["port_count"]:
            misses.append(f"{corner} {clock}: no port matches {pattern}")
            continue

        # A pin of another clock (the far side of a two-port macro, say) is not this interface's register.
        arrivals = {pin: arrival for pin, _, arrival in sinks.get(clock, []) if math.isfinite(arrival)}
        registers = (found["input"] | found["output"]) & arrivals.keys()
        if not registers:
            misses.append(f"{corner} {clock}: no timed port register behind {pattern}")
            continue
        times = [arrivals[pin] for pin in registers]
        rows.append({
            "clock": clock, "corner": corner, "pattern": pattern,
            "registers": len(registers),
            "from_inputs": len(found["input"] & registers), "to_outputs": len(found["output"] & registers),
            "other": len((found["input"] | found["output"]) - registers),
            "mean": sum(times) / len(times), "earliest": min(times), "latest": max(times),
        })
    return rows, misses


def behind_gates(args, corner, mode, data):
    """The latest sink behind each named gate, per clock of the mode, held to the insertion limit."""
    sinks, gates = data[0], data[4]
    rows = []
    misses = []
    for gate in args.behind_gate:
        if gate not in gates or "cell" not in gates[gate]:
            raise kit.CannotRun(f"the {mode} timing session at {corner} gave no row for gate {gate}")
        found = gates[gate]
        if found["cell"] is None:
            misses.append(f"{corner} {mode}: no instance {gate} in {args.db}")
            continue
        if not found["clock_gate"]:
            misses.append(f"{corner} {mode}: {gate} is a {found['cell']}, not a clock gate")
            continue
        if found["other"]:
            misses.append(f"{corner} {mode}: {gate} reaches {len(found['other'])} loads that are no register clock "
                          f"pin, buffer, inverter or clock gate, first {found['other'][0]}")
        if not found["sinks"]:
            misses.append(f"{corner} {mode}: {gate} drives no register clock pin")
            continue

        # Each sink takes its arrival from the rows of the mode's clocks, so a sink that no clock reaches is a miss.
        behind = set(found["sinks"])
        timed = {}
        for clock in sorted(sinks):
            for pin, _, arrival in sinks[clock]:
                if pin in behind and math.isfinite(arrival):
                    timed.setdefault(clock, []).append((pin, arrival))
        reached = {pin for pins in timed.values() for pin, _ in pins}
        if len(reached) < len(behind):
            misses.append(f"{corner} {mode}: {len(behind) - len(reached)} of {len(behind)} sinks behind {gate} "
                          f"without a clock arrival, first {sorted(behind - reached)[0]}")
        for clock, pins in timed.items():
            latest = max(pins, key=lambda item: item[1])
            rows.append({"gate": gate, "mode": mode, "clock": clock, "corner": corner, "sinks": len(pins),
                         "buffers": found["stages"], "levels": found["levels"], "latest": latest[1],
                         "latest_pin": latest[0]})
            if latest[1] > args.insertion:
                misses.append(f"{corner} {mode} {clock} latest sink behind {gate} at {latest[1]:.3f} ns > "
                              f"{args.insertion}")
    return rows, misses


def gate_line(row):
    return (f"{row['mode']:5} {row['clock']:9} {row['corner']:6} {row['sinks']:6d} {row['buffers']:7d} "
            f"{row['levels']:6d} {row['latest']:8.3f}  {row['latest_pin']}")


def write_reference(path, args, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write(f"# Mean late clock arrival at the port registers of {args.db}, written by "
                     f"scripts/checks/clock_tree.py\n")
        output.write("clock\tcorner\tmean_ns\n")
        for row in rows:
            output.write(f"{row['clock']}\t{row['corner']}\t{row['mean']:.4f}\n")


def read_reference(path):
    kit.require(path)
    means = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields == ["clock", "corner", "mean_ns"]:
            continue
        try:
            clock, corner, mean = fields
            if (clock, corner) in means:
                raise ValueError(clock)
            means[clock, corner] = float(mean)
        except ValueError:
            raise kit.CannotRun(f"{path}:{number}: unparsed line")
    if not means:
        raise kit.CannotRun(f"{path}: no reference rows")
    return means


def compare(args, rows, reference):
    """Each measured mean against the reference, both ways round; a row on one side only is a miss."""
    measured = {(row["clock"], row["corner"]): row["mean"] for row in rows}
    order = [clock for clock, _ in args.interfaces]
    corners = list(kit.CORNERS)
    lines = [f"{'clock':10} {'corner':6} {'reference':>10} {'measured':>10} {'moved':>8}"]
    misses = []
    for clock, corner in sorted(measured.keys() | reference.keys(),
                                key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key[0],
                                                 corners.index(key[1]) if key[1] in corners else len(corners))):
        now, before = measured.get((clock, corner)), reference.get((clock, corner))
        if now is None or before is None:
            shown = ["-" if value is None else f"{value:.4f}" for value in (before, now)]
            lines.append(f"{clock:10} {corner:6} {shown[0]:>10} {shown[1]:>10} {'-':>8}  MISS")
            misses.append(f"{corner} {clock}: port-register mean missing in "
                          f"{'this layout' if now is None else 'the reference'}")
            continue
        # The reference holds four decimals, so the measurement is rounded alike before the difference.
        moved = round(round(now, 4) - before, 4) + 0.0
        wrong = abs(moved) > args.mean_shift
        lines.append(f"{clock:10} {corner:6} {before:10.4f} {now:10.4f} {moved:+8.4f}{'  MISS' if wrong else ''}")
        if wrong:
            misses.append(f"{corner} {clock} port-register mean moved {moved:+.3f} ns from the reference "
                          f"(limit {args.mean_shift})")
    return lines, misses


def write_report(path, args, results, port_rows, gate_rows, unclocked_rows, macro_rows, comparison, misses):
    with open(path, "w") as report:
        report.write(f"database {args.db}\nconstraints {args.sdc}, and {args.shift_sdc} for {args.shift_clock}\n")
        report.write(f"targets: skew {args.skew} ns, insertion {args.insertion} ns, reset spread {args.reset_spread} ns\n")
        for corner, (parasitics, rows) in results.items():
            report.write(f"\n{corner} corner, parasitics {parasitics}, late arrivals with the constraints' derates\n")
            report.write(f"{'clock':10} {'sinks':>6} {'macros':>6} {'insert':>8} {'earliest':>8} {'skew':>7} "
                         f"{'resets':>7} {'sources':>7} {'spread':>7} {'tree':>7}\n")
            for row in rows:
                report.write(f"{row['clock']:10} {row['sinks']:6d} {row['macros']:6d} {row['insertion']:8.3f} "
                             f"{row['earliest']:8.3f} {row['skew']:7.3f} {row['reset_pins']:7d} "
                             f"{row['reset_sources']:7d} {row['spread']:7.3f} {row['tree_spread']:7.3f}\n")
            for row in rows:
                report.write(f"  {row['clock']}: latest clock pin {row['latest_pin']}, earliest {row['earliest_pin']}\n")
                if row["first"]:
                    report.write(f"  {row['clock']}: reset first at {row['first'][0]} from {row['first'][2]}, "
                                 f"last at {row['last'][0]} from {row['last'][2]}\n")
                    report.write(f"  {row['clock']}: widest tree from {row['tree_source']}\n")
                if row["tied"]:
                    report.write(f"  {row['clock']}: {row['tied']} reset pins without a timed release "
                                 f"(tied, or cleared from a port)\n")
            report.write(f"\n{corner} corner, macro clock pins by query of the layout's block instances\n")
            report.write(f"{'mode':5} {'clock':10} {'macros':>6} {'pins':>6} {'sinks':>6}\n")
            for row in macro_rows.get(corner, []):
                report.write(f"{row['mode']:5} {row['clock']:10} {row['instances']:6d} {row['layout']:6d} "
                             f"{row['sinks']:6d}\n")
            report.write(f"\n{corner} corner, port registers, late clock arrival in ns\n")
            report.write(f"{'clock':10} {'ports':10} {'count':>6} {'inputs':>6} {'outputs':>7} {'other':>5} "
                         f"{'mean':>8} {'earliest':>8} {'latest':>8}\n")
            for row in port_rows.get(corner, []):
                report.write(f"{row['clock']:10} {row['pattern']:10} {row['registers']:6d} {row['from_inputs']:6d} "
                             f"{row['to_outputs']:7d} {row['other']:5d} {row['mean']:8.3f} {row['earliest']:8.3f} "
                             f"{row['latest']:8.3f}\n")
        for gate in args.behind_gate:
            report.write(f"\nsinks behind {gate}, late arrival in ns against the {args.insertion} ns limit\n")
            report.write(f"{'mode':5} {'clock':9} {'corner':6} {'sinks':>6} {'buffers':>7} {'levels':>6} "
                         f"{'latest':>8}  latest sink\n")
            lines = [gate_line(row) for row in gate_rows if row["gate"] == gate]
            report.write("\n".join(lines or ["not measured"]) + "\n")
        if any(row["spares"] or row["stray"] for row in unclocked_rows):
            report.write("\nregisters without a clock\n")
            for row in unclocked_rows:
                report.write(f"{row['mode']:5} {row['corner']:6} spare flops {row['spares']}, others {len(row['stray'])}"
                             f"{', first ' + row['stray'][0] if row['stray'] else ''}\n")
        if comparison:
            report.write(f"\nport-register means against {args.reference}, limit {args.mean_shift} ns\n")
            report.write("\n".join(comparison) + "\n")
        for line in misses:
            report.write(f"MISS {line}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database (.odb) or DEF of a stage with a clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    # The scan clock is judged in shift, without reset release, since test mode passes the resets straight through.
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--shift-clock", default="clk_scan")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(kit.CORNERS))
    parser.add_argument("--parasitics", default="auto", choices=["auto", "placement", "extract"])
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--insertion", type=float, default=2.7)
    parser.add_argument("--reset-spread", type=float, default=1.5)
    # Interfaces are named by their clock and their ports' prefix.
    parser.add_argument("--interfaces", nargs="*", default=["clk_core=dec_*", "clk_fe=fe_*", "hclk=h*"],
                        metavar="CLOCK=PATTERN")
    parser.add_argument("--write-reference", metavar="FILE", help="write the port-register means as a reference")
    parser.add_argument("--reference", metavar="FILE", help="port-register means of an earlier layout")
    parser.add_argument("--mean-shift", type=float, default=0.1)
    parser.add_argument("--behind-gate", action="append", default=[], metavar="INSTANCE",
                        help="clock gate cell whose sinks are reported and held to the insertion limit in both modes")
    parser.add_argument("--macro-sinks", nargs="*", default=[], metavar="CLOCK=COUNT",
                        help="macro clock pins that each named clock must reach in the layout")
    parser.add_argument("--out", default="build/checks/clock_tree")
    args = parser.parse_args()
    if not all(interface.count("=") == 1 for interface in args.interfaces):
        parser.error("--interfaces takes CLOCK=PATTERN")
    args.interfaces = [tuple(interface.split("=")) for interface in args.interfaces]
    try:
        args.macro_sinks = {clock: int(count) for clock, count in (item.split("=") for item in args.macro_sinks)}
    except ValueError:
        parser.error("--macro-sinks takes CLOCK=COUNT")
    args.behind_gate = list(dict.fromkeys(args.behind_gate))

    try:
        kit.require(args.db, args.sdc, args.shift_sdc)
        os.makedirs(args.out, exist_ok=True)
        reference = read_reference(args.reference) if args.reference else None
        results = {}
        port_rows = {}
        gate_rows = []
        unclocked_rows = []
        macro_rows = {}
        misses = []
        interface_misses = []
        for corner in args.corners:
            data, parasitics = measure(args, corner, args.sdc, "", args.interfaces)
            rows, corner_misses = judge(args, corner, data)
            port_rows[corner], port_misses = port_arrivals(corner, data, args.interfaces)
            corner_misses += port_misses
            interface_misses += port_misses
            func_gates, gate_misses = behind_gates(args, corner, "func", data)
            corner_misses += gate_misses
            unclocked_row, unclocked_misses = without_clock(corner, "func", data)
            unclocked_rows.append(unclocked_row)
            corner_misses += unclocked_misses
            func_clocks = sorted(set(data[0]) | {clock for _, found in data[6]["pins"].values() for clock in found})
            func_macros, macro_misses = macro_pins(args, corner, "func", data, func_clocks)
            corner_misses += macro_misses
            every = measure(args, corner, args.shift_sdc, "_shift")[0]
            sinks = every[0]
            if args.shift_clock not in sinks:
                raise kit.CannotRun(f"{args.shift_sdc}: no sinks of {args.shift_clock}")
            shift_data = ({args.shift_clock: sinks[args.shift_clock]}, {}, {}, {}, every[4], every[5], every[6])
            shift_rows, shift_misses = judge(args, corner, shift_data, judge_resets=False)
            shift_gates, gate_misses = behind_gates(args, corner, "shift", shift_data)
            shift_misses += gate_misses
            unclocked_row, unclocked_misses = without_clock(corner, "shift", shift_data)
            unclocked_rows.append(unclocked_row)
            shift_misses += unclocked_misses
            shift_macros, macro_misses = macro_pins(args, corner, "shift", shift_data, [args.shift_clock])
            shift_misses += macro_misses
            macro_rows[corner] = func_macros + shift_macros
            gate_rows += func_gates + shift_gates
            results[corner] = (parasitics, rows + shift_rows)
            misses += corner_misses + shift_misses
        every_port_row = [row for corner in args.corners for row in port_rows[corner]]
        counted = {row["clock"] for rows in macro_rows.values() for row in rows}
        misses += [f"{clock}: no such clock in either mode, for its macro clock pin count"
                   for clock in sorted(set(args.macro_sinks) - counted)]
        gate_rows.sort(key=lambda row: (args.behind_gate.index(row["gate"]), row["mode"] != "func",
                                        args.corners.index(row["corner"]), row["clock"]))
        if args.write_reference:
            write_reference(args.write_reference, args, every_port_row)
        comparison = []
        if reference is not None:
            comparison, reference_misses = compare(args, every_port_row, reference)
            misses += reference_misses
    except kit.CannotRun as reason:
        kit.cannot_run(NAME, reason)

    report = os.path.join(args.out, "clock_tree.rpt")
    write_report(report, args, results, port_rows, gate_rows, unclocked_rows, macro_rows, comparison, misses)
    for row in every_port_row:
        print(f"port registers {row['clock']} {row['corner']}: {row['registers']}, mean late arrival "
              f"{row['mean']:.3f} ns")
    for row in gate_rows:
        print(f"behind {row['gate']} {row['mode']} {row['clock']} {row['corner']}: {row['sinks']} sinks, latest "
              f"{row['latest']:.3f} ns at {row['latest_pin']}")
    for corner, (_, rows) in results.items():
        for row in rows:
            if row["first"]:
                print(f"reset release {row['clock']} {corner}: {row['reset_pins']} pins from {row['reset_sources']} "
                      f"trees, spread {row['spread']:.3f} ns, worst tree {row['tree_spread']:.3f} ns")
    if comparison:
        print("\n".join(comparison))
    worst = {key: max(row[key] for _, rows in results.values() for row in rows) for key in ("skew", "insertion")}
    spreads = [row["spread"] for _, rows in results.values() for row in rows if math.isfinite(row["spread"])]
    trees = [row["tree_spread"] for _, rows in results.values() for row in rows if math.isfinite(row["tree_spread"])]
    text = (f"worst skew {worst['skew']:.3f} ns, insertion {worst['insertion']:.3f} ns, reset spread "
            f"{max(spreads) if spreads else float('nan'):.3f} ns per domain and "
            f"{max(trees) if trees else float('nan'):.3f} ns per tree over {', '.join(args.corners)} on {args.db}; "
            f"table in {report}")
    for gate in args.behind_gate:
        rows = [row for row in gate_rows if row["gate"] == gate]
        figures = ", ".join(f"{row['mode']} {row['clock']} {row['corner']} {row['latest']:.3f}" for row in rows)
        text += f"; behind {gate} " + (f"{max(row['sinks'] for row in rows)} sinks, latest {figures} ns"
                                       if rows else "not measured")
    counts = []
    for mode in ("func", "shift"):
        found = [f"{row['clock']} {row['layout']}" for row in macro_rows[args.corners[0]]
                 if row["mode"] == mode and row["layout"]]
        if found:
            counts.append(f"{', '.join(found)} in {mode}")
    text += f"; macro clock pins {' and '.join(counts)}" if counts else "; no macro clock pins"
    idle = max((row["spares"] for row in unclocked_rows), default=0)
    if idle:
        text += f"; {idle} spare flops without a clock"
    if reference is not None:
        text += f"; port-register means against {args.reference}"
    if args.write_reference:
        text += f"; reference written to {args.write_reference}"
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    # A run that writes a reference stands by the port-register rows that it writes. The reference layout's other
    # misses are only listed, because release 1.2's reset trees miss the spread per domain and its port registers are
    # still the reference.
    judged = interface_misses if args.write_reference else misses
    if len(judged) < len(misses):
        text += f" ({len(misses) - len(judged)} listed, not judged when writing a reference)"
    kit.finish(NAME, not judged, text)


if __name__ == "__main__":
    main()
