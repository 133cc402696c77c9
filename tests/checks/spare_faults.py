#!/usr/bin/env python3
"""Copy a layout with spare cells, as its netlist and DEF, with one fault: a functional flop taken off its chain, a
spare flop clocked from a clock leaf, a functional flop clocked from a spare tie net, the spare cluster that leaves
registers farthest out of reach removed, or a spare gate moved into a channel beside a macro or into a macro's halo. The copy with a used spare is no fault: the first
spare flop takes over a clk_fe register, as an ECO would use it, and the copy comes with the register's name mapping
and a wrong one."""

import argparse
import math
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts", "checks"))
import check_floorplan as floorplan  # noqa: E402
import spares  # noqa: E402
from scan_chains import Netlist  # noqa: E402

CONNECTION = r"\.{pin}\s*\(\s*(\\\S+\s+|[^\s()]+\s*)\)"
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLEARED = re.compile(r"\$_DFFE?_PN0P?_$")


class Fault(Exception):
    pass


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_instance(text, name):
    """Span of an instance's connection list in a netlist."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(rf"^\s*\w+\s+{escaped}\s*\(", text, re.M)
    if not match:
        raise Fault(f"no instance {name} in the netlist")
    return match.end(), text.index(");", match.end())


def verilog_pin(text, name, pin):
    start, end = verilog_instance(text, name)
    match = re.compile(CONNECTION.format(pin=pin)).search(text, start, end)
    if not match:
        raise Fault(f"{name} has no {pin} connection")
    return match


def set_verilog_pin(text, name, pin, net_text):
    match = verilog_pin(text, name, pin)
    return text[:match.start()] + f".{pin}({net_text})" + text[match.end():]


class DefText:
    """Edits of a DEF's text by component and net."""

    def __init__(self, path):
        self.text = open(path).read()

    def _net(self, net):
        nets = self.text.index("\nNETS ")
        match = re.compile(rf"\n    - {re.escape(def_name(net))}[ \n]").search(self.text, nets)
        if not match:
            raise Fault(f"no net {net} in the DEF")
        return match.end(), min(self.text.index("+", match.end()), self.text.index(";", match.end()))

    def remove_member(self, net, inst, pin):
        start, end = self._net(net)
        part = re.sub(rf"\(\s*{re.escape(def_name(inst))}\s+{pin}\s*\)\s*", "", self.text[start:end], count=1)
        if len(part) == end - start:
            raise Fault(f"net {net} has no member {inst} {pin}")
        self.text = self.text[:start] + part + self.text[end:]

    def add_member(self, net, inst, pin):
        start, _ = self._net(net)
        self.text = self.text[:start] + f"( {def_name(inst)} {pin} ) " + self.text[start:]

    def move(self, name, x, y):
        pattern = rf"(\n    - {re.escape(def_name(name))} \S+ [^;]*?(?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))"
        self.text, count = re.subn(pattern, rf"\g<1>{round(x * 1000)} {round(y * 1000)}\2", self.text, count=1)
        if not count:
            raise Fault(f"no placed component {name} in the DEF")

    def take_over(self, register, spare, pins):
        """The spare takes the register's place in its nets, and the register goes."""
        self.text, count = re.subn(rf"\n    - {re.escape(def_name(register))} [^;]*;", "", self.text, count=1)
        if not count:
            raise Fault(f"no component {register} in the DEF")
        self.text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;",
                           self.text, count=1, flags=re.M)
        for pin, net in pins.items():
            self.remove_member(net, spare, pin)
        nets = self.text.index("\nNETS ")
        self.text = self.text[:nets] + self.text[nets:].replace(f"( {def_name(register)} ", f"( {spare} ")

    def remove_cluster(self, cluster):
        prefix = re.escape(f"spare_c{cluster}_")
        self.text, components = re.subn(rf"\n    - {prefix}(?!low_)\w+ [^;]*;", "", self.text)
        self.text, nets = re.subn(rf"\n    - {prefix}low_\d+ [^;]*;", "", self.text)
        self.text = re.sub(rf"\(\s*{prefix}\w+\s+\w+\s*\)\s*", "", self.text)
        for section, removed in (("COMPONENTS", components), ("NETS", nets)):
            count = int(re.search(rf"^{section} (\d+) ;", self.text, re.M).group(1))
            self.text = re.sub(rf"^{section} \d+ ;", f"{section} {count - removed} ;", self.text, count=1, flags=re.M)
        return components


def off_chain(netlist_text, netlist, def_text):
    """The middle flop of chain 3 whose Q feeds the next flop's SCD directly is taken off: the next flop's scan input
    moves to its own scan input net, and its scan input is left open."""
    flops, _, error = netlist.chain(3)
    if error:
        raise Fault(f"chain 3: {error}")
    for position in range(len(flops) // 2, len(flops) - 1):
        flop, following = flops[position], flops[position + 1]
        if netlist.pins[following].get("SCD") == netlist.pins[flop].get("Q"):
            break
    else:
        raise Fault("no flop of chain 3 feeds the next one's SCD directly")
    scan_in = netlist.pins[flop]["SCD"]
    scan_out = netlist.pins[flop]["Q"]
    raw = verilog_pin(netlist_text, flop, "SCD").group(1).strip()
    netlist_text = set_verilog_pin(netlist_text, following, "SCD", raw + (" " if raw.startswith("\\") else ""))
    netlist_text = set_verilog_pin(netlist_text, flop, "SCD", "")
    if def_text:
        def_text.remove_member(scan_in, flop, "SCD")
        def_text.remove_member(scan_out, following, "SCD")
        def_text.add_member(scan_in, following, "SCD")
    print(f"spare fault: {flop} taken off chain 3, {following} now scans from {scan_in}")
    return netlist_text


def clocked_spare(netlist_text, netlist, def_text):
    """The first spare flop in name order takes the clock net of the first flop of chain 0."""
    spare = min((name for name, cell in netlist.cells.items()
                 if spares.parse(name) and spares.parse(name)[1] == "flop"), default=None)
    if spare is None:
        raise Fault("no spare flop in the netlist")
    first = netlist.chain(0)[0][0]
    leaf = netlist.pins[first]["CLK"]
    tie = netlist.pins[spare]["CLK"]
    raw = verilog_pin(netlist_text, first, "CLK").group(1).strip()
    netlist_text = set_verilog_pin(netlist_text, spare, "CLK", raw + (" " if raw.startswith("\\") else ""))
    if def_text:
        def_text.remove_member(tie, spare, "CLK")
        def_text.add_member(leaf, spare, "CLK")
    print(f"spare fault: {spare} clocked from {leaf} in place of {tie}")
    return netlist_text


def unclocked(netlist_text, netlist, def_text):
    """The first flop of chain 0 takes the clock pin's net of the first spare flop in name order, a tie net."""
    spare = min((name for name, cell in netlist.cells.items()
                 if spares.parse(name) and spares.parse(name)[1] == "flop"), default=None)
    if spare is None:
        raise Fault("no spare flop in the netlist")
    first = netlist.chain(0)[0][0]
    leaf = netlist.pins[first]["CLK"]
    tie = netlist.pins[spare]["CLK"]
    netlist_text = set_verilog_pin(netlist_text, first, "CLK", verilog_pin(netlist_text, spare, "CLK").group(1).strip())
    if def_text:
        def_text.remove_member(leaf, first, "CLK")
        def_text.add_member(tie, first, "CLK")
    print(f"spare fault: {first} clocked from {tie} in place of {leaf}")
    return netlist_text


def used_spare(netlist_text, netlist, def_text, out):
    """The first spare flop in name order stands in for a reset clk_fe register in the second half of chain 3, whose
    instance goes. The mapping of its RTL register to the spare is written beside the copy, and a wrong one that names
    the next register of the chain."""
    spare = min((name for name, cell in netlist.cells.items()
                 if spares.parse(name) and spares.parse(name)[1] == "flop"), default=None)
    if spare is None:
        raise Fault("no spare flop in the netlist")
    flops, _, error = netlist.chain(3)
    if error:
        raise Fault(f"chain 3: {error}")
    position = next((k for k in range(len(flops) // 2, len(flops) - 2)
                     if CLEARED.search(flops[k]) and CLEARED.search(flops[k + 1])), None)
    if position is None:
        raise Fault("no register of chain 3 is cleared by its reset")
    register, following = flops[position], flops[position + 1]

    start, end = verilog_instance(netlist_text, spare)
    line = netlist_text.rindex("\n", 0, start)
    netlist_text = netlist_text[:line] + netlist_text[end + 2:]
    escaped = "\\" + register + " "
    start, _ = verilog_instance(netlist_text, register)
    at = netlist_text.rindex(escaped, 0, start)
    netlist_text = netlist_text[:at] + spare + " " + netlist_text[at + len(escaped):]
    if def_text:
        def_text.take_over(register, spare, netlist.pins[spare])
    with open(os.path.join(out, "used.tsv"), "w") as output:
        output.write(f"{FLOP_SUFFIX.sub('', register)}\t{spare}\n")
    with open(os.path.join(out, "wrong.tsv"), "w") as output:
        output.write(f"{FLOP_SUFFIX.sub('', following)}\t{spare}\n")
    print(f"spare fault: {spare} takes over {register} at position {position} of chain 3")
    return netlist_text


def clusters_of(design, lef):
    members = {}
    for name, component in design.components.items():
        parsed = spares.parse(name)
        if parsed and component["place"]:
            members.setdefault(parsed[0], []).append(floorplan.box_of(component, lef))
    return {cluster: (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                      sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)) for cluster, boxes in members.items()}


def no_cluster(design, lef, def_text):
    """The cluster whose loss leaves a register farthest from the others' centres."""
    centres = clusters_of(design, lef)
    if len(centres) < 2:
        raise Fault(f"{len(centres)} spare clusters in the DEF")
    bands = [box for region, boxes in design.regions.items() if region.endswith("_capture") for box in boxes]
    worst = {}
    for name, component in design.components.items():
        if not spares.REGISTER.fullmatch(component["master"]) or spares.parse(name) or not component["place"]:
            continue
        _, x, y, _ = component["place"]
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in bands):
            continue
        nearest = sorted((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())[:2]
        worst[nearest[0][1]] = max(worst.get(nearest[0][1], 0.0), nearest[1][0])
    cluster = max(worst, key=worst.get)
    removed = def_text.remove_cluster(cluster)
    print(f"spare fault: cluster c{cluster} removed ({removed} cells), its registers now up to "
          f"{worst[cluster]:.1f} um from another cluster")


def moved(design, lef, settings, def_text, where):
    """A spare gate into the middle of the first capture band, which lies in a channel but outside the halo, or
    5 um to the west of the first macro with room there, which lies in that macro's halo only."""
    spare = min((name for name in design.components if spares.parse(name) and spares.parse(name)[1] == "nand2"),
                default=None)
    if spare is None:
        raise Fault("no spare nand2 in the DEF")
    if where == "channel":
        region = min(name for name in design.regions if name.endswith("_capture"))
        x1, y1, x2, y2 = design.regions[region][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        label = f"the middle of {region}"
    else:
        macros = sorted((floorplan.box_of(component, lef), name) for name, component in design.components.items()
                        if lef.get(component["master"], {}).get("class") == "BLOCK" and component["place"])
        box, name = next((box, name) for box, name in macros if box[0] > 100)
        width = lef[design.components[spare]["master"]]["size"][0]
        x, y = box[0] - float(settings["macro_halo"]) / 2 - width, (box[1] + box[3]) / 2
        label = f"5 um west of {name}"
    def_text.move(spare, x, y)
    print(f"spare fault: {spare} moved to ({x:.2f}, {y:.2f}), {label}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the layout's netlist")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--fault", required=True, choices=["off-chain", "clocked-spare", "unclocked", "no-cluster",
                                                          "channel", "halo", "used-spare"])
    parser.add_argument("--out", required=True, help="folder for merak_demod.v and merak_demod.def")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        def_text = DefText(args.def_file) if args.def_file else None
        if args.fault in ("off-chain", "clocked-spare", "unclocked", "used-spare"):
            if not args.netlist:
                raise Fault(f"{args.fault} needs the netlist")
            netlist_text = open(args.netlist).read()
            netlist = Netlist(args.netlist)
            if args.fault == "used-spare":
                netlist_text = used_spare(netlist_text, netlist, def_text, args.out)
            else:
                change = {"off-chain": off_chain, "clocked-spare": clocked_spare, "unclocked": unclocked}[args.fault]
                netlist_text = change(netlist_text, netlist, def_text)
            with open(os.path.join(args.out, "merak_demod.v"), "w") as output:
                output.write(netlist_text)
        else:
            if not def_text or not args.lef:
                raise Fault(f"{args.fault} needs the DEF and the LEF files")
            design = floorplan.Def(args.def_file)
            lef = floorplan.read_lef(args.lef)
            if args.fault == "no-cluster":
                no_cluster(design, lef, def_text)
            else:
                moved(design, lef, floorplan.read_settings(args.settings), def_text, args.fault)
        if def_text:
            with open(os.path.join(args.out, "merak_demod.def"), "w") as output:
                output.write(def_text.text)
    except (Fault, OSError, ValueError) as error:
        print(f"spare fault: cannot make {args.fault}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
