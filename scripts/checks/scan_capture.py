#!/usr/bin/env python3
"""Scan capture on a netlist: load every chain, give one capture edge with scan_en low, unload, and compare each
captured bit and the outputs with a simulation of the RTL from the same state."""

import argparse
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402
import spares  # noqa: E402
from scan_chains import Netlist  # noqa: E402
from scan_shift import read_report  # noqa: E402

NAME = "scan capture"
GATE_CELL = "sg13g2_slgcp_1"
MACRO_INSTANCE = re.compile(r"^\s*RM_IHPSG13_(1P|2P)_\w+\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
MACRO_PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# The kit's scan flops only clear, so synthesis builds a register that sets (u_unit.name$_DFF_PN1_) from one that
# clears with inverters around it, and the flop holds the register's complement.
SET_FLOP = re.compile(r"\$_DFFE?_[PN][PN]1[PN]?_$")

RESETS = ["rst_core_n", "rst_fe_n", "rst_ncr_n", "hresetn"]
OUTPUTS = [("fe_stop_ack", 1), ("dec_data", 16), ("dec_header", 1), ("dec_last", 1), ("dec_valid", 1),
           ("hrdata", 32), ("hreadyout", 1), ("hresp", 1)]
INPUT_BITS = 71
SRAM_BITS = 32

DONE = re.compile(r"^SCAN CAPTURE DONE patterns (\d+) strobes (\d+) missed (\d+) rule errors (\d+)$", re.M)
RULE_ERROR = re.compile(r"(?:STROBE IN RESET CYCLE|RESET LOW AT SHIFT EDGE)[^\n]*")
REGISTER = re.compile(r"^R (\S+) (\d+) (\d+)((?: -?\d+:-?\d+)*)$")

# Every fourth pattern switches one reset in its capture cycle, the four in turn.
RESET_EVERY = 4

# Asynchronous pins of the kit's cells, both active low, and the value that each leaves at Q
ASYNC_PINS = {"RESET_B": 0, "SET_B": 1}


# Chains

def trace_chains(netlist, count):
    """Each chain's flops in shift order, the inversions from scan_in to each flop's scan input, and the chain's own."""
    chains = {}
    problems = []
    for index in range(count):
        flops, parity, error = netlist.chain(index)
        if error:
            problems.append(f"chain {index}: {error}")
            continue
        inversions = []
        net = netlist.port_net(f"scan_in[{index}]")
        current = 0
        for name in flops:
            links = [link for link in netlist.next_links(net, current) if link[0] == "flop"]
            current = links[0][2]
            inversions.append(current)
            net = netlist.pins[name]["Q"]
        chains[index] = (flops, inversions, parity)
    return chains, problems


# RTL registers

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_parentheses(text, start):
    """Index after the balanced group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


class Source:
    """Modules of the RTL: instances by name, registers written in always_ff blocks, and unpacked arrays."""

    def __init__(self, files):
        self.modules = {}
        for path in files:
            text = strip_comments(open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                self.modules[match.group(1)] = match.group(2)
        self.instances = {name: self._instances(body) for name, body in self.modules.items()}
        self.registers = {name: self._registers(body) for name, body in self.modules.items()}
        self.arrays = {name: self._arrays(body) for name, body in self.modules.items()}

    def _instances(self, body):
        found = {}
        for module in self.modules:
            for match in re.finditer(rf"\b{module}\b\s*", body):
                index = match.end()
                if body.startswith("#", index):
                    index = skip_parentheses(body, body.index("(", index))
                instance = re.match(r"\s*(\w+)\s*\(", body[index:])
                if instance:
                    found[instance.group(1)] = module
        return found

    @staticmethod
    def _registers(body):
        names = set()
        for line in body.splitlines():
            if "<=" not in line:
                continue
            head = line.split("<=")[0].strip()
            if "=" in head or head.startswith("assign") or "(" in head:
                continue
            head = re.sub(r"^(default|[\w']+)\s*:\s*", "", head)
            head = re.sub(r"^(else|begin)\s+", "", head)
            parts = head.strip("{} ").split(",") if head.startswith("{") else [head]
            for part in parts:
                name = re.match(r"\s*([A-Za-z_]\w*)", part)
                if name:
                    names.add(name.group(1))
        return names

    @staticmethod
    def _arrays(body):
        found = set()
        for line in body.splitlines():
            match = re.match(r"^  (?:logic|bit|reg|\w+_t)\b.*?\b(\w+)\s*(?:\[[^\]]*\]\s*)+;\s*$", line)
            if match:
                found.add(match.group(1))
        return found


def read_hierarchy(path):
    """Scopes under the design and the plain variables of each, from the VCD header."""
    scopes = {}
    stack = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            if stack[1:2] == ["dut"]:
                scopes.setdefault(".".join(stack[2:]), set())
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[1:2] == ["dut"]:
            scopes[".".join(stack[2:])].add(words[4])
        elif words[0] == "$enddefinitions":
            break
    if len(scopes) < 2:
        raise kit.CannotRun(f"{path}: no scopes under the design")
    return scopes


def candidates(source, scopes, top):
    """Paths of the RTL variables that always_ff blocks write, scope by scope."""
    modules = {"": top}
    found = []
    for scope in sorted(scopes, key=lambda name: name.count(".")):
        if scope == "":
            module = top
            own = True
        else:
            parent, _, leaf = scope.rpartition(".")
            if parent not in modules:
                continue
            leaf_name = re.sub(r"\[\d+\]$", "", leaf)
            inner = source.instances.get(modules[parent], {})
            if leaf_name in inner:
                module = inner[leaf_name]
                own = True
            elif leaf_name.startswith(("g_", "u_")) and leaf_name not in inner and modules[parent] in source.modules:
                module = modules[parent]
                own = False
            else:
                continue
            modules[scope] = module
        for name in sorted(source.registers.get(module, ())):
            if name in scopes[scope] or (own and name in source.arrays.get(module, ())):
                found.append(f"{scope}.{name}" if scope else name)
    return found


def expand(path, bits, dimensions):
    """Bit names of a register as synthesis writes them, unpacked indices first."""
    if bits == 1:
        return [path]
    names = [path]
    for left, right in dimensions:
        step = 1 if right >= left else -1
        names = [f"{name}[{index}]" for name in names for index in range(left, right + step, step)]
    return names


# Generated bench modules

def write_access(path, rtl, flops=(), mapped=None, unmatched=(), partners=None, macros=(), read_nets=(), gates=(),
                 registers=(), reset_pins=()):
    """The bench's access module: register deposit and read-back on the RTL, SRAM read data, gate enables and the
    netlist's asynchronous pins."""
    scope = "scan_capture_tb.dut."

    def instance(name):
        return f"{scope}{name}" if rtl else f"{scope}\\{name} "

    width = max(len(flops) + len(unmatched), 1)
    lines = ["// Generated by scripts/checks/scan_capture.py", "module scan_capture_access;", "",
             f"  logic [{width - 1}:0] state;", f"  logic [{max(len(macros), 1) * SRAM_BITS - 1}:0] sram_values;"]
    if unmatched:
        lines += [f"  logic [{len(unmatched) - 1}:0] unmatched;", "  int variant;", "",
                  "  initial if (!$value$plusargs(\"variant=%d\", variant)) variant = 2;"]
    lines.append("")

    # Register deposit, bit k of the state being flop k of the chains
    lines += ["  task automatic deposit(input int file, input int pattern);"]
    if rtl:
        lines += ["    if ($fscanf(file, \"%b\\n\", state) != 1) $fatal(1, \"SCAN CAPTURE: state of pattern %0d unread\", "
                  "pattern);"]
        lines += [f"    {scope}{mapped[flop]} = {'~' if SET_FLOP.search(flop) else ''}state[{index}];"
                  for index, flop in enumerate(flops) if flop in mapped]

        # A register that synthesis merged into another flop takes that flop's loaded value. The others take all
        # zeros, all ones, a random value or its complement, one in each run, so that the runs tell which captured
        # bits depend on them.
        if unmatched:
            top = len(flops) + len(unmatched) - 1
            lines += ["    case (variant)", "      0: unmatched = '0;", "      1: unmatched = '1;",
                      f"      2: unmatched = state[{top}:{len(flops)}];",
                      f"      default: unmatched = ~state[{top}:{len(flops)}];", "    endcase"]
            for number, name in enumerate(unmatched):
                if name in (partners or {}):
                    partner, invert = partners[name]
                    value = f"{'~' if invert else ''}state[{partner}]" if partner is not None else f"1'b{invert}"
                    lines.append(f"    {scope}{name} = {value};")
                else:
                    lines.append(f"    {scope}{name} = unmatched[{number}];")
    lines += ["  endtask", ""]

    lines += ["  task automatic write_state(input int file, input int pattern);"]
    if rtl:
        lines += ["    state = 'z;"]
        lines += [f"    state[{index}] = {'~' if SET_FLOP.search(flop) else ''}{scope}{mapped[flop]};"
                  for index, flop in enumerate(flops) if flop in mapped]
        lines += [f"    state[{len(flops) + number}] = {scope}{name};" for number, name in enumerate(unmatched)]
        lines += ["    $fwrite(file, \"S %0d %b\\n\", pattern, state);"]
    lines += ["  endtask", ""]

    # SRAM read data, held alike in both simulations through the capture cycle and the strobe after it
    # A force on the macro's port does not reach the nets that the netlist joins to it in a concatenation, so
    # there each net is forced.
    targets = []
    for number, (name, port) in enumerate(macros):
        low = number * SRAM_BITS
        if rtl:
            targets.append((f"{instance(name)}.{port}", f"{low + SRAM_BITS - 1}:{low}"))
        else:
            targets += [(instance(net), str(low + bit)) for bit, net in enumerate(read_nets[number])]
    lines += ["  task automatic force_srams(input logic [255:0] values);", "    sram_values = values;"]
    lines += [f"    force {target} = sram_values[{bits}];" for target, bits in targets]
    lines += ["  endtask", "", "  task automatic release_srams();"]
    lines += [f"    release {target};" for target, _ in targets]
    lines += ["  endtask", ""]

    # Functional enables of the clock gates at the capture edge
    lines += ["  task automatic write_gates(input int file, input int pattern);"]
    if gates:
        lines += [f"    logic [{len(gates) - 1}:0] enables;"]
        lines += [f"    enables[{index}] = {instance(name)}.GATE;" for index, name in enumerate(gates)]
        lines += ["    $fwrite(file, \"G %0d %b\\n\", pattern, enables);"]
    lines += ["  endtask", ""]

    # Asynchronous pins of the netlist
    lines += ["  task automatic write_reset_pins(input int file, input string label);"]
    if reset_pins:
        lines += [f"    logic [{len(reset_pins) - 1}:0] values;"]
        lines += [f"    values[{index}] = {instance(name)}.{pin};" for index, (name, pin) in enumerate(reset_pins)]
        lines += ["    $fwrite(file, \"P %s %b\\n\", label, values);"]
    lines += ["  endtask", ""]

    # Dimensions of the RTL's registers
    lines += ["  task automatic describe(input string path);", "    int file;", "    file = $fopen(path, \"w\");"]
    for register in registers:
        reference = scope + register
        lines.append(f"    $fwrite(file, \"R {register} %0d %0d\", $bits({reference}), $dimensions({reference}));")
        lines.append(f"    for (int d = 1; d <= $dimensions({reference}); d++) "
                     f"$fwrite(file, \" %0d:%0d\", $left({reference}, d), $right({reference}, d));")
        lines.append("    $fwrite(file, \"\\n\");")
    lines += ["    $fwrite(file, \"END\\n\");", "    $fclose(file);", "  endtask", "", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


# Patterns

def make_patterns(count, seed, flops, macros, unmatched):
    generator = random.Random(seed)
    patterns = []
    for number in range(count):
        resets = 0
        if number % RESET_EVERY == RESET_EVERY - 1:
            resets = 1 << ((number // RESET_EVERY) % len(RESETS))
        patterns.append({
            "state": [generator.getrandbits(1) for _ in flops],
            "inputs": generator.getrandbits(INPUT_BITS),
            "srams": generator.getrandbits(SRAM_BITS * max(len(macros), 1)),
            "resets": resets,
            "pulse": 0,
            "unmatched": [generator.getrandbits(1) for _ in unmatched],
        })
    return patterns


def probe_patterns(flops, unmatched):
    """All zeros and all ones loaded, each with one reset pulsed alone and no capture edge."""
    return [{"state": [value] * len(flops), "inputs": 0, "srams": 0, "resets": 1 << bit, "pulse": 1,
             "unmatched": [value] * len(unmatched)} for bit in range(len(RESETS)) for value in (0, 1)]


def pulse_patterns(seed, flops, macros, unmatched, domains):
    """One pattern a reset, which loads the complement of the reset state into every flop of its domain and pulses
    that reset alone. The other flops take random values."""
    generator = random.Random(f"{seed} reset pulses")
    patterns = []
    for bit, domain in enumerate(domains):
        state = [generator.getrandbits(1) for _ in flops]
        for number, value in domain.items():
            state[number] = 1 - value
        patterns.append({
            "state": state,
            "inputs": generator.getrandbits(INPUT_BITS),
            "srams": generator.getrandbits(SRAM_BITS * max(len(macros), 1)),
            "resets": 1 << bit,
            "pulse": 1,
            "unmatched": [generator.getrandbits(1) for _ in unmatched],
        })
    return patterns


def write_patterns(folder, patterns, chains, flops, shift_cycles, tag=""):
    index = {name: number for number, name in enumerate(flops)}
    with open(os.path.join(folder, f"inputs{tag}.txt"), "w") as output:
        for pattern in patterns:
            output.write(f"{pattern['resets']:04b} {pattern['pulse']} {pattern['inputs']:x} {pattern['srams']:x}\n")
    with open(os.path.join(folder, f"state{tag}.txt"), "w") as output:
        for pattern in patterns:
            bits = pattern["state"] + pattern["unmatched"]
            output.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Bit c of a chain's line is shifted in at load cycle c, so flop k from scan_in takes the bit of cycle
    # shift_cycles - 1 - k. Shorter chains take padding first.
    with open(os.path.join(folder, f"shift{tag}.txt"), "w") as output:
        for pattern in patterns:
            for number in sorted(chains):
                names, inversions, _ = chains[number]
                bits = ["0"] * shift_cycles
                for position, name in enumerate(names):
                    bits[shift_cycles - 1 - position] = str(pattern["state"][index[name]] ^ inversions[position])
                output.write("".join(bits) + "\n")


def read_record(path, flops):
    """Fates of the RTL's registers from the synthesis register record: each merged register's flop and polarity,
    each removed register's constant, and the flops kept inverted."""
    index = {flop: number for number, flop in enumerate(flops)}
    fates = {}
    inverted = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            raise kit.CannotRun(f"{path}: unparsed line '{line.strip()}'")
        source, fate, instance, _, polarity, detail = [word.replace("/", ".") for word in words]
        if fate == "kept":
            if polarity == "inverted":
                inverted.add(instance)
        elif fate == "merged":
            if instance not in index or polarity not in ("same", "inverted"):
                raise kit.CannotRun(f"{path}: {source} merged into {instance}, which is not on the chains")
            fates[source] = (index[instance], int(polarity == "inverted"))
        elif fate == "removed" and detail in ("constant 0", "constant 1"):
            fates[source] = (None, int(detail[-1]))
        elif fate == "removed" and detail == "unused":
            fates[source] = (None, 0)
        else:
            raise kit.CannotRun(f"{path}: unknown fate '{fate} {detail}' of {source}")
    return fates, inverted


def read_rename(path):
    """Instance names of RTL registers that do not follow synthesis's names (spares taken into use by an ECO), as
    lines of RTL register and instance separated by a tab."""
    names = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 2 or not all(words) or words[1] in names:
            raise kit.CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
        names[words[1].replace("\\", "")] = words[0]
    return names


def rtl_domains(results, flops):
    """The reset state at Q of each flop that a reset clears or sets in the RTL, by reset, from the probe patterns,
    and the flops that neither keep their load nor take one state."""
    domains = [{} for _ in RESETS]
    irregular = []
    for bit, name in enumerate(RESETS):
        zeros = results["S"][2 * bit][::-1]
        ones = results["S"][2 * bit + 1][::-1]
        for number, flop in enumerate(flops):
            pair = zeros[number] + ones[number]
            if pair in ("00", "11"):
                domains[bit][number] = int(pair[0])
            elif pair not in ("01", "zz"):
                irregular.append((name, flop, pair))
    return domains, irregular


def read_reset_pins(path, pins):
    """Pins that each reset pulls low alone, pins low with every reset high, and pins of unknown value."""
    values = {}
    ended = False
    for line in open(path):
        words = line.split()
        if words == ["END"]:
            ended = True
        elif len(words) == 3 and words[0] == "P" and len(words[2]) == len(pins):
            values[words[1]] = words[2][::-1]
        else:
            raise kit.CannotRun(f"{path}: unparsed line '{line.strip()[:80]}'")
    labels = ["none"] + [str(bit) for bit in range(len(RESETS))]
    if not ended or sorted(values) != sorted(labels):
        raise kit.CannotRun(f"{path}: pin values for {sorted(values)}, expected {labels}")
    driven = [set() for _ in RESETS]
    held = []
    unknown = []
    for number in range(len(pins)):
        if values["none"][number] != "1":
            (held if values["none"][number] == "0" else unknown).append(number)
            continue
        for bit in range(len(RESETS)):
            value = values[str(bit)][number]
            if value == "0":
                driven[bit].add(number)
            elif value != "1":
                unknown.append(number)
    return driven, held, sorted(set(unknown))


def read_results(path, kinds):
    """Lines of a results file by kind and pattern."""
    found = {kind: {} for kind in kinds}
    done = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DONE" and len(words) == 5:
            done = [int(word) for word in words[1:]]
        elif words[0] == "O" and "O" in kinds and len(words) == 5:
            found["O"][(int(words[1]), int(words[2]))] = (words[3], words[4])
        elif words[0] == "U" and "U" in kinds and len(words) == 4:
            found["U"][(int(words[1]), int(words[2]))] = words[3]
        elif words[0] in ("S", "G") and words[0] in kinds and len(words) == 3:
            found[words[0]][int(words[1])] = words[2]
        else:
            raise kit.CannotRun(f"{path}: unparsed line '{line.strip()[:80]}'")
    if done is None:
        raise kit.CannotRun(f"{path}: no DONE line")
    return found, done


def simulate(args, label, top_files, plusargs, timeout):
    """One run of the bench; returns the log text and whether the tester rule's assertion fired."""
    log = os.path.join(os.path.abspath(args.out), f"{label}.log")
    command = [args.simulator, log, "scan_capture_tb"] + top_files + plusargs
    started = time.time()
    status = kit.run(command, os.path.join(args.out, f"{label}.out"), timeout)
    kit.require(log)
    text = open(log).read()
    rule_errors = RULE_ERROR.findall(text)
    done = DONE.search(text)
    if not done or (status != 0 and not rule_errors):
        tail = " / ".join(text.strip().splitlines()[-3:])
        raise kit.CannotRun(f"{label} simulation ended with exit {status}: {tail}")
    if status == 0 and rule_errors:
        raise kit.CannotRun(f"{label} simulation reported the tester rule broken but exited 0")
    return text, rule_errors, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitched", required=True, help="netlist written by the scan stitch stage")
    parser.add_argument("--netlist", help="netlist to simulate (default: the stitched one)")
    parser.add_argument("--chains-report", help="the stitch stage's chain list, checked against the trace")
    parser.add_argument("--design", required=True, help="design.json whose file list is the RTL of the netlist")
    parser.add_argument("--registers", help="the synthesis register record: which RTL registers were merged into "
                                            "which flop, or removed as constant")
    parser.add_argument("--rename", help="RTL register and instance, a tab between, for flops that synthesis did not "
                                         "name (an ECO's used spares)")
    parser.add_argument("--patterns", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--strobe-in-reset-cycles", action="store_true",
                        help="test only: strobe the outputs in cycles in which a reset changes")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--out", default="build/checks/scan_capture")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    netlist_path = args.netlist or args.stitched
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_capture_tb.sv")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    misses = []

    try:
        kit.require(args.stitched, netlist_path, args.design, args.simulator, *kit.simulation_models())
        if args.patterns < 1:
            raise kit.CannotRun(f"{args.patterns} patterns")

        # Chains as stitched, as listed, and in the simulated netlist
        stitched = Netlist(args.stitched)
        chains, problems = trace_chains(stitched, args.chains)
        if problems:
            raise kit.CannotRun(f"stitched {problems[0]}")
        if args.chains_report:
            kit.require(args.chains_report)
            listed = read_report(args.chains_report)
            if sorted(listed) != list(range(args.chains)):
                raise kit.CannotRun(f"the chain list names chains {sorted(listed)}")
            for index, (_, count, first, last) in listed.items():
                names = chains[index][0]
                if (len(names), names[0], names[-1]) != (count, first, last):
                    raise kit.CannotRun(f"chain {index} traces as {len(names)} flops from {names[0]} to {names[-1]}, "
                                        f"listed as {count} from {first} to {last}")
        simulated = stitched
        if netlist_path != args.stitched:
            simulated = Netlist(netlist_path)
            final, problems = trace_chains(simulated, args.chains)
            if problems:
                raise kit.CannotRun(f"simulated {problems[0]}")
            for index in chains:
                if final[index][:2] != chains[index][:2]:
                    raise kit.CannotRun(f"chain {index} of {netlist_path} differs from the stitched one")
            chains = final
        flops = [name for index in sorted(chains) for name in chains[index][0]]
        # Registers off the chains: spare flops, whose every input is tied, and any other, which is a miss
        connections = spares.netlist_connections(simulated)
        registers = sorted(name for name, cell in simulated.cells.items() if spares.REGISTER.fullmatch(cell))
        idle_spares = {name for name in set(registers) - set(flops) if connections.is_spare_flop(name)}
        off_chain = sorted(set(registers) - set(flops) - idle_spares)
        shift_cycles = max(len(chains[index][0]) for index in chains)

        # Gates and macros of the simulated netlist
        text = open(netlist_path).read()
        gates = sorted(name for name, cell in simulated.cells.items() if cell == GATE_CELL)
        instances = len(re.findall(rf"^\s*{GATE_CELL}\s", text, re.M))
        if instances != len(gates):
            raise kit.CannotRun(f"{netlist_path}: {instances} {GATE_CELL} instances, {len(gates)} of them read")
        macros = []
        read_nets = []
        for kind, name, pins in MACRO_INSTANCE.findall(text):
            port = "A_DOUT" if kind == "1P" else "B_DOUT"
            macros.append((name, port))
            nets = dict(MACRO_PIN.findall(pins)).get(port, "")
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")]
            if len(nets) != SRAM_BITS or not all(re.fullmatch(r"[\w.$\[\]]+", net) for net in nets):
                raise kit.CannotRun(f"{netlist_path}: {name} {port} is not {SRAM_BITS} nets")
            read_nets.append(nets[::-1])
        del text
        if not macros or len(macros) * SRAM_BITS > 256:
            raise kit.CannotRun(f"{netlist_path}: {len(macros)} SRAM macros, the bench takes 1 to 8")

        # RTL hierarchy and registers
        design = json.load(open(args.design))
        rtl_files = design["files"]
        kit.require(*rtl_files)
        source = Source(rtl_files)
        if design["top"] not in source.modules:
            raise kit.CannotRun(f"no module {design['top']} in the RTL files")
        stub = os.path.join(out, "rtl_stub_access.sv")
        write_access(stub, rtl=True)
        rtl_sources = kit.simulation_models() + rtl_files + [bench]
        hierarchy = os.path.join(out, "rtl_hierarchy.vcd")
        command = [args.simulator, os.path.join(out, "rtl_hierarchy.log"), "scan_capture_tb"] + rtl_sources + [
            stub, f"+hierarchy={hierarchy}", "+patterns=1", "+shift_cycles=1"]
        status = kit.run(command, os.path.join(out, "rtl_hierarchy.out"), args.timeout)
        if status != 0 or not os.path.exists(hierarchy):
            raise kit.CannotRun(f"the RTL hierarchy run ended with exit {status} (rtl_hierarchy.log)")
        scopes = read_hierarchy(hierarchy)
        found = candidates(source, scopes, design["top"])
        if not found:
            raise kit.CannotRun("no register found in the RTL")
        probe = os.path.join(out, "rtl_probe_access.sv")
        write_access(probe, rtl=True, registers=found)
        dimensions = os.path.join(out, "rtl_registers.txt")
        command = [args.simulator, os.path.join(out, "rtl_registers.log"), "scan_capture_tb"] + rtl_sources + [
            probe, f"+registers={dimensions}", "+patterns=1", "+shift_cycles=1"]
        status = kit.run(command, os.path.join(out, "rtl_registers.out"), args.timeout)
        if status != 0 or not os.path.exists(dimensions):
            raise kit.CannotRun(f"the RTL register run ended with exit {status} (rtl_registers.log)")
        rtl_bits = {}
        lines = open(dimensions).read().splitlines()
        if not lines or lines[-1] != "END" or len(lines) != len(found) + 1:
            raise kit.CannotRun(f"{dimensions}: {len(lines) - 1} of {len(found)} registers described")
        for line in lines[:-1]:
            match = REGISTER.match(line)
            if not match:
                raise kit.CannotRun(f"{dimensions}: unparsed line '{line}'")
            path, bits = match.group(1), int(match.group(2))
            ranges = [tuple(int(value) for value in word.split(":")) for word in match.group(4).split()]
            if len(ranges) != int(match.group(3)):
                raise kit.CannotRun(f"{dimensions}: {path} gives {len(ranges)} of {match.group(3)} dimensions")
            for name in expand(path, bits, ranges):
                rtl_bits[name] = name
            if bits == 1 and ranges == [(0, 0)]:
                rtl_bits[f"{path}[0]"] = path

        # Flops by name: u_unit.name[3]$_DFFE_PN0P_ is the RTL's u_unit.name[3]
        # and a renamed flop is its RTL register.
        rename = {}
        if args.rename:
            kit.require(args.rename)
            rename = read_rename(args.rename)
            for instance, register in rename.items():
                if instance not in flops:
                    raise kit.CannotRun(f"{args.rename}: {instance} is on no chain")
                if register not in rtl_bits:
                    raise kit.CannotRun(f"{args.rename}: {register} is no RTL register bit")
        mapped = {}
        for flop in flops:
            name = rename.get(flop, FLOP_SUFFIX.sub("", flop))
            if name in rtl_bits:
                mapped[flop] = rtl_bits[name]
        netlist_only = [flop for flop in flops if flop not in mapped]
        taken = set(mapped.values())
        rtl_only = sorted(name for name, target in rtl_bits.items() if target == name and name not in taken
                          and not (f"{name}[0]" in rtl_bits and rtl_bits[f"{name}[0]"] in taken))

        # Reference on the RTL
        access = os.path.join(out, "rtl_access.sv")
        partners = {}
        if args.registers:
            kit.require(args.registers)
            fates, inverted = read_record(args.registers, flops)
            partners = {name: fates[name] for name in rtl_only if name in fates}
            guessed = {flop for flop in flops if SET_FLOP.search(flop)}
            if inverted != guessed:
                raise kit.CannotRun(f"{args.registers} records {len(inverted)} inverted flops, the names give "
                                    f"{len(guessed)}")
        write_access(access, rtl=True, flops=flops, mapped=mapped, unmatched=rtl_only, partners=partners, macros=macros)
        rtl_access = access

        # Each reset's domain in the RTL: flops that take one state after the reset's pulse from all zeros and from
        # all ones
        probe = probe_patterns(flops, rtl_only)
        write_patterns(out, probe, chains, flops, shift_cycles, tag="_reset_probe")
        probe_results = os.path.join(out, "rtl_results_reset_probe.txt")
        _, rule, _ = simulate(
            args, "rtl_reset_probe", rtl_sources + [rtl_access],
            [f"+patterns={len(probe)}", f"+shift_cycles={shift_cycles}", "+rtl",
             f"+inputs={os.path.join(out, 'inputs_reset_probe.txt')}",
             f"+state={os.path.join(out, 'state_reset_probe.txt')}", f"+results={probe_results}"], args.timeout)
        results, done = read_results(probe_results, ("O", "S"))
        if rule or done[0] != len(probe) or sorted(results["S"]) != list(range(len(probe))):
            raise kit.CannotRun(f"the RTL reset probe reports {len(results['S'])} of {len(probe)} states")
        domains, irregular = rtl_domains(results, flops)

        # Each reset's asynchronous pins in the netlist, in test mode
        # A spare flop is held in reset by its tie cell, so its pin is left out.
        reset_pins = sorted((name, pin) for name, pins in simulated.pins.items() for pin in ASYNC_PINS
                            if pin in pins and name not in idle_spares)
        with_pins = {name for name, _ in reset_pins}
        pin_cells = {simulated.cells[name] for name in with_pins}
        unparsed = sorted(name for name in flops if simulated.cells[name] in pin_cells and name not in with_pins)
        if unparsed:
            raise kit.CannotRun(f"{len(unparsed)} flops on the chains without a parsed asynchronous pin, first "
                                f"{unparsed[0]}")
        access = os.path.join(out, "netlist_access.sv")
        write_access(access, rtl=False, macros=macros, read_nets=read_nets, gates=gates, reset_pins=reset_pins)
        netlist_sources = kit.simulation_models() + [netlist_path, bench, access]
        pin_values = os.path.join(out, "reset_pins.txt")
        status = kit.run([args.simulator, os.path.join(out, "reset_pins.log"), "scan_capture_tb"] + netlist_sources
                         + [f"+reset_pins={pin_values}", "+patterns=1", f"+shift_cycles={shift_cycles}"],
                         os.path.join(out, "reset_pins.out"), args.timeout)
        if status != 0 or not os.path.exists(pin_values):
            raise kit.CannotRun(f"the reset pin run ended with exit {status} (reset_pins.log)")
        driven, held, unknown_pins = read_reset_pins(pin_values, reset_pins)

        # Patterns: the random ones, then one pulse of each reset after a load against its RTL and netlist domains
        index = {name: number for number, name in enumerate(flops)}
        loads = [dict(domain) for domain in domains]
        for bit in range(len(RESETS)):
            for number in driven[bit]:
                name, pin = reset_pins[number]
                if name in index:
                    loads[bit].setdefault(index[name], ASYNC_PINS[pin])
        patterns = make_patterns(args.patterns, args.seed, flops, macros, rtl_only)
        patterns += pulse_patterns(args.seed, flops, macros, rtl_only, loads)
        count = len(patterns)
        write_patterns(out, patterns, chains, flops, shift_cycles)
        common = [f"+patterns={count}", f"+shift_cycles={shift_cycles}",
                  f"+inputs={os.path.join(out, 'inputs.txt')}"]
        if args.strobe_in_reset_cycles:
            common.append("+strobe_in_reset_cycles")

        variants = [2, 0, 1, 3] if len(partners) < len(rtl_only) else [2]
        references = []
        rtl_rule = []
        rtl_seconds = 0
        for variant in variants:
            rtl_results = os.path.join(out, f"rtl_results_{variant}.txt")
            _, rule, seconds = simulate(
                args, f"rtl_{variant}", rtl_sources + [rtl_access],
                common + ["+rtl", f"+variant={variant}", f"+state={os.path.join(out, 'state.txt')}",
                          f"+results={rtl_results}"], args.timeout)
            rtl_rule += rule
            rtl_seconds += seconds
            results, done = read_results(rtl_results, ("O", "S"))
            if done[0] != count:
                raise kit.CannotRun(f"RTL run {variant} reports {done[0]} of {count} patterns")
            references.append(results)
        reference = references[0]

        # The netlist
        netlist_results = os.path.join(out, "netlist_results.txt")
        netlist_log, netlist_rule, netlist_seconds = simulate(
            args, "netlist", netlist_sources,
            common + [f"+shift={os.path.join(out, 'shift.txt')}", f"+results={netlist_results}"], args.timeout)

        observed, netlist_done = read_results(netlist_results, ("O", "U", "G"))
        if netlist_done[0] != count:
            raise kit.CannotRun(f"the netlist run reports {netlist_done[0]} of {count} patterns")
        for number in range(count):
            if any(number not in run["S"] for run in references) or number not in observed["G"]:
                raise kit.CannotRun(f"pattern {number} has no captured RTL state or gate enables")
            for kind in (0, 1):
                if len({(number, kind) in run["O"] for run in references}) != 1:
                    raise kit.CannotRun(f"the RTL runs strobe pattern {number} differently")
            if any((number, index) not in observed["U"] for index in chains):
                raise kit.CannotRun(f"pattern {number} has no unload of every chain")
    except kit.CannotRun as reason:
        kit.cannot_run(NAME, reason)

    # Captured bits
    index = {name: number for number, name in enumerate(flops)}
    compared = 0
    differ = []
    unknown = 0
    not_strobed = 0
    open_bits = {}
    unloaded = {}
    chain_values = {number: [0, 0] for number in chains}
    for number, pattern in enumerate(patterns):
        state = reference["S"][number][::-1]
        others = [run["S"][number][::-1] for run in references[1:]]
        for chain, (names, inversions, parity) in chains.items():
            stream = observed["U"][(number, chain)][::-1]
            for bit in pattern["state"][index[names[0]]:index[names[-1]] + 1]:
                chain_values[chain][bit] += 1
            length = len(names)
            for cycle in range(length):
                position = length - 1 - cycle
                flop = names[position]
                seen = stream[cycle]
                if seen in "01":
                    seen = str(int(seen) ^ parity ^ inversions[position])
                if pattern["pulse"]:
                    unloaded[(number, flop)] = seen
                elif seen == "z" and cycle == 0 and pattern["resets"]:
                    not_strobed += 1
                    continue
                if flop not in mapped:
                    continue
                expected = state[index[flop]]
                if any(other[index[flop]] != expected for other in others):
                    open_bits[flop] = open_bits.get(flop, 0) + 1
                    continue
                compared += 1
                if seen in "01" and expected in "01":
                    if seen == expected:
                        continue
                else:
                    unknown += 1
                differ.append((number, flop, seen, expected))
    differing_flops = {}
    for _, flop, _, _ in differ:
        differing_flops[flop] = differing_flops.get(flop, 0) + 1

    # Outputs at the strobes, and scan_out in the capture cycle against the loaded state
    names = [f"{name}[{bit}]" if width > 1 else name for name, width in OUTPUTS for bit in range(width - 1, -1, -1)]
    strobes_compared = 0
    strobes_missed = 0
    output_differ = []
    open_outputs = {}
    for number, pattern in enumerate(patterns):
        for kind in (0, 1):
            key = (number, kind)
            if key not in observed["O"] or key not in reference["O"]:
                if key in observed["O"] or key in reference["O"]:
                    output_differ.append((number, kind, "strobed in one simulation only"))
                strobes_missed += 1
                continue
            strobes_compared += 1
            seen, scan_out = observed["O"][key]
            expected = reference["O"][key][0]
            wrong = []
            for bit, name in enumerate(names):
                if any(run["O"][key][0][bit] != expected[bit] for run in references[1:]):
                    open_outputs[name] = open_outputs.get(name, 0) + 1
                elif seen[bit] != expected[bit] or seen[bit] not in "01":
                    wrong.append(name)
            if kind == 0:
                for chain, (chain_names, inversions, parity) in chains.items():
                    last = len(chain_names) - 1
                    loaded = pattern["state"][index[chain_names[last]]] ^ parity ^ inversions[last]
                    if scan_out[len(chains) - 1 - chain] != str(loaded):
                        wrong.append(f"scan_out[{chain}]")
            if wrong:
                output_differ.append((number, kind, " ".join(wrong[:6]) + (" ..." if len(wrong) > 6 else "")))
    capture_resets = sum(1 for pattern in patterns if pattern["resets"] and not pattern["pulse"])
    pulses = sum(pattern["pulse"] for pattern in patterns)
    expected_missed = 2 * capture_resets + pulses
    if args.strobe_in_reset_cycles:
        expected_missed = 0

    # Reset pins seen changing in the pulse patterns, which have no capture edge, so that a flop's change from its
    # load can only come from its asynchronous pin
    pulse_of = {pattern["resets"].bit_length() - 1: number for number, pattern in enumerate(patterns)
                if pattern["pulse"]}
    pins_seen = [0] * len(RESETS)
    not_seen = [[] for _ in RESETS]
    for bit in range(len(RESETS)):
        number = pulse_of[bit]
        for pin_number in sorted(driven[bit]):
            name, pin = reset_pins[pin_number]
            if name not in index:
                reason = "not on a scan chain"
            else:
                loaded = patterns[number]["state"][index[name]]
                value = unloaded.get((number, name), "z")
                if value not in "01":
                    reason = f"unloaded as {value}"
                elif int(value) == loaded:
                    reason = f"loaded {loaded} and unloaded {value}"
                else:
                    pins_seen[bit] += 1
                    continue
            not_seen[bit].append((name, pin, reason))

    # Domains in the RTL against the pins in the netlist
    rtl_not_driven = []
    driven_not_rtl = []
    for bit, reset in enumerate(RESETS):
        members = {index[reset_pins[number][0]] for number in driven[bit] if reset_pins[number][0] in index}
        rtl_not_driven += [(reset, flops[number]) for number in sorted(set(domains[bit]) - members)]
        driven_not_rtl += [(reset, flops[number]) for number in sorted(members - set(domains[bit]))
                           if flops[number] in mapped]

    # Gate enables at the capture edge
    gate_counts = [[0, 0] for _ in gates]
    for number in range(count):
        if patterns[number]["pulse"]:
            continue
        enables = observed["G"][number][::-1]
        for gate, value in enumerate(enables):
            if value in "01":
                gate_counts[gate][int(value)] += 1
    gates_both = sum(1 for low, high in gate_counts if low and high)
    gates_stuck = [(gates[gate], low, high) for gate, (low, high) in enumerate(gate_counts) if not (low and high)]

    # Verdict
    rule_errors = netlist_rule + rtl_rule
    if rule_errors:
        misses.append(f"tester rule broken {len(rule_errors)} times: {rule_errors[0]}")
    if differ:
        number, flop, seen, expected = differ[0]
        misses.append(f"{len(differ)} captured bits differ from the RTL, first {flop} in pattern {number} "
                      f"(netlist {seen}, RTL {expected})")
    if output_differ:
        number, kind, which = output_differ[0]
        misses.append(f"{len(output_differ)} strobes differ, first pattern {number} "
                      f"{'capture cycle' if kind == 0 else 'after the capture edge'}: {which}")
    if strobes_missed != expected_missed:
        misses.append(f"{strobes_missed} strobes missed, {expected_missed} expected from the reset patterns")
    if compared == 0:
        misses.append("no captured bit compared")
    untouched = [chain for chain, counts in chain_values.items() if not all(counts)]
    if untouched:
        misses.append(f"chains {untouched} not loaded with both values")
    for bit, reset in enumerate(RESETS):
        if not driven[bit]:
            misses.append(f"{reset} drives no asynchronous pin in test mode")
        if not_seen[bit]:
            name, pin, reason = not_seen[bit][0]
            misses.append(f"{reset}: {len(not_seen[bit])} of {len(driven[bit])} reset pins not seen changing, first "
                          f"{name}.{pin} ({reason})")
    if rtl_not_driven:
        misses.append(f"{len(rtl_not_driven)} resets of flops in the RTL do not reach the flop's pin, first "
                      f"{rtl_not_driven[0][0]} at {rtl_not_driven[0][1]}")
    if driven_not_rtl:
        misses.append(f"{len(driven_not_rtl)} resets reach a flop's pin that the RTL does not reset on them, first "
                      f"{driven_not_rtl[0][0]} at {driven_not_rtl[0][1]}")
    if held or unknown_pins:
        first = reset_pins[(held + unknown_pins)[0]]
        misses.append(f"{len(held)} asynchronous pins asserted and {len(unknown_pins)} unknown with every reset high, "
                      f"first {first[0]}.{first[1]}")
    if irregular:
        misses.append(f"{len(irregular)} flops whose state after a reset pulse in the RTL depends on the load, first "
                      f"{irregular[0][1]} ({irregular[0][0]})")
    if off_chain:
        misses.append(f"{len(off_chain)} registers on no chain that are no spare flop, first {off_chain[0]}")
    reset_patterns = [sum(1 for pattern in patterns if pattern["resets"] >> bit & 1 and not pattern["pulse"])
                      for bit in range(len(RESETS))]

    report = os.path.join(args.out, "scan_capture.rpt")
    with open(report, "w") as output:
        output.write(f"netlist {netlist_path}\nstitched {args.stitched}\nRTL {args.design} ({len(rtl_files)} files)\n")
        output.write(f"patterns {count}: {args.patterns} random (seed {args.seed}) and {pulses} reset pulses, "
                     f"{shift_cycles} load cycles each at 40 ns\n")
        output.write("random patterns switching a reset in the capture cycle: "
                     + ", ".join(f"{name} {number}" for name, number in zip(RESETS, reset_patterns)) + "\n")
        output.write(f"simulation time: RTL {rtl_seconds:.0f} s, netlist {netlist_seconds:.0f} s, "
                     f"whole check {time.time() - started:.0f} s\n\n")

        output.write("Captured bits\n")
        output.write(f"  flops on the chains          {len(flops)}\n")
        output.write(f"  flops matched to the RTL     {len(mapped)}\n")
        output.write(f"  bits compared                {compared}\n")
        output.write(f"  bits that differ             {len(differ)} (unknown in either simulation: {unknown})\n")
        output.write(f"  bits not strobed             {not_strobed} (last flop of each chain in reset patterns)\n")
        output.write(f"  bits listed, no RTL register {len(netlist_only) * count} "
                     f"({len(netlist_only)} flops x {count} patterns)\n")
        output.write(f"  bits listed, reference open  {sum(open_bits.values())} in {len(open_bits)} flops (next state "
                     f"depends on an RTL register without a flop and a partner)\n")
        output.write(f"  RTL registers without a flop given a partner's value {len(partners)} of {len(rtl_only)}\n")
        output.write(f"  flops off the chains         {len(off_chain)}\n")
        if idle_spares:
            output.write(f"  spare flops off the chains   {len(idle_spares)} (reset pins tied, left out)\n")
        if rename:
            output.write(f"  flops renamed to their RTL register {len(rename)} ({args.rename})\n")
        output.write(f"  RTL register bits with no netlist flop {len(rtl_only)}\n")
        output.write("  SRAM read data: A_DOUT or B_DOUT of each macro forced to the pattern's value in both "
                     "simulations from the last load edge to the strobe after the capture edge\n")
        for number, flop, seen, expected in differ[:20]:
            output.write(f"  DIFF pattern {number} {flop}: netlist {seen}, RTL {expected}\n")
        output.write("\nOutputs\n")
        output.write(f"  strobes compared {strobes_compared}, missed {strobes_missed} (capture cycle and the cycle "
                     f"after it in {capture_resets} random reset patterns, capture cycle in {pulses} reset pulses)\n")
        output.write(f"  strobes that differ {len(output_differ)}\n")
        output.write(f"  output bits listed, reference open {sum(open_outputs.values())}"
                     + "".join(f", {name} {count}" for name, count in sorted(open_outputs.items())) + "\n")
        for number, kind, which in output_differ[:20]:
            output.write(f"  DIFF pattern {number} strobe {kind}: {which}\n")
        output.write("\nReset pins: each reset pulsed alone without a capture edge, after a load of the complement of "
                     "the reset state into the flops that the RTL resets on it or whose pin it drives\n")
        for bit, reset in enumerate(RESETS):
            missing = sum(1 for name, _ in rtl_not_driven if name == reset)
            output.write(f"  {reset}: {pins_seen[bit]:,} of {len(driven[bit]):,} reset pins seen changing "
                         f"(pattern {pulse_of[bit]}, {len(loads[bit]):,} flops loaded, {len(domains[bit]):,} reset "
                         f"in the RTL, {missing} of them without this reset at the pin)\n")
        output.write(f"  asynchronous pins in the netlist {len(reset_pins):,}, driven by a reset "
                     f"{len(set().union(*driven)):,}, asserted with every reset high {len(held)}, unknown "
                     f"{len(unknown_pins)}\n")
        for bit, reset in enumerate(RESETS):
            for name, pin, reason in not_seen[bit]:
                output.write(f"  NOT SEEN {reset} {name}.{pin}: {reason}\n")
        for reset, name in rtl_not_driven:
            output.write(f"  NO RESET AT PIN {reset} {name}: reset in the RTL, its pin does not follow the reset\n")
        for reset, name in driven_not_rtl:
            output.write(f"  NOT RESET IN RTL {reset} {name}: its pin follows the reset, the RTL keeps its load\n")
        for number in held + unknown_pins:
            name, pin = reset_pins[number]
            output.write(f"  PIN {name}.{pin}: asserted or unknown with every reset high\n")
        for reset, name, pair in irregular:
            output.write(f"  IRREGULAR {reset} {name}: {pair[0]} after a load of zeros, {pair[1]} after ones\n")
        output.write("\nChains: patterns loading a 0 and a 1 into each flop, summed over the chain's flops\n")
        for chain in sorted(chains):
            low, high = chain_values[chain]
            output.write(f"  chain {chain}: {len(chains[chain][0])} flops, zeros {low}, ones {high}\n")
        output.write(f"\nClock gates ({GATE_CELL}): GATE at the capture edge, patterns at 0 and at 1\n")
        output.write(f"  gates {len(gates)}, seen both ways {gates_both}, not both ways {len(gates_stuck)}\n")
        for name, low, high in gates_stuck:
            output.write(f"  ONE WAY {name}: 0 in {low}, 1 in {high}\n")
        for gate, (low, high) in enumerate(gate_counts):
            output.write(f"  gate {gates[gate]} {low} {high}\n")
        output.write(f"\nNetlist flops with no RTL register ({len(netlist_only)})\n")
        for flop in netlist_only:
            output.write(f"  {flop}\n")
        if off_chain:
            output.write(f"\nRegisters on no chain that are no spare flop ({len(off_chain)})\n")
            output.write("".join(f"  OFF CHAIN {name}\n" for name in off_chain))
        output.write(f"\nRTL register bits with no netlist flop ({len(rtl_only)}), and the value each is given\n")
        for name in rtl_only:
            partner, invert = partners.get(name, (None, None))
            if invert is None:
                given = "no partner: runs with 0, 1, a random value and its complement"
            elif partner is None:
                given = f"constant {invert}"
            else:
                given = f"{'complement of ' if invert else ''}{flops[partner]}"
            output.write(f"  {name}: {given}\n")
        output.write(f"\nFlops whose captured bit the reference leaves open ({len(open_bits)}), with the patterns\n")
        for flop, number in sorted(open_bits.items()):
            output.write(f"  {flop} {number}\n")
        output.write(f"\nFlops whose captured bit differs ({len(differing_flops)}), with the patterns\n")
        for flop, number in sorted(differing_flops.items()):
            output.write(f"  DIFFERS {flop} {number}\n")
        for line in misses:
            output.write(f"MISS {line}\n")

    listed = len(netlist_only) * count + sum(open_bits.values())
    seen_text = ", ".join(f"{reset} {pins_seen[bit]} of {len(driven[bit])}" for bit, reset in enumerate(RESETS))
    text = (f"{count} patterns through {len(chains)} chains of {netlist_path}: {compared} captured bits and "
            f"{strobes_compared} output strobes compared with the RTL, {len(differ)} bits differ, {listed} bits listed "
            f"({len(netlist_only)} flops without an RTL register, {sum(open_bits.values())} bits left open by "
            f"{len(rtl_only) - len(partners)} RTL registers merged away), {strobes_missed} strobes missed in reset "
            f"cycles, {gates_both} of {len(gates)} gates seen both ways, reset pins seen changing {seen_text} "
            f"({report})")
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    kit.finish(NAME, not misses, text)


if __name__ == "__main__":
    main()
