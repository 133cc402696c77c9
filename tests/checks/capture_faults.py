#!/usr/bin/env python3
"""Copy a netlist with a capture fault: a scan flop's select tied high, an inferred clock gate's enable tied low, the
reset of bus-domain flops tied inactive, or a flop off the chains on the bus reset."""

import argparse
import re
import sys
from functools import lru_cache

# The RTL's own gates are the cell u_cell of its clock gate wrapper, whatever the release.
RTL_GATE = re.compile(r".*\.u_cell$")

INSTANCE = r"^\s*{cell}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);"
FLOPS = re.compile(INSTANCE.format(cell=r"sg13g2_sdfrbpq_\d+"), re.M)
GATES = re.compile(INSTANCE.format(cell="sg13g2_slgcp_1"), re.M)
COVERAGE = re.compile(r"^  gate (\S+) (\d+) (\d+)$", re.M)
CELLS = re.compile(INSTANCE.format(cell=r"(?:sg13g2|RM_IHPSG13)_\w+"), re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s+|[^\s()]+\s*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
INPUTS = re.compile(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATE_CELL = re.compile(r"sg13g2_(s?df|dl)\w*|RM_\w+")


def pin(name):
    return re.compile(rf"\.{name}\s*\(\s*(\\\S+\s+|[^\s()]+\s*)\)")


def net_name(text):
    return text.strip().lstrip("\\")


def bus_reset_flops(text):
    """Scan flops whose RESET_B net reaches the hresetn port through logic alone, in name order. The walk stops at
    flops, latches and macros, and takes every input of any other cell, so that it needs no cell's function."""
    drivers = {}
    for match in CELLS.finditer(text):
        cell = text[match.start():match.start(1)].split()[0]
        pins = {port: net_name(net) for port, net in CONNECTION.findall(match.group(2))}
        for port, net in pins.items():
            if port in OUTPUT_PINS:
                drivers[net] = (cell, [value for name, value in pins.items() if name not in OUTPUT_PINS])
    assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    ports = set(INPUTS.findall(text))
    sys.setrecursionlimit(100000)

    @lru_cache(maxsize=None)
    def reaches_port(net):
        if net == "hresetn":
            return True
        if net in ports:
            return False
        if net in assigns:
            return reaches_port(assigns[net])
        cell, inputs = drivers.get(net, ("", []))
        if not cell or STATE_CELL.fullmatch(cell):
            return False
        return any(reaches_port(value) for value in inputs)

    found = []
    for match in FLOPS.finditer(text):
        nets = pin("RESET_B").findall(match.group(2))
        if len(nets) == 1 and reaches_port(net_name(nets[0])):
            found.append(match)
    return sorted(found, key=lambda match: match.group(1).lstrip("\\"))


def choose(matches, wanted, test, label):
    for match in matches:
        if (wanted is None or match.group(1).lstrip("\\") == wanted) and test(match):
            return match
    sys.exit(f"capture fault: no {label}{' named ' + wanted if wanted else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True,
                        choices=["scan-select", "gate-enable", "bus-reset", "unscanned-reset"])
    parser.add_argument("--instance", action="append", help="the flop or gate to change, repeated for several bus "
                                                             "flops (default: chosen as below)")
    parser.add_argument("--every", type=int, default=100,
                        help="bus-reset: every this many flops in name order from the first, and the last")
    parser.add_argument("--coverage", help="a scan capture report; the inferred gate whose enable its patterns set "
                                           "most often is taken")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"capture fault: cannot read the netlist: {error}")

    # A flop without scan, added beside the first bus flop in name order on its clock and reset nets
    if args.fault == "unscanned-reset":
        flops = bus_reset_flops(text)
        if not flops:
            sys.exit("capture fault: no flop reset through hresetn")
        neighbour = flops[0]
        nets = {port: net.strip() + (" " if net.startswith("\\") else "")
                for port, net in CONNECTION.findall(neighbour.group(2))}
        added = (f" wire unscanned_bus_flop_q;\n sg13g2_dfrbpq_1 unscanned_bus_flop (.CLK({nets['CLK']}),\n"
                 f"    .D(1'b0),\n    .RESET_B({nets['RESET_B']}),\n    .Q(unscanned_bus_flop_q));\n")
        end = text.rindex("endmodule")
        with open(args.out, "w") as output:
            output.write(text[:end] + added + text[end:])
        print(f"capture fault: unscanned_bus_flop added on the CLK and RESET_B nets of "
              f"{neighbour.group(1).lstrip(chr(92))} in {args.out}")
        return

    instances = args.instance or []
    if args.fault != "bus-reset" and len(instances) > 1:
        sys.exit(f"capture fault: {args.fault} changes one instance, {len(instances)} given")
    instance = instances[0] if instances else None

    if args.fault == "scan-select":
        # A flop of the bus registers without enable, so that its functional data changes with every pattern
        name, value = "SCE", "1'b1"
        targets = [choose(FLOPS.finditer(text), instance,
                          lambda match: instance or re.match(r"\\?u_ahb_regs\..*\$_DFF_PN0_$", match.group(1)),
                          "scan flop of u_ahb_regs without enable")]
    elif args.fault == "bus-reset":
        # Flops spread over the whole bus domain by name alone, whatever they hold
        name, value = "RESET_B", "1'b1"
        flops = bus_reset_flops(text)
        if instances:
            targets = [choose(flops, wanted, lambda match: True, "flop reset through hresetn") for wanted in instances]
        elif args.every < 1 or not flops:
            sys.exit(f"capture fault: {len(flops)} flops reset through hresetn, every {args.every}")
        else:
            targets = flops[::args.every] + ([flops[-1]] if (len(flops) - 1) % args.every else [])
        print(f"capture fault: {len(targets)} of {len(flops)} flops reset through hresetn taken")
    else:
        name, value = "GATE", "1'b0"
        wanted = instance
        if wanted is None:
            if not args.coverage:
                sys.exit("capture fault: --coverage or --instance is needed to choose the gate")
            counts = [(int(high), gate) for gate, low, high in COVERAGE.findall(open(args.coverage).read())
                      if not RTL_GATE.fullmatch(gate)]
            if not counts:
                sys.exit(f"capture fault: no gate coverage in {args.coverage}")
            wanted = max(counts)[1]
        targets = [choose(GATES.finditer(text), wanted, lambda match: True, "inferred clock gate")]

    # Only the one pin of each target changes, so the copy keeps every line and chain of the original.
    pieces = []
    end = len(text)
    changes = []
    for target in sorted(targets, key=lambda match: match.start(2), reverse=True):
        connections = pin(name).findall(target.group(2))
        if len(connections) != 1:
            sys.exit(f"capture fault: {target.group(1)} has {len(connections)} {name} connections")
        pieces.append(text[target.end(2):end])
        pieces.append(pin(name).sub(f".{name}({value})", target.group(2)))
        end = target.start(2)
        changes.append((target.group(1).lstrip(chr(92)), connections[0].strip()))
    pieces.append(text[:end])
    with open(args.out, "w") as output:
        output.write("".join(reversed(pieces)))
    for instance, was in sorted(changes):
        print(f"capture fault: {instance} {name} tied to {value} (was {was}) in {args.out}")


if __name__ == "__main__":
    main()
