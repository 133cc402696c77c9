#!/usr/bin/env python3
"""Copy a netlist with the test pin of one clock gate tied low."""

import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"

# The RTL's own gates: the root gate of clk_core and the search engine's dump-register gates
RTL_GATES = ("u_clock_gate.u_cell", "u_dump_gate", "u_datapath_gate")

INSTANCE = re.compile(rf"^\s*{GATE_CELL}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*);", re.M)
TEST_PIN = re.compile(r"\.SCE\s*\(\s*(\\\S+\s+|[^\s()]+\s*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--rtl-gate", metavar="TEXT",
                        help="take the first of the RTL's own gates whose name holds TEXT (u_dump_gate, say) instead "
                             "of the first inferred gate")
    choice.add_argument("--gate", metavar="NAME", help="take the gate of this instance name")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"gate test pin: cannot read the netlist: {error}")

    gates = list(INSTANCE.finditer(text))
    own = [gate for gate in gates if any(name in gate.group(1) for name in RTL_GATES)]
    if args.gate:
        chosen = [gate for gate in gates if gate.group(1).lstrip("\\") == args.gate]
        wanted = f"gate named {args.gate}"
    elif args.rtl_gate:
        chosen = [gate for gate in own if args.rtl_gate in gate.group(1)]
        wanted = f"RTL gate with '{args.rtl_gate}' in its name"
    else:
        chosen = [gate for gate in gates if gate not in own]
        wanted = "inferred gate"
    if not chosen:
        sys.exit(f"gate test pin: no {wanted} among the {len(gates)} {GATE_CELL} instances of {args.netlist}")

    # Only the test pin changes, so the copy keeps every line and chain of the original.
    gate = chosen[0]
    pins = TEST_PIN.findall(gate.group(2))
    if len(pins) != 1:
        sys.exit(f"gate test pin: {gate.group(1)} has {len(pins)} SCE connections")
    body = TEST_PIN.sub(".SCE(1'b0)", gate.group(2))
    with open(args.out, "w") as output:
        output.write(text[:gate.start(2)] + body + text[gate.end(2):])
    print(f"gate test pin: {gate.group(1).lstrip(chr(92))} SCE tied to 1'b0 (was {pins[0].strip()}) in {args.out}")


if __name__ == "__main__":
    main()
