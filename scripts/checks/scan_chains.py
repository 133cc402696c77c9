"""Scan chains of a flat gate-level netlist, traced from scan_in[n] to scan_out[n]."""

import re

# Cells that a chain may pass through between two scan flops: buffers, inverters and delay cells
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+")
PASS_INPUTS = {"A"}
PASS_OUTPUTS = {"X", "Y"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        self.ports = set()
        for statement in _statements(open(path).read()):
            self._statement(statement)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def _statement(self, words):
        if words and words[0] in ("input", "output", "inout"):
            self.ports.update(word for word in words[1:] if re.fullmatch(r"[A-Za-z_]\w*", word) and word != "wire")
            return
        if not words or words[0] in ("module", "endmodule", "wire"):
            return
        if words[0] == "assign":
            # assign LEFT = RIGHT
            self.assigns[words[1]] = words[3]
            return
        if len(words) < 3 or words[2] != "(":
            return
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words):
            if words[index].startswith(".") and words[index + 1] == "(":
                pin = words[index][1:]
                depth = 0
                value = []
                index += 1
                while True:
                    word = words[index]
                    if word == "(":
                        depth += 1
                        if depth > 1:
                            value.append(word)
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        value.append(word)
                    else:
                        value.append(word)
                    index += 1
                if len(value) == 1:
                    pins[pin] = value[0]
            index += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def port_net(self, port):
        # write_verilog joins a port to an internal net by assign, or names the net after the port
        return self.assigns.get(port, port)

    def next_links(self, net, parity=0, seen=None):
        """Scan inputs and scan outputs that a net reaches through pass cells, with the inversions on the way."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if pin == "SCD" and SCAN_FLOP.fullmatch(cell):
                found.append(("flop", name, parity))
            elif pin in PASS_INPUTS and PASS_CELLS.fullmatch(cell):
                invert = cell.startswith("sg13g2_inv")
                for output in PASS_OUTPUTS & set(self.pins[name]):
                    found += self.next_links(self.pins[name][output], parity ^ invert, seen)
        for port, source in self.assigns.items():
            if source == net and port.startswith("scan_out["):
                found.append(("port", port, parity))
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        return found

    def chain(self, index):
        """Flops of chain index in shift order and the chain's inversion parity, or an error text."""
        net = self.port_net(f"scan_in[{index}]")
        flops = []
        seen = set()
        parity = 0
        while True:
            links = self.next_links(net, parity)
            flop_links = [link for link in links if link[0] == "flop"]
            port_links = [link for link in links if link[0] == "port"]
            if len(flop_links) > 1:
                names = ", ".join(link[1] for link in flop_links[:3])
                return None, 0, f"net {net} feeds {len(flop_links)} scan inputs ({names})"
            if flop_links:
                _, name, parity = flop_links[0]
                if name in seen:
                    return None, 0, f"chain loops back to {name}"
                flops.append(name)
                seen.add(name)
                net = self.pins[name].get("Q")
                if net is None:
                    return None, 0, f"{name} has no Q net"
                continue
            ends = [link for link in port_links if link[1] == f"scan_out[{index}]"]
            if ends:
                return flops, ends[0][2], None
            if port_links:
                return None, 0, f"ends at {port_links[0][1]}"
            last = flops[-1] if flops else f"scan_in[{index}]"
            return None, 0, f"stops after {last} (net {net})"


def _statements(text):
    """Statements of a structural netlist as word lists; escaped names keep their brackets."""
    token = re.compile(r"\\\S+|\.?[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[().,;={}]|\S")
    words = []
    for match in token.finditer(_strip_comments(text)):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        if word == ";":
            yield words
            words = []
        elif word != ",":
            words.append(word)
    if words:
        yield words


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)
