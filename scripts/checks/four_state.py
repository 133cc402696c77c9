#!/usr/bin/env python3
"""Four-state runs of the RTL or a netlist from X: no control output unknown once its domain's reset has acted."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402
import spares  # noqa: E402
from scan_chains import Netlist  # noqa: E402

VERDICT = re.compile(r"^FOUR STATE (PASS|FAIL)(.*)$", re.M)
MISS = re.compile(r"^FOUR STATE MISS (.*)$", re.M)
UNKNOWN = re.compile(r"^FOUR STATE UNKNOWN (\S+): (.*)$", re.M)
START = re.compile(r"^unknown before any reset:(.*)$", re.M)
SCAN_OUT = re.compile(r"^scan_out bits unknown with scan_en low: ([01]{8})$", re.M)
SNAPSHOT = re.compile(r"^FOUR STATE SNAPSHOT (\S+) at ([\d.]+) us in (.*)$", re.M)
UNKNOWN_ELEMENT = re.compile(r"^X (\d+) ([01]+)$")

# Resets all at once, then one at a time with the bus reset last and first, so that each domain also comes out of
# reset while the others still hold unknown state.
ORDERS = ["together", "core,fe,ncr,bus", "bus,ncr,fe,core"]

# hready follows the block's own hreadyout, always or, with the fabric's ready, in the block's own data phases.
LOOPBACK = {"hready": "hreadyout"}

# Integration rules of the chip. The address phase of the bus has no reset, so its registers clear only at an hclk
# edge with hready high, and the soft reset bit holds unknown until hresetn first acts.
RULES = {
    "R-a": "hready high while hresetn is asserted",
    "R-b": "hresetn asserted at power-up with or before the other resets, and released no later",
}


def outside_rules(order, ready):
    """The rules that a run falls outside, each with the reason."""
    reasons = {}
    if ready == "own":
        reasons["R-a"] = ("hready follows the block's own hreadyout, which is unknown until an hclk edge with hready "
                          "high")
    first = order.split(",")[0]
    if first not in ("together", "bus"):
        reasons["R-b"] = (f"the {first} reset is released before hresetn is first asserted, while the soft reset bit "
                          "is still unknown")
    return reasons


# Inputs of each kind of state element that the probe tests, and the cell pins that drive a net
FLOP_INPUTS = ["D", "SCD", "SCE", "CLK", "RESET_B"]
GATE_INPUTS = ["GATE", "SCE", "CLK"]
MACRO_INPUTS = ["CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM"]
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_sdf\w+")
GATE = re.compile(r"sg13g2_slgcp_\d+")
MACRO = re.compile(r"RM_IHPSG13_\w+")
MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
MACRO_PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class Cone:
    """State elements of the netlist and the combinational cells between them, for tracing unknown values."""

    def __init__(self, path):
        netlist = Netlist(path)
        self.cells = netlist.cells
        self.pins = netlist.pins
        self.assigns = netlist.assigns
        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
        self.elements = [name for name, cell in self.cells.items() if FLOP.fullmatch(cell) or GATE.fullmatch(cell)]

        # Macro buses, which the chain tracer leaves out
        self.macro_inputs = {}
        for match in MACRO_INSTANCE.finditer(open(path).read()):
            name = match.group(2)
            self.elements.append(name)
            inputs = {}
            for pin, value in MACRO_PIN.findall(match.group(3)):
                nets = [net.strip().lstrip("\\") for net in value.strip("{}").split(",") if net.strip()]
                if pin.endswith("_DOUT"):
                    for net in nets:
                        self.driver[net] = name
                elif pin.split("_", 1)[1] in MACRO_INPUTS:
                    inputs[pin] = nets
            self.macro_inputs[name] = inputs
        self.index = {name: number for number, name in enumerate(self.elements)}
        self.gates = [name for name, pins in self.pins.items() if name not in self.index and ({"X", "Y"} & set(pins))]

        # Registers whose clock is constant never leave their reset or unknown state; only a spare flop may be one.
        connections = spares.netlist_connections(netlist)
        constant = [name for name, cell in self.cells.items()
                    if spares.REGISTER.fullmatch(cell) and connections.constant_clock(name)]
        self.idle_spares = sorted(name for name in constant if connections.is_spare_flop(name))
        self.unclocked = sorted(name for name in constant if name not in self.idle_spares)

    def port_nets(self, port):
        names = [port] + [f"{port}[{bit}]" for bit in range(64)]
        return [self.assigns.get(name, name) for name in names if name in self.assigns or name in self.driver]

    def inputs(self, name):
        """The tested inputs of a state element and their nets, in the probe's order."""
        cell = self.cells[name]
        if MACRO.fullmatch(cell):
            return sorted(self.macro_inputs[name].items())
        names = FLOP_INPUTS if FLOP.fullmatch(cell) else GATE_INPUTS
        return [(pin, [self.pins[name].get(pin)]) for pin in names]

    def kind(self, name):
        cell = self.cells[name]
        if MACRO.fullmatch(cell):
            return "SRAM"
        if GATE.fullmatch(cell):
            return "clock gate"
        reset = self.pins[name].get("RESET_B")
        source = self.driver.get(reset)
        if reset == "1'b1" or (source and self.cells[source].startswith("sg13g2_tiehi")):
            return "no reset"
        return "reset"

    def sources(self, net, snapshot):
        """Unknown state elements and looped ports that an unknown net comes from, through unknown cell outputs only."""
        if net in snapshot.memo:
            return snapshot.memo[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in snapshot.memo:
                found |= snapshot.memo[current]
                continue
            name = self.driver.get(current)
            if name is None:
                if current in snapshot.ports:
                    found.add(("port", current))
            elif name in self.index:
                if name in snapshot.unknown:
                    found.add(("element", name))
            elif name in snapshot.gates:
                stack += [value for pin, value in self.pins[name].items() if pin not in OUTPUT_PINS]
        snapshot.memo[net] = frozenset(found)
        return snapshot.memo[net]

    def probe(self, path):
        """A top that runs the bench and, on each snapshot, prints every unknown state element with its unknown inputs,
        every unknown cell output and the looped ports that are unknown."""
        lines = ["module four_state_probe;", "", "  four_state_tb bench ();", "",
                 "  always @(bench.snapshot) begin",
                 "    $display(\"FOUR STATE SNAPSHOT %s at %0.3f us in %s\", bench.snapshot_names, $realtime / 1000.0, "
                 "bench.step);"]
        for number, name in enumerate(self.elements):
            scope = f"bench.dut.\\{name} "
            cell = self.cells[name]
            if MACRO.fullmatch(cell):
                outputs = ["A_DOUT", "B_DOUT"] if "2P" in cell else ["A_DOUT"]
                state = " | ".join(f"$isunknown({scope}.{pin})" for pin in outputs)
            elif GATE.fullmatch(cell):
                state = f"$isunknown({scope}.int_fwire_int_GATE)"
            else:
                state = f"$isunknown({scope}.Q)"
            tests = ", ".join(f"$isunknown({scope}.{pin})" for pin, _ in self.inputs(name))
            lines.append(f"    if ({state}) $display(\"X {number} %b\", {{{tests}}});")
        for number, name in enumerate(self.gates):
            pin = "X" if "X" in self.pins[name] else "Y"
            lines.append(f"    if ($isunknown(bench.dut.\\{name} .{pin})) $display(\"N {number}\");")
        for port in LOOPBACK:
            lines.append(f"    if ($isunknown(bench.dut.{port})) $display(\"P {port}\");")
        lines += ["    $display(\"FOUR STATE SNAPSHOT END\");", "  end", "", "endmodule", ""]
        with open(path, "w") as output:
            output.write("\n".join(lines))


class Snapshot:
    """Unknown state elements, cell outputs and looped ports at one moment of a run."""

    def __init__(self):
        self.unknown = {}
        self.gates = set()
        self.ports = set()
        self.memo = {}


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def group(names):
    """Bus bits under one name, as in u_unit.count[0:15] (16)."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in sorted(buses.items()):
        numbered = sorted(bit for bit in bits if bit is not None)
        if not numbered:
            words.append(base)
        elif len(numbered) == 1:
            words.append(f"{base}[{numbered[0]}]")
        else:
            words.append(f"{base}[{numbered[0]}:{numbered[-1]}] ({len(numbered)})")
    return words


def unknown_inputs(cone, unknown, name):
    """The unknown inputs of a state element that explain it. The scan input counts only while the scan enable is
    unknown, and an unknown clock or reset hides whatever the data is."""
    pins = {pin: nets for (pin, nets), flag in zip(cone.inputs(name), unknown[name]) if flag == "1"}
    if "SCE" not in pins:
        pins.pop("SCD", None)
    dominant = {pin: nets for pin, nets in pins.items() if pin in ("CLK", "RESET_B") or pin.endswith("_CLK")}
    return dominant or pins


def roots(cone, snapshot, output):
    """Strongly connected groups of unknown state elements that feed an unknown output and are fed by no other."""
    def feeders(node):
        if node[0] == "port":
            looped = LOOPBACK[node[1]]
            return set().union(*[cone.sources(net, snapshot) for net in cone.port_nets(looped)])
        found = set()
        for nets in unknown_inputs(cone, snapshot.unknown, node[1]).values():
            for net in nets:
                found |= cone.sources(net, snapshot)
        return found

    start = [node for net in cone.port_nets(output) for node in cone.sources(net, snapshot)]
    edges = {}
    stack = list(start)
    while stack:
        node = stack.pop()
        if node in edges:
            continue
        edges[node] = list(feeders(node))
        stack += edges[node]

    # Tarjan's components, iteratively
    order = {}
    low = {}
    component = {}
    on_stack = []
    counter = 0
    for root in edges:
        if root in order:
            continue
        work = [(root, iter(edges[root]))]
        order[root] = low[root] = counter
        counter += 1
        on_stack.append(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in order:
                    order[successor] = low[successor] = counter
                    counter += 1
                    on_stack.append(successor)
                    work.append((successor, iter(edges[successor])))
                    advanced = True
                    break
                if successor not in component:
                    low[node] = min(low[node], order[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == order[node]:
                members = []
                while True:
                    member = on_stack.pop()
                    component[member] = node
                    members.append(member)
                    if member == node:
                        break
    fed = {component[node] for node in edges for source in edges[node] if component[source] != component[node]}
    groups = {}
    for node in edges:
        if component[node] not in fed:
            groups.setdefault(component[node], []).append(node)
    return list(groups.values())


def describe(cone, unknown, members):
    """One line for a group of unknown elements: names by kind, and which of their inputs are unknown."""
    by_kind = {}
    for node in members:
        if node[0] == "port":
            by_kind.setdefault("the bench's loop", []).append(f"{node[1]} from {LOOPBACK[node[1]]}")
            continue
        name = node[1]
        pins = sorted(unknown_inputs(cone, unknown, name))
        kind = cone.kind(name) + (f", unknown {' '.join(pins)}" if pins else ", inputs known")
        by_kind.setdefault(kind, []).append(short(name))
    parts = []
    for kind, names in sorted(by_kind.items()):
        words = group(names)
        shown = ", ".join(words[:6]) + (f" and {len(words) - 6} more" if len(words) > 6 else "")
        parts.append(f"{kind}: {shown}")
    return "; ".join(parts)


def trace(cone, text):
    """Sources of the outputs found unknown at the first snapshot of a run, as report lines. Later unknowns can follow
    from the first and are not traced."""
    match = SNAPSHOT.search(text)
    if not match:
        if UNKNOWN.search(text):
            raise kit.CannotRun("an output was unknown but the probe printed no snapshot")
        return []
    outputs, time, step = match.groups()
    snapshot = Snapshot()
    for line in text[match.end():].splitlines()[1:]:
        if line.startswith("FOUR STATE SNAPSHOT END"):
            break
        words = line.split()
        if UNKNOWN_ELEMENT.match(line):
            snapshot.unknown[cone.elements[int(words[1])]] = words[2]
        elif len(words) == 2 and words[0] == "N" and words[1].isdigit():
            snapshot.gates.add(cone.gates[int(words[1])])
        elif len(words) == 2 and words[0] == "P" and words[1] in LOOPBACK:
            snapshot.ports.add(words[1])
        else:
            raise kit.CannotRun(f"unparsed snapshot line '{line}'")
    else:
        raise kit.CannotRun(f"snapshot of {outputs} at {time} us has no end")
    sources = {}
    for output in outputs.split(","):
        for members in sorted(roots(cone, snapshot, output), key=len):
            source = f"{len(members)} elements, {describe(cone, snapshot.unknown, members)}"
            sources.setdefault(source, []).append(output)
    lines = [f"first unknown at {time} us in {step}, {len(snapshot.unknown)} state elements unknown"]
    lines += [f"  source of {', '.join(names)}: {source}" for source, names in sources.items()]
    if not sources:
        lines.append(f"  no unknown state element feeds {outputs}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design's own")
    parser.add_argument("--netlist", help="gate-level netlist to run in place of the RTL")
    parser.add_argument("--orders", nargs="+", default=ORDERS)
    parser.add_argument("--hready", nargs="+", choices=["own", "fabric"], default=["own"],
                        help="hready from the block's own hreadyout, or high outside the block's data phases")
    parser.add_argument("--integration-rules", action="store_true",
                        help="judge only the runs that meet the rules R-a and R-b, and list the others unjudged")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(folder, "four_state_tb.sv")
    name = "four-state netlist" if args.netlist else "four-state"

    results = []
    unclocked = []
    try:
        kit.require(args.simulator, *kit.simulation_models())
        top = "four_state_tb"
        plusargs = []
        if args.netlist:
            kit.require(args.netlist)
            cone = Cone(args.netlist)
            unclocked = cone.unclocked
            os.makedirs(args.out, exist_ok=True)
            probe = os.path.join(os.path.abspath(args.out), "four_state_probe.sv")
            cone.probe(probe)
            design = [args.netlist, bench, probe]
            top = "four_state_probe"
            plusargs = ["+netlist"]
        else:
            kit.require(args.design)
            rtl = args.rtl or json.load(open(args.design))["files"]
            kit.require(*rtl)
            design = rtl + [bench]
        runs = [(order, ready) for ready in args.hready for order in args.orders]
        for order, ready in runs:
            label = order.replace(",", "_") + ("_fabric" if ready == "fabric" else "")
            log = os.path.join(os.path.abspath(args.out), f"{label}.log")
            command = [args.simulator, log, top] + kit.simulation_models() + design + [f"+order={order}"] + plusargs
            if ready == "fabric":
                command.append("+fabric_ready")
            status = kit.run(command, os.path.join(args.out, f"{label}.out"), args.timeout)
            kit.require(log)
            text = open(log).read()
            verdicts = VERDICT.findall(text)
            if len(verdicts) != 1 or (verdicts[0][0] == "PASS") != (status == 0):
                tail = " / ".join(text.strip().splitlines()[-2:])
                raise kit.CannotRun(f"order {order}: exit {status} with {len(verdicts)} verdicts: {tail}")
            start = START.search(text)
            detail = verdicts[0][1].strip(": ") + f"; unknown before reset:{start.group(1) if start else ' not printed'}"
            lines = [f"{signal} unknown: {summary}" for signal, summary in UNKNOWN.findall(text)]
            lines += [miss for miss in MISS.findall(text) if not re.match(r"\S+ unknown \(", miss)]
            if args.netlist:
                lines += trace(cone, text)
                scan_out = SCAN_OUT.search(text)
                if not scan_out:
                    raise kit.CannotRun(f"order {order}: no scan_out line")
                lines.append(f"scan_out bits unknown with scan_en low (not checked): {scan_out.group(1)}")
            outside = outside_rules(order, ready) if args.integration_rules else {}
            results.append((f"{order}, hready {ready}", verdicts[0][0] == "PASS", detail, lines, outside))
        if not [run for run in results if not run[4]]:
            raise kit.CannotRun("no run meets the integration rules R-a and R-b, so none is judged")
    except kit.CannotRun as reason:
        kit.cannot_run(name, reason)

    # Runs outside the rules are reported like the others but do not count towards the verdict.
    report = os.path.join(args.out, "four_state.rpt")
    with open(report, "w") as output:
        if args.netlist:
            output.write(f"netlist {args.netlist}\n")
            if cone.idle_spares or cone.unclocked:
                output.write(f"registers with a constant clock: spare flops {len(cone.idle_spares)}, others "
                             f"{len(cone.unclocked)}\n")
                output.write("".join(f"  CONSTANT CLOCK {register}\n" for register in cone.unclocked))
        if args.integration_rules:
            rules = "; ".join(f"{rule}, {text}" for rule, text in RULES.items())
            output.write(f"judged: the runs that meet the integration rules ({rules}); LISTED: the others\n")
        for run, passed, detail, lines, outside in results:
            outcome = "pass" if passed else "FAIL"
            if not args.integration_rules:
                output.write(f"reset order {run}: {outcome}, {detail}\n")
            elif outside:
                reasons = "; ".join(f"outside {rule}: {reason}" for rule, reason in outside.items())
                output.write(f"LISTED reset order {run}: {outcome}, {reasons}\n  {detail}\n")
                print(f"LISTED reset order {run}: {outcome}, {reasons}")
            else:
                output.write(f"judged reset order {run}: {outcome}, {detail}\n")
                print(f"judged reset order {run}: {outcome}")
            for line in lines:
                output.write(f"  {line}\n")
    judged = [run for run in results if not run[4]]
    listed = [run for run in results if run[4]]
    failed = [run for run, passed, _, _, _ in judged if not passed]
    subject = f"{'netlist ' + args.netlist if args.netlist else 'RTL'} from X"
    if args.integration_rules:
        text = (f"{len(judged)} runs of the {subject} judged, as they meet R-a ({RULES['R-a']}) and R-b "
                f"({RULES['R-b']}): {'; '.join(run for run, *_ in judged)}. {len(listed)} runs listed and not judged, "
                "as they fall outside a rule: ")
        text += "; ".join(f"{run} (outside {' and '.join(outside)}, "
                          f"{'pass' if passed else 'FAIL'})" for run, passed, _, _, outside in listed) or "none"
        passing = [run for run, passed, *_ in listed if passed]
        text += f". Listed runs that pass: {'; '.join(passing) or 'none'} ({report})"
    else:
        text = (f"{len(results)} runs of the {subject}, reset orders {'; '.join(args.orders)}, hready "
                f"{' and '.join(args.hready)} ({report})")
    if failed:
        first = [line for _, passed, _, lines, _ in judged if not passed for line in lines if "source of" in line]
        first += [lines[0] for _, passed, _, lines, _ in judged if not passed and lines] + ["no detail"]
        scope = "judged runs " if args.integration_rules else ""
        text += f"; misses in {scope}{'; '.join(failed)}, first: {first[0].strip()}"
    if args.netlist and cone.idle_spares:
        text += f"; {len(cone.idle_spares)} spare flops with a constant clock"
    if unclocked:
        text += f"; {len(unclocked)} registers with a constant clock that are no spare flop, first {unclocked[0]}"
    kit.finish(name, not failed and not unclocked, text)


if __name__ == "__main__":
    main()
