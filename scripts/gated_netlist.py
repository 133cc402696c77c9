#!/usr/bin/env python3
"""Layout netlist of release 2.0 from the netlist of its synthesis view (scripts/gating_view.py)."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^  (\S+)\s+(?:#\((?:[^()]|\([^()]*\))*\)\s+)?(\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
RTL_GATES = ("u_clock_gate.u_cell", "u_dump_gate.u_cell", "u_datapath_gate.u_cell")
OUTPUTS = ("X", "Y", "Q", "GCLK", "L_LO", "L_HI")
# Crossing reset placeholders of scripts/gating_view.py and the second input of the RTL's AND, a raw reset
# placeholder's output or a port. The configuration queue's read side takes hresetn alone.
PAIR_RESETS = {"u_plan_pair_view": "u_ncr_raw_view", "u_start_pair_view": "u_fe_raw_view",
               "u_descriptor_pair_view": "u_core_raw_view", "u_status_pair_view": "hresetn",
               "u_time_pair_view": "hresetn", "u_config_pair_view": "hresetn",
               "u_status_dest_pair_view": "u_core_raw_view", "u_time_dest_pair_view": "u_ncr_raw_view"}
RESET_PINS = ("RESET_B", "ARST")


def fail(message):
    sys.exit(f"gated netlist: {message}")


def parse(text):
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append({"master": master, "name": name, "pins": pins, "span": match.span()})
    return cells


def write_cell(master, name, pins):
    spacer = " " if name.startswith("\\") and not name.endswith(" ") else ""
    # An escaped name ends at white space
    lines = ",\n".join(f"    .{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
    return f"  {master} {name}{spacer} (\n{lines}\n  );\n"


def bare(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-clock", default="clk_scan")
    parser.add_argument("--stage", action="store_true", help="a stage of synthesis before its gates, for the proof's hints")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = parse(text)
    loads = collections.defaultdict(list)
    drivers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = cell
            else:
                loads[net].append((bare(cell["name"]), pin))
    by_name = {bare(cell["name"]): cell for cell in cells}
    soft = by_name.get("u_soft_reset_view")
    if soft is None:
        fail("no soft-reset placeholder u_soft_reset_view")

    # Each placeholder's input must feed nothing else, or synthesis has read around it.
    def sole_load(cell, pin):
        net = cell["pins"][pin]
        if loads[net] != [(bare(cell["name"]), pin)]:
            fail(f"{net} at {bare(cell['name'])}/{pin} has other loads: {loads[net]}")
        return net

    changes = {}
    counts = collections.Counter()
    released = soft["pins"].get("Y")
    if not released:
        # A stage may leave the inverter's output open, as nothing reads it there
        released = "soft_reset_released_view"
        changes["u_soft_reset_view"] = (soft["master"], dict(soft["pins"], Y=released))
        first_wire = text.find("\n  wire ")
        if first_wire < 0:
            fail("no wire declarations to join")
        text = text[:first_wire + 1] + f"  wire {released};\n" + text[first_wire + 1:]
        cells = parse(text)
    for cell in cells:
        name = bare(cell["name"])
        pins = cell["pins"]
        if name.endswith("clock_mux.u_mux"):
            source = sole_load(cell, "A")
            changes[name] = ("sg13g2_mux2_2", {"A0": source, "A1": args.scan_clock, "S": args.test_mode, "X": pins["X"]})
            counts["clock multiplexers"] += 1
        elif name.endswith("reset_sync.u_bypass"):
            # The bypass takes the raw reset that clears the synchronizer's last stage
            sync = drivers.get(sole_load(cell, "A"))
            raw = [sync["pins"][pin] for pin in RESET_PINS if sync and pin in sync["pins"]]
            if len(raw) != 1:
                fail(f"no single reset on the last stage of {name}")
            changes[name] = ("sg13g2_mux2_1", {"A0": pins["A"], "A1": raw[0], "S": args.test_mode, "X": pins["X"]})
            counts["reset bypasses"] += 1
        elif name in PAIR_RESETS:
            other = PAIR_RESETS[name]
            if other in by_name:
                other = by_name[other]["pins"].get("X")
            if not other or other not in drivers and other not in loads:
                fail(f"no net for the second reset of {name}")
            if other == "hresetn" and name == "u_config_pair_view":
                changes[name] = ("sg13g2_buf_1", {"A": other, "X": pins["X"]})
            else:
                changes[name] = ("sg13g2_and2_1", {"A": pins["A"], "B": other, "X": pins["X"]})
            counts["crossing resets"] += 1
        elif re.fullmatch(r"u_\w+_raw_view", name):
            sole_load(cell, "A")
            changes[name] = ("sg13g2_and2_1", {"A": pins["A"], "B": released, "X": pins["X"]})
            counts["raw resets"] += 1
        elif cell["master"] == "sg13g2_slgcp_1" and not name.endswith(RTL_GATES):
            if pins.get("SCE") == args.scan_enable:
                fail(f"inferred gate {name} already has its test pin on {args.scan_enable}")
            changes[name] = (cell["master"], dict(pins, SCE=args.scan_enable))
            counts["inferred gates"] += 1
    if counts["crossing resets"] not in (0, len(PAIR_RESETS)):
        fail(f"{counts['crossing resets']} of {len(PAIR_RESETS)} crossing reset placeholders")
    if counts["clock multiplexers"] != 4 or counts["raw resets"] != 3 or counts["reset bypasses"] != 15:
        fail(f"unexpected placeholders: {dict(counts)}")
    if not counts["inferred gates"] and not args.stage:
        fail("no inferred gate")

    pieces = []
    start = 0
    for cell in cells:
        name = bare(cell["name"])
        if name not in changes:
            continue
        begin, end = cell["span"]
        master, pins = changes[name]
        pieces.append(text[start:begin])
        pieces.append(write_cell(master, cell["name"], pins))
        start = end
    pieces.append(text[start:])
    open(args.out, "w").write("".join(pieces))

    with open(args.report, "w") as report:
        report.write("# generated by scripts/gated_netlist.py\n")
        for kind, count in sorted(counts.items()):
            report.write(f"{kind}\t{count}\n")
    for kind, count in sorted(counts.items()):
        print(f"gated netlist: {count} {kind}")


if __name__ == "__main__":
    main()
