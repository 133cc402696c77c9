#!/usr/bin/env python3
"""Copy a netlist with one capture fault: a scan flop's select tied high, an inferred clock gate's enable tied low, or
a bus-domain flop's reset tied inactive."""

import argparse
import re
import sys

# The RTL's own gates: the root gate of clk_core and the search engine's dump-register gates
RTL_GATES = ("u_clock_gate.u_cell", "u_dump_gate")

INSTANCE = r"^\s*{cell}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);"
FLOPS = re.compile(INSTANCE.format(cell=r"sg13g2_sdfrbpq_\d+"), re.M)
GATES = re.compile(INSTANCE.format(cell="sg13g2_slgcp_1"), re.M)
COVERAGE = re.compile(r"^  gate (\S+) (\d+) (\d+)$", re.M)


def pin(name):
    return re.compile(rf"\.{name}\s*\(\s*(\\\S+\s+|[^\s()]+\s*)\)")


def choose(matches, wanted, test, label):
    for match in matches:
        if (wanted is None or match.group(1).lstrip("\\") == wanted) and test(match):
            return match
    sys.exit(f"capture fault: no {label}{' named ' + wanted if wanted else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["scan-select", "gate-enable", "bus-reset"])
    parser.add_argument("--instance", help="the flop or gate to change (default: chosen as below)")
    parser.add_argument("--coverage", help="a scan capture report; the inferred gate whose enable its patterns set "
                                           "most often is taken")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"capture fault: cannot read the netlist: {error}")

    if args.fault == "scan-select":
        # A flop of the bus registers without enable, so that its functional data changes with every pattern
        name, value = "SCE", "1'b1"
        target = choose(FLOPS.finditer(text), args.instance,
                        lambda match: args.instance or re.match(r"\\?u_ahb_regs\..*\$_DFF_PN0_$", match.group(1)),
                        "scan flop of u_ahb_regs without enable")
    elif args.fault == "bus-reset":
        # A code word bit holds its loaded value unless written, so a reset that does not act leaves a 1 behind.
        name, value = "RESET_B", "1'b1"
        target = choose(FLOPS.finditer(text), args.instance,
                        lambda match: (args.instance or match.group(1).startswith("\\u_ahb_regs.code_words"))
                        and "u_bus_reset_sync" in match.group(2),
                        "flop of u_ahb_regs reset through u_bus_reset_sync")
    else:
        name, value = "GATE", "1'b0"
        wanted = args.instance
        if wanted is None:
            if not args.coverage:
                sys.exit("capture fault: --coverage or --instance is needed to choose the gate")
            counts = [(int(high), gate) for gate, low, high in COVERAGE.findall(open(args.coverage).read())
                      if not any(own in gate for own in RTL_GATES)]
            if not counts:
                sys.exit(f"capture fault: no gate coverage in {args.coverage}")
            wanted = max(counts)[1]
        target = choose(GATES.finditer(text), wanted, lambda match: True, "inferred clock gate")

    # Only the one pin changes, so the copy keeps every line and chain of the original.
    connections = pin(name).findall(target.group(2))
    if len(connections) != 1:
        sys.exit(f"capture fault: {target.group(1)} has {len(connections)} {name} connections")
    body = pin(name).sub(f".{name}({value})", target.group(2))
    with open(args.out, "w") as output:
        output.write(text[:target.start(2)] + body + text[target.end(2):])
    print(f"capture fault: {target.group(1).lstrip(chr(92))} {name} tied to {value} (was {connections[0].strip()}) "
          f"in {args.out}")


if __name__ == "__main__":
    main()
