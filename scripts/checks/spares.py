"""Spare cells and registers of a flat design, read from a netlist or a DEF."""

import re

NAME = re.compile(r"spare_c(\d\d)_([a-z0-9]+)_(\d+)")

# Each kind's master, inputs, outputs and count in a full cluster
KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", ("CLK", "D", "SCD", "SCE", "RESET_B"), ("Q",), 2),
    "nand2": ("sg13g2_nand2_1", ("A", "B"), ("Y",), 2),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), ("Y",), 2),
    "and2": ("sg13g2_and2_1", ("A", "B"), ("X",), 1),
    "or2": ("sg13g2_or2_1", ("A", "B"), ("X",), 1),
    "inv": ("sg13g2_inv_1", ("A",), ("Y",), 2),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), ("X",), 1),
    "xor2": ("sg13g2_xor2_1", ("A", "B"), ("X",), 1),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), ("Y",), 1),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), ("Y",), 1),
    "buf4": ("sg13g2_buf_4", ("A",), ("X",), 1),
    "buf1": ("sg13g2_buf_1", ("A",), ("X",), 1),
}
TIE_KIND = "tielo"
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"

# Flops and latches; clock gates and delay cells are not registers.
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)")

# Output pins of the kit's cells, for netlists that give no pin directions
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def parse(name):
    """Cluster, kind and index of a spare's name, or None."""
    match = NAME.fullmatch(name)
    if not match or (match.group(2) not in KINDS and match.group(2) != TIE_KIND):
        return None
    return match.group(1), match.group(2), int(match.group(3))


class Connections:
    """Masters, pins and the drivers and loads of each net. cells maps an instance to its master, pins an instance to
    its {pin: net}, is_output(master, pin) tells a driver, and port_nets are the nets joined to a port."""

    def __init__(self, cells, pins, is_output, port_nets=()):
        self.cells = cells
        self.pins = pins
        self.port_nets = set(port_nets)
        self.drivers = {}
        self.loads = {}
        for name, connections in pins.items():
            for pin, net in connections.items():
                side = self.drivers if is_output(cells.get(name, ""), pin) else self.loads
                side.setdefault(net, []).append((name, pin))

    def tie_cluster(self, net):
        """The cluster whose tie cell alone drives net, or None."""
        drivers = self.drivers.get(net, [])
        if net is None or net in self.port_nets or len(drivers) != 1:
            return None
        name, pin = drivers[0]
        parsed = parse(name)
        if parsed and parsed[1] == TIE_KIND and self.cells.get(name) == TIE_MASTER and pin == TIE_PIN:
            return parsed[0]
        return None

    def untied(self, name):
        """Inputs of a spare that are not on a tie net of its own cluster, as (pin, net) pairs."""
        cluster, kind, _ = parse(name)
        if kind == TIE_KIND:
            return []
        connections = self.pins.get(name, {})
        return [(pin, connections.get(pin)) for pin in KINDS[kind][1]
                if self.tie_cluster(connections.get(pin)) != cluster]

    def used_outputs(self, name):
        """Outputs of a spare that reach a load or a port, as (pin, net, what it reaches). A tie cell's output may
        reach the spares of its own cluster."""
        cluster, kind, _ = parse(name)
        outputs = (TIE_PIN,) if kind == TIE_KIND else KINDS[kind][2]
        found = []
        for pin in outputs:
            net = self.pins.get(name, {}).get(pin)
            if net is None:
                continue
            loads = self.loads.get(net, [])
            if kind == TIE_KIND:
                loads = [(load, _) for load, _ in loads if not (parse(load) and parse(load)[0] == cluster)]
            if loads:
                more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                found.append((pin, net, f"{loads[0][0]}/{loads[0][1]}{more}"))
            elif net in self.port_nets or len(self.drivers.get(net, [])) > 1:
                found.append((pin, net, "a port" if net in self.port_nets else "another driver"))
        return found

    def is_spare_flop(self, name):
        """A spare flop by name, master and tie-off: every input on a tie net of its cluster."""
        parsed = parse(name)
        return (parsed is not None and parsed[1] == "flop" and self.cells.get(name) == KINDS["flop"][0]
                and not self.untied(name))

    def constant_clock(self, name, pin="CLK"):
        """Whether a register's clock pin is open, a literal or on a net that only tie cells drive, if any."""
        net = self.pins.get(name, {}).get(pin)
        if net is None or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
            return True
        if net in self.port_nets:
            return False
        return all(TIE_CELL.fullmatch(self.cells.get(driver, "")) for driver, _ in self.drivers.get(net, []))


def netlist_connections(netlist):
    """Connections of a scan_chains.Netlist; its ports and assigns count as port nets."""
    ports = set(netlist.assigns) | set(netlist.assigns.values())
    nets = {net for pins in netlist.pins.values() for net in pins.values()}
    ports |= {net for net in nets if re.sub(r"\[\d+\]$", "", net) in netlist.ports}
    return Connections(netlist.cells, netlist.pins, lambda _, pin: pin in OUTPUT_PINS, ports)


def read_names(path):
    """Instance names from a file, the last word of each line: a plain list or the two-column mapping of RTL registers
    to instances. Blank lines and lines from # on are skipped."""
    names = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            names.append(words[-1].replace("\\", ""))
    return names
