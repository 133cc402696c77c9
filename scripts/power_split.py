#!/usr/bin/env python3
"""Instance power of a routed design split by clock source: clk_core's running clock, per burst, other domains."""

import argparse
import fnmatch
import collections
import math
import os
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_fe", "hclk", "clk_ncr")
CORE = "clk_core"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER = re.compile(r"^sg13g2_(?:s?df|dl[hl])")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(?:buf|inv)_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")
CLOCK_MUX = re.compile(r"^u_\w+_clock_mux\.u_mux$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(?:fill|decap|tap|filler)")
KNOWN_CELL = re.compile(r"^(?:sg13g2_\w+|RM_IHPSG13_\w+)$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
FOLLOWED = {"buffer": ("A", ("X", "Y")), "mux": ("A0", ("X",)), "gate": ("CLK", ("GCLK",))}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[(){}\[\].,;:=])
""", re.S | re.X)

# Power classes in table order: (key, group, label)
CLASSES = (
    ("ungated_registers", "running", "ungated registers"),
    ("trees_above", "running", "clock tree above the gates"),
    ("gates", "running", "clock gates"),
    ("gated_registers", "per burst", "registers behind a gate"),
    ("trees_behind", "per burst", "clock tree behind the gates"),
    ("logic", "per burst", "logic, ties, antennas and fill"),
    ("srams", "per burst", "SRAMs"),
    ("other_registers", "other domains", "registers"),
    ("other_trees", "other domains", "clock trees and gates"),
)
GROUPS = ("running", "per burst", "other domains")


class InputError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # A usage error must not look like a pass or a crash, so it exits 1 like every other failure.
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"power_split: error: {message}")


# Netlist reading
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.loads = collections.defaultdict(list)
        self.tokens = []
        self.position = 0
        with open(path) as source:
            self.tokenize(source.read())
        self.parse()
        if not self.cells:
            raise InputError(f"{path}: no cell instances found")
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    self.loads[self.root(net)].append((name, pin))

    def tokenize(self, text):
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise InputError(f"{self.path}:{line}: can't read '{text[position:position + 40].splitlines()[0]}'")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                self.tokens.append((kind, value.rstrip() if kind == "escaped" else value, line))
            line += value.count("\n")
            position = match.end()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise InputError(f"{self.path}: ends inside a statement")
        if expected is not None and value != expected:
            raise InputError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise InputError(f"{self.path}:{line}: expected a name, found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        self.take("module")
        self.identifier()
        self.skip_statement()
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.position += 1
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise InputError(f"{self.path}:{line}: can't parse a statement starting with '{value}'")
        if self.position != len(self.tokens):
            raise InputError(f"{self.path}:{self.peek()[2]}: text after endmodule (only one flat module is read)")

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.take() == ";":
                return

    def net_list(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.net_list()
                if self.take() == "}":
                    return nets
        if kind == "number":
            self.take()
            return []
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if self.peek()[1] == ":":
                raise InputError(f"{self.path}:{line}: part select of {name} in a connection is not read")
            self.take("]")
            return [f"{name}[{index}]"]
        width = self.widths.get(name)
        if width:
            step = 1 if width[0] < width[1] else -1
            return [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
        return [name]

    def assign(self):
        line = self.peek()[2]
        self.take("assign")
        left = self.net_list()
        self.take("=")
        right = self.net_list()
        self.take(";")
        if len(left) != len(right):
            raise InputError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias[self.root(target)] = self.root(source)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def instance(self):
        line = self.peek()[2]
        cell = self.identifier()
        name = self.identifier().lstrip("\\")
        if self.peek()[1] != "(":
            raise InputError(f"{self.path}:{line}: can't parse a statement starting with '{cell} {name}'")
        if not KNOWN_CELL.match(cell):
            raise InputError(f"{self.path}:{line}: instance {name} of unknown cell {cell}")
        if name in self.cells:
            raise InputError(f"{self.path}:{line}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.net_list()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def output(self, name, pins):
        for pin in pins:
            if self.pins[name].get(pin):
                return self.root(self.pins[name][pin][0])
        return None


def role(name, cell):
    if REGISTER.match(cell):
        return "register"
    if GATE.match(cell):
        return "gate"
    if SRAM.match(cell):
        return "sram"
    if BUFFER.match(cell):
        return "buffer"
    if MUX.match(cell) and CLOCK_MUX.match(name):
        return "mux"
    return "logic"


def clock_pins(cell):
    if SRAM.match(cell):
        return ("A_CLK", "B_CLK")
    return ("GATE", "GATE_N") if LATCH.match(cell) else ("CLK",)


# Clock network
# Each functional port is followed through buffers, inverters, the clock mux's A0 input and clock gates. A register
# or SRAM clock pin ends a branch, and any other pin that a clock net reaches is an error, because its power would
# be classed without being traced.
def trace(netlist, root_gate):
    clock_of = {}
    behind_gate = {}
    sinks = {}
    problems = []
    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input":
            raise InputError(f"clock port {port} not found among the netlist's inputs")
        start = netlist.root(port)
        if not netlist.loads.get(start):
            raise InputError(f"clock port {port} drives nothing in the netlist")
        pending = [(start, None)]
        seen = {start}
        while pending:
            net, gate = pending.pop()
            for name, pin in netlist.loads[net]:
                cell = netlist.cells[name]
                kind = role(name, cell)
                if kind in ("register", "sram") and pin in clock_pins(cell):
                    earlier = sinks.setdefault(name, {}).setdefault(pin, (port, gate))
                    if earlier[0] != port:
                        problems.append(f"pin {pin} of {name} is reached from both {earlier[0]} and {port}")
                    continue
                if kind not in FOLLOWED or pin != FOLLOWED[kind][0]:
                    problems.append(f"{port} reaches pin {pin} of {name} ({cell}), which the trace does not follow")
                    continue
                if name in clock_of and clock_of[name] != port:
                    problems.append(f"{name} ({cell}) is reached from both {clock_of[name]} and {port}")
                    continue
                clock_of[name] = port
                behind_gate[name] = gate
                inner = gate
                if kind == "gate" and name != root_gate and gate is None:
                    inner = name
                out = netlist.output(name, FOLLOWED[kind][1])
                if out is None:
                    problems.append(f"{name} ({cell}) on {port}'s tree has no output net")
                elif out not in seen:
                    seen.add(out)
                    pending.append((out, inner))
    if root_gate not in clock_of or clock_of[root_gate] != CORE:
        problems.append(f"root gate {root_gate} is not on {CORE}'s tree")
    return clock_of, behind_gate, sinks, problems


# Power list reading
def read_power(path):
    rows = {}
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
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def match_lists(netlist, power):
    problems = []
    physical = collections.Counter()
    for name, (cell, _) in power.items():
        if name in netlist.cells:
            if netlist.cells[name] != cell:
                problems.append(f"{name} is {cell} in the power list but {netlist.cells[name]} in the netlist")
        elif PHYSICAL_ONLY.match(cell):
            physical[cell] += 1
        else:
            problems.append(f"{name} ({cell}) is in the power list but not in the netlist")
    missing = sorted(name for name in netlist.cells if name not in power)
    for name in missing:
        problems.append(f"{name} ({netlist.cells[name]}) is in the netlist but not in the power list")
    return physical, problems


# Classes
def classify(netlist, power, clock_of, behind_gate, sinks, root_gate, spares=None):
    split = collections.Counter()
    counts = collections.Counter()
    problems = []
    sram_clocks = {}
    gates_in_series = []
    for name, cell in netlist.cells.items():
        kind = role(name, cell)
        milliwatts = power[name][1]
        if kind == "register":
            reached = [sinks.get(name, {}).get(pin) for pin in clock_pins(cell)]
            reached = [source for source in reached if source]
            if not reached and spares and fnmatch.fnmatchcase(name, spares):
                # A spare flop's clock is tied, so it counts with the logic and ties.
                split["logic"] += milliwatts
                counts["logic"] += 1
                continue
            if not reached:
                net = netlist.pins[name].get(clock_pins(cell)[0], ["(unconnected)"])
                problems.append(f"register {name}: clock net {net[0] if net else '(unconnected)'} can't be "
                                "traced to a clock port")
                continue
            port, gate = reached[0]
            key = ("gated_registers" if gate else "ungated_registers") if port == CORE else "other_registers"
        elif kind == "sram":
            sram_clocks[name] = {pin: source[0] for pin, source in sinks.get(name, {}).items()}
            key = "srams"
        elif name in clock_of:
            port = clock_of[name]
            gate = behind_gate[name]
            if port != CORE:
                key = "other_trees"
            elif kind == "gate" and name != root_gate:
                key = "gates"
                if gate:
                    gates_in_series.append((name, gate))
            else:
                key = "trees_behind" if gate else "trees_above"
        else:
            key = "logic"
        split[key] += milliwatts
        counts[key] += 1
    return split, counts, sram_clocks, gates_in_series, problems


# Report
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def group_totals(split):
    totals = collections.Counter()
    for key, group, _ in CLASSES:
        totals[group] += split[key]
    return totals


def projection(totals, scale_from, scale_to):
    return totals["running"] * scale_from / scale_to + totals["per burst"] + totals["other domains"]


def report(args, split, counts, physical, sram_clocks, gates_in_series):
    totals = group_totals(split)
    total = sum(totals.values())
    lines = [f"Generated by scripts/power_split.py from ``{args.netlist}`` and ``{args.instances}``.", ""]

    rows = []
    for group in GROUPS:
        for key, member, label in CLASSES:
            if member == group:
                rows.append([group, label, f"{counts[key]:,}", f"{split[key]:.2f}"])
        rows.append([group, "sum", "", f"{totals[group]:.2f}"])
    rows.append(["total", "", f"{sum(counts.values()):,}", f"{total:.2f}"])
    lines += table(["clock source", "class", "instances", "mW"], rows)
    lines.append("")

    if args.scale_from:
        projected = projection(totals, args.scale_from, args.scale_to)
        lines += [f"At a clk_core period of {args.scale_to:g} ns instead of {args.scale_from:g} ns the running part "
                  f"scales with the clock and the rest stays: {totals['running']:.2f} x {args.scale_from:g} / "
                  f"{args.scale_to:g} + {totals['per burst']:.2f} + {totals['other domains']:.2f} = "
                  f"{projected:.2f} mW.", ""]

    lines += ["Power is sign-off's total_w per instance at the typical corner. The clock network is traced by nets "
              f"from each functional port ({', '.join(CLOCK_PORTS)}) through buffers, inverters, the A0 input of "
              "the ``u_*_clock_mux.u_mux`` cells and the CLK pin of clock gates, down to register and SRAM clock "
              "pins. clk_scan enters the muxes on A1 and is not traced, so every cell is classed by its "
              "functional clock. The classes are decided as follows:", "",
              f"- A clk_core register is gated when its path from the port passes a clock gate other than the "
              f"root gate ``{args.root_gate}``, and ungated otherwise (the free-running branch included).",
              "- The clk_core clock tree above the gates is every buffer, inverter and mux between the port and the "
              "CLK pins of the gates, with the root gate itself. The tree behind the gates is what lies below "
              "their GCLK pins.",
              "- The gates are every clock gate on clk_core below the root, inferred by synthesis or instantiated "
              "in the RTL, such as the datapath and dump gates of the search engine. Their CLK pin runs with the "
              "clock, so they count as running.",
              "- Registers, tree cells and gates reached from clk_fe, hclk or clk_ncr are other domains.",
              "- Logic is every cell that is not a register, a traced clock cell or an SRAM: combinational cells, "
              "data and reset buffers, the scan clock's own buffers, ties, antenna diodes and fill. It is summed "
              "in one line under per burst, whatever clock drives it.",
              "- Every SRAM counts as per burst, including the sample ring, whose write port runs on clk_fe.", "",
              "Logic and SRAMs are assigned as in the derivation of release 3.0's power goal, so that the figures "
              "can be compared with it.", ""]

    rows = [[name, ", ".join(f"{pin} {port}" for pin, port in sorted(clocks.items())) or "none traced"]
            for name, clocks in sorted(sram_clocks.items())]
    lines += ["SRAM clock pins as traced:", ""] + table(["SRAM", "clock pins"], rows) + [""]
    if gates_in_series:
        lines += [f"{len(gates_in_series)} gates lie behind another gate and still count as gates, for example "
                  f"``{gates_in_series[0][0]}`` behind ``{gates_in_series[0][1]}``.", ""]
    if physical:
        lines += ["Physical-only cells in the power list and not in the netlist, counted under logic: "
                  + ", ".join(f"{count:,} {cell}" for cell, count in sorted(physical.items())) + ".", ""]
    return "\n".join(lines)


def counted(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


def main():
    parser = Parser(description="Instance power split by clock source into clk_core running, per burst and "
                                "other domains")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog of the final layout")
    parser.add_argument("--instances", required=True, help="sign-off's power list by instance (TSV)")
    parser.add_argument("--out", required=True, help="RST table to write")
    parser.add_argument("--root-gate", default="u_clock_gate.u_cell", help="clk_core's root clock gate")
    parser.add_argument("--spares", metavar="PATTERN", help="spare cells, whose flops have a tied clock")
    parser.add_argument("--scale-from", type=float, metavar="NS", help="clk_core period of the data (ns)")
    parser.add_argument("--scale-to", type=float, metavar="NS", help="clk_core period to project to (ns)")
    args = parser.parse_args()
    if (args.scale_from is None) != (args.scale_to is None):
        parser.error("--scale-from and --scale-to go together")
    if args.scale_from is not None and (args.scale_from <= 0 or args.scale_to <= 0):
        parser.error("periods must be positive")

    try:
        for path in (args.netlist, args.instances):
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        netlist = Netlist(args.netlist)
        power = read_power(args.instances)
        physical, problems = match_lists(netlist, power)
        if problems:
            raise InputError(f"the netlist and the power list differ in {counted(len(problems), 'instance')}, "
                             f"first: {problems[0]}", problems)
        clock_of, behind_gate, sinks, problems = trace(netlist, args.root_gate)
        if problems:
            raise InputError(f"{counted(len(problems), 'fault')} on the clock network, first: {problems[0]}",
                             problems)
        for name, cell in netlist.cells.items():
            if role(name, cell) == "sram" and name not in sinks:
                raise InputError(f"SRAM {name}: no clock pin can be traced to a clock port")
        split, counts, sram_clocks, gates_in_series, problems = classify(netlist, power, clock_of, behind_gate,
                                                                         sinks, args.root_gate, args.spares)
        if problems:
            raise InputError(f"{counted(len(problems), 'register')} without a traced clock, first: {problems[0]}",
                             problems)
    except InputError as error:
        message, *details = error.args
        print(f"power_split: error: {message}", file=sys.stderr)
        for detail in details[0][1:20] if details else []:
            print(f"  {detail}", file=sys.stderr)
        return 1
    except OSError as error:
        sys.exit(f"power_split: error: {error}")

    text = report(args, split, counts, physical, sram_clocks, gates_in_series)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
