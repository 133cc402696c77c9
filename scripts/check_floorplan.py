#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import spares  # noqa: E402


# A release's settings source the settings they build on, named from their own folder.
SOURCE = re.compile(r"\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\]"
                    r"((?:\s+[\w.-]+)+)\]\s*$")


class CannotRun(Exception):
    pass


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for number, line in enumerate(open(path), 1):
        source = SOURCE.match(line)
        if source:
            base = os.path.join(os.path.dirname(os.path.realpath(path)), *source.group(1).split())
            if not os.path.isfile(base):
                raise CannotRun("%s:%d sources %s, which is missing" % (path, number, base))
            read_settings(base, settings)
            continue
        if re.match(r"\s*source\b", line):
            raise CannotRun("%s:%d: unparsed source line" % (path, number))
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
                macro["spacer"] = "SPACER" in words
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.special = []
        self.blockages = []
        self.regions = {}
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA (.*?);", text).group(1)
        self.die = [(float(x) / self.units, float(y) / self.units)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              (float(x) + int(count) * float(step)) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._special(self._section(text, "SPECIALNETS"))
        self._regions(self._section(text, "REGIONS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, text):
        for item in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", item)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            location = None
            if place:
                status, x, y, orient = place.groups()
                location = (status, float(x) / self.units, float(y) / self.units, orient)
            self.components[unescape(name)] = {"master": master, "place": location}

    def _regions(self, text):
        for item in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            points = [float(value) / self.units for value in re.findall(r"-?\d+", match.group(2).split("+")[0])]
            boxes = [tuple(points[k:k + 4]) for k in range(0, len(points) - 3, 4)]
            self.regions[unescape(match.group(1))] = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                                                      for x1, y1, x2, y2 in boxes]

    def _pins(self, text):
        for item in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not match:
                continue
            name = unescape(match.group(1))
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            direction = re.search(r"DIRECTION\s+(\S+)", item)
            pin = {"net": unescape(match.group(2)), "layer": None, "box": None,
                   "direction": direction.group(1) if direction else "INPUT"}
            if layer and place:
                name_layer, x1, y1, x2, y2 = layer.groups()
                _, px, py, _ = place.groups()
                xs = sorted([int(px) + int(x1), int(px) + int(x2)])
                ys = sorted([int(py) + int(y1), int(py) + int(y2)])
                pin["layer"] = name_layer
                pin["box"] = (xs[0] / self.units, ys[0] / self.units, xs[1] / self.units, ys[1] / self.units)
            self.pins[name] = pin

    def _nets(self, text):
        for item in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            net = unescape(match.group(1))
            body = match.group(2).split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                self.nets[net].append((unescape(inst), pin))

    def _special(self, text):
        for item in text.split(";"):
            for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", item):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                last = None
                for x, y in coords:
                    x = last[0] if x == "*" else float(x) / self.units
                    y = last[1] if y == "*" else float(y) / self.units
                    point = (x, y)
                    if last is not None:
                        half = float(width) / self.units / 2
                        across_x = half if last[0] == x else 0.0
                        across_y = half if last[1] == y else 0.0
                        self.special.append((layer, min(last[0], x) - across_x, min(last[1], y) - across_y,
                                             max(last[0], x) + across_x, max(last[1], y) + across_y))
                    last = point


def unescape(name):
    return name.replace("\\", "")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(args):
    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    design = Def(args.def_file)
    problems = []
    lines = []

    # Outline: the bounding box of the die, with the notch at its north-east quarter
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    notch = (width / 2, height / 2, width, height)
    margin = float(settings["core_margin"])
    lines.append("die %.2f x %.2f um, aspect %.3f" % (width, height, width / height))
    if abs(width - float(settings["die_width"])) > 0.01 or abs(height - float(settings["die_height"])) > 0.01:
        problems.append("die %.2f x %.2f um, not the outline's %s x %s"
                        % (width, height, settings["die_width"], settings["die_height"]))
    if abs(width / height - float(settings["aspect_ratio"])) > 0.02:
        problems.append("aspect ratio %.3f, not %s" % (width / height, settings["aspect_ratio"]))

    # Utilization over the L
    cell_area = macro_area = 0.0
    for name, component in design.components.items():
        master = lef.get(component["master"])
        if master is None:
            problems.append("%s: master %s not in the LEF" % (name, component["master"]))
            continue
        area = master["size"][0] * master["size"][1]
        # Fill cells count as free space
        if master.get("spacer"):
            continue
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    core_width = width - 2 * core_x
    core_height = height - 2 * core_y
    l_area = core_width * core_height - (width / 2) * (height / 2)
    utilization = (cell_area + macro_area) / l_area
    lines.append("utilization over the L %.3f (cells %.0f um2, macros %.0f um2, L core %.0f um2)"
                 % (utilization, cell_area, macro_area, l_area))
    if utilization > float(settings["max_utilization"]):
        problems.append("utilization %.3f over %s" % (utilization, settings["max_utilization"]))

    # Keep-outs: nothing of the block in the notch
    keepout = (notch[0] - margin, notch[1] - margin, notch[2], notch[3])
    for x, y, x_end in design.rows:
        if overlap((x, y, x_end, y + 0.1), keepout):
            problems.append("row at (%.2f, %.2f) reaches the notch" % (x, y))
    for name, component in design.components.items():
        master = lef.get(component["master"])
        if master is None or component["place"] is None:
            continue
        _, x, y, orient = component["place"]
        w, h = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if overlap((x, y, x + w, y + h), keepout):
            problems.append("%s lies in the notch" % name)
    for shape in design.special:
        if overlap(shape[1:], notch):
            problems.append("supply shape on %s at (%.1f, %.1f) in the notch" % (shape[0], shape[1], shape[2]))
            break
    for name, pin in design.pins.items():
        if pin["box"] and overlap(pin["box"], notch):
            problems.append("pin %s lies in the notch" % name)

    # Pin sides
    tolerance = 1.0
    for name, pin in design.pins.items():
        if pin["box"] is None:
            if pin["net"] not in ("VDD", "VSS"):
                problems.append("pin %s is not placed" % name)
            continue
        x1, y1, x2, y2 = pin["box"]
        if matches(name, settings["notch_pins"]):
            on_west = abs(x2 - notch[0]) < tolerance and y1 >= notch[1] - tolerance
            on_south = abs(y2 - notch[1]) < tolerance and x1 >= notch[0] - tolerance
            if not (on_west or on_south):
                problems.append("pin %s is not on the notch's inner edges" % name)
        elif matches(name, settings["west_pins"]):
            if x1 > tolerance:
                problems.append("pin %s is not on the west edge" % name)
        elif matches(name, settings["south_pins"]):
            if y1 > tolerance:
                problems.append("pin %s is not on the south edge" % name)
        elif pin["net"] not in ("VDD", "VSS"):
            problems.append("pin %s has no edge in the settings" % name)

    # Macros by query: every BLOCK master of the LEFs given, R0 or MX only, fixed in the core. Where the settings name
    # the ring and grid masters, each must be placed and no other may be.
    macros = 0
    masters = defaultdict(int)
    for name, component in design.components.items():
        master = lef.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        macros += 1
        masters[component["master"]] += 1
        if component["place"] is None:
            problems.append("macro %s is not placed" % name)
            continue
        status, x, y, orient = component["place"]
        if orient not in ("N", "FS"):
            problems.append("macro %s has orientation %s, not R0 or MX" % (name, orient))
        w, h = master["size"]
        if x < core_x - 0.01 or y < core_y - 0.01 or x + w > width - core_x + 0.01 or y + h > height - core_y + 0.01:
            problems.append("macro %s leaves the core" % name)
    roles = {settings[key]: key[:-len("_macro")] for key in ("ring_macro", "grid_macro") if key in settings}
    order = sorted(masters, key=lambda master: (["ring", "grid", None].index(roles.get(master)), master))
    lines.append("macros %d: %s" % (macros, ", ".join(
        "%d %s (%s%.2f x %.2f um)" % (masters[master], master, roles[master] + ", " if master in roles else "",
                                     lef[master]["size"][0], lef[master]["size"][1]) for master in order)))
    for master, role in sorted(roles.items(), key=lambda item: item[1], reverse=True):
        if master not in masters:
            problems.append("no %s macro: the settings' %s_macro %s is not placed" % (role, role, master))
    if roles:
        for master in sorted(set(masters) - set(roles)):
            problems.append("macro master %s is neither the settings' ring_macro nor grid_macro" % master)

    # Routing layers
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    bottom = layers.index(settings["signal_layer_bottom"])
    top = layers.index(settings["signal_layer_top"])
    if (settings["signal_layer_bottom"], settings["signal_layer_top"]) != ("Metal1", "Metal5"):
        problems.append("signal layers %s to %s, not Metal1 to Metal5"
                        % (settings["signal_layer_bottom"], settings["signal_layer_top"]))
    for name, pin in design.pins.items():
        if pin["layer"] and pin["net"] not in ("VDD", "VSS") and not bottom <= layers.index(pin["layer"]) <= top:
            problems.append("pin %s on %s, outside the signal layers" % (name, pin["layer"]))
    if any(shape[0] == "TopMetal2" for shape in design.special):
        problems.append("supply shapes on TopMetal2")

    connections = None
    if args.spares or any(spares.parse(name) for name in design.components):
        connections = def_connections(design, lef)
    problems += check_chains(design, lef, settings, lines, connections)
    if args.spares:
        problems += check_spares(design, lef, settings, args, connections, lines)

    report = "\n".join(lines + ["FAIL: " + problem for problem in problems])
    print(report)
    if args.report:
        open(args.report, "w").write(report + "\n")
    print("floorplan check: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def def_connections(design, lef):
    pins = defaultdict(dict)
    port_nets = set()
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets.add(net)
            else:
                pins[inst][pin] = net
    cells = {name: component["master"] for name, component in design.components.items()}

    def is_output(master, pin):
        return lef.get(master, {"pins": {}})["pins"].get(pin) == "OUTPUT"

    return spares.Connections(cells, pins, is_output, port_nets)


def box_of(component, lef):
    _, x, y, orient = component["place"]
    w, h = lef[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    return (x, y, x + w, y + h)


def spare_zones(design, lef, settings):
    """Where no spare may stand: each macro with its halo, and each channel beside a macro, which is its capture
    region's box drawn out to the macro's edge. The two bands of a shared channel meet, so together they cover it."""
    halo = float(settings["macro_halo"])
    zones = []
    problems = []
    macros = {}
    for name, component in design.components.items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK" and component["place"]:
            macros[name] = box_of(component, lef)
            x1, y1, x2, y2 = macros[name]
            zones.append(("the halo of %s" % name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    for region, boxes in sorted(design.regions.items()):
        if not region.endswith("_capture"):
            continue
        macro = macros.get(region[:-len("_capture")])
        if macro is None or len(boxes) != 1:
            problems.append("region %s has %d boxes and %s macro" % (region, len(boxes), "a" if macro else "no"))
            continue
        x1, y1, x2, y2 = boxes[0]
        if y2 <= macro[1]:
            y2 = macro[1]
        elif y1 >= macro[3]:
            y1 = macro[3]
        elif x2 <= macro[0]:
            x2 = macro[0]
        elif x1 >= macro[2]:
            x1 = macro[2]
        zones.append(("the channel of %s" % region[:-len("_capture")], (x1, y1, x2, y2)))
    return zones, problems


def check_spares(design, lef, settings, args, connections, lines):
    problems = []
    names = sorted(name for name in design.components if matches(name, [args.spares]))
    used = set()
    if args.used_spares:
        used = set(spares.read_names(args.used_spares))
        problems += ["used spare %s is no spare of the DEF" % name for name in sorted(used - set(names))]
    if not names:
        return problems + ["no component matches %s" % args.spares]

    # Names, masters and clusters
    clusters = defaultdict(list)
    for name in names:
        parsed = spares.parse(name)
        if parsed is None:
            problems.append("%s matches %s but is not named spare_c<NN>_<kind>_<i>" % (name, args.spares))
            continue
        cluster, kind, _ = parsed
        master = spares.TIE_MASTER if kind == spares.TIE_KIND else spares.KINDS[kind][0]
        if design.components[name]["master"] != master:
            problems.append("spare %s is a %s, not a %s" % (name, design.components[name]["master"], master))
            continue
        if design.components[name]["place"] is None or design.components[name]["master"] not in lef:
            problems.append("spare %s is not placed" % name)
            continue
        clusters[cluster].append(name)

    # Clusters: centre of the cells' boxes and count by kind
    kinds = list(spares.KINDS) + [spares.TIE_KIND]
    centres = {}
    lines.append("spares %d in %d clusters, %d of them used" % (len(names), len(clusters), len(used)))
    for cluster, members in sorted(clusters.items()):
        boxes = [box_of(design.components[name], lef) for name in members]
        centres[cluster] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                            sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
        counts = defaultdict(int)
        for name in members:
            counts[spares.parse(name)[1]] += 1
        short = [kind for kind, entry in spares.KINDS.items() if counts[kind] < entry[3]]
        lines.append("cluster c%s: centre (%.1f, %.1f), %d cells: %s%s"
                     % (cluster, centres[cluster][0], centres[cluster][1], len(members),
                        ", ".join("%s %d" % (kind, counts[kind]) for kind in kinds if counts[kind]),
                        "; short of %s" % " ".join(short) if short else ""))

    # Placement: outside the halos and the channels beside the macros (the notch is the keep-out rule's)
    zones, zone_problems = spare_zones(design, lef, settings)
    problems += zone_problems
    for cluster, members in sorted(clusters.items()):
        for name in members:
            box = box_of(design.components[name], lef)
            for label, zone in zones:
                if overlap(box, zone):
                    problems.append("spare %s at (%.2f, %.2f) lies in %s" % (name, box[0], box[1], label))

    # Tie-offs: every input of an unused spare on its cluster's tie net, and no output driving anything
    for cluster, members in sorted(clusters.items()):
        for name in members:
            if name in used:
                continue
            for pin, net in connections.untied(name):
                problems.append("spare %s input %s is %s" % (name, pin, "open" if net is None else
                                                              "on %s, not a tie net of its cluster" % net))
            for pin, net, reached in connections.used_outputs(name):
                problems.append("spare %s output %s reaches %s on %s" % (name, pin, reached, net))

    # Reach: every register but the capture registers within the distance of a cluster centre. Clock gates are only
    # reported, since no spare stands in for one and a fix to a gate's enable is made in the logic ahead of it.
    bands = [box for region, boxes in design.regions.items() if region.endswith("_capture") for box in boxes]
    farthest = {"register": (0.0, None, None), "clock gate": (0.0, None, None)}
    counted = {"register": 0, "clock gate": 0}
    exempt = 0
    beyond = []
    for name, component in design.components.items():
        master = component["master"]
        kind = ("register" if spares.REGISTER.fullmatch(master) else
                "clock gate" if spares.CLOCK_GATE.fullmatch(master) else None)
        if kind is None or matches(name, [args.spares]) or component["place"] is None:
            continue
        _, x, y, _ = component["place"]
        if kind == "register" and any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in bands):
            exempt += 1
            continue
        counted[kind] += 1
        if not centres:
            continue
        cluster = min(centres, key=lambda key: math.hypot(x - centres[key][0], y - centres[key][1]))
        distance = math.hypot(x - centres[cluster][0], y - centres[cluster][1])
        if distance > farthest[kind][0]:
            farthest[kind] = (distance, name, cluster)
        if kind == "register" and distance > args.spare_distance:
            beyond.append((distance, name, cluster))
    lines.append("registers judged for reach %d, capture registers exempt %d" % (counted["register"], exempt))
    for kind, (distance, name, cluster) in farthest.items():
        if name:
            lines.append("largest %s distance %.1f um (limit %s), %s to cluster c%s%s"
                         % (kind, distance, "%.1f" % args.spare_distance if kind == "register" else "none", name,
                            cluster, "" if kind == "register" else ", %d gates" % counted[kind]))
    if beyond:
        distance, name, cluster = max(beyond)
        problems.append("%d registers farther than %.1f um from every spare cluster, worst %s at %.1f um from c%s"
                        % (len(beyond), args.spare_distance, name, distance, cluster))
    return problems


def check_chains(design, lef, settings, lines, connections=None):
    problems = []
    drivers = {}
    loads = defaultdict(list)
    pin_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pin_of[(inst, pin)] = net
            master = lef.get(design.components.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    domains = settings["scan_domains"]
    remembered = {}

    def domain_of(inst, pin):
        net = pin_of.get((inst, pin))
        if net is None:
            return ""
        if net in remembered:
            return remembered[net]
        remembered[net] = ""
        driver = drivers.get(net)
        found = ""
        if driver and driver[0] == "PIN":
            found = driver[1] if driver[1] in domains else ""
        elif driver:
            for input_pin in ("A", "A0", "A1", "CLK"):
                if (driver[0], input_pin) in pin_of:
                    found = domain_of(driver[0], input_pin)
                    if found:
                        break
        remembered[net] = found
        return found

    def source_register(inst):
        net = pin_of.get((inst, "D"))
        while net in drivers and drivers[net][0] != "PIN":
            driver = drivers[net][0]
            master = design.components[driver]["master"]
            if re.match(r"sg13g2_buf_\d+$", master):
                net = pin_of.get((driver, "A"))
                continue
            return driver if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df") else None
        return None

    def first_stage(inst, domain):
        if matches(inst, settings["sync_first_stage"]):
            return True
        source = source_register(inst)
        return source is not None and domain_of(source, "CLK") not in ("", domain)

    scan_flops = {name for name, component in design.components.items()
                  if component["master"].startswith("sg13g2_sdf")}
    output_nets = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["direction"] == "OUTPUT":
            output_nets[pin["net"]].append(name)

    def reach(net):
        """Loads and output ports behind buffers and pairs of inverters."""
        found = []
        stack = [(net, False)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if (net, inverted) in visited:
                continue
            visited.add((net, inverted))
            found += [("PIN", port, inverted) for port in output_nets.get(net, [])]
            for inst, pin in loads.get(net, []):
                master = design.components.get(inst, {}).get("master", "")
                kind = re.match(r"sg13g2_(buf|inv)_\d+$", master)
                if kind and pin == "A":
                    output = pin_of.get((inst, "X" if kind.group(1) == "buf" else "Y"))
                    if output:
                        stack.append((output, inverted != (kind.group(1) == "inv")))
                else:
                    found.append((inst, pin, inverted))
        return found

    seen = set()
    count = int(settings["scan_chain_count"])
    for index in range(count):
        net = design.pins.get("scan_in[%d]" % index, {}).get("net")
        chain = []
        ends_at_port = False
        while net is not None:
            reached = reach(net)
            following = [inst for inst, pin, inverted in reached if pin == "SCD" and inst in scan_flops and not inverted]
            if chain and ("PIN", "scan_out[%d]" % index, False) in reached:
                ends_at_port = True
            if len(following) != 1:
                break
            if following[0] in seen:
                problems.append("chain %d loops at %s" % (index, following[0]))
                break
            chain.append(following[0])
            seen.add(following[0])
            net = pin_of.get((following[0], "Q"))
        if not chain or not ends_at_port:
            problems.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
            continue
        chain_domains = {domain_of(inst, "CLK") for inst in chain}
        if len(chain_domains) != 1 or "" in chain_domains:
            problems.append("chain %d crosses clock domains %s" % (index, sorted(chain_domains)))
        domain = sorted(chain_domains)[0]
        if first_stage(chain[-1], domain):
            problems.append("chain %d ends on the synchronizer first stage %s" % (index, chain[-1]))
        lines.append("chain %d: %s, %d flops, last %s" % (index, domain, len(chain), chain[-1]))
    registers = {name for name, component in design.components.items()
                 if spares.REGISTER.fullmatch(component["master"])}
    missing = registers - seen
    if connections is not None:
        idle = {name for name in missing if connections.is_spare_flop(name)}
        lines.append("spare flops in no chain %d" % len(idle))
        missing -= idle
    if missing:
        problems.append("%d registers in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--spares", metavar="PATTERN", help="judge the spare cells whose names match PATTERN")
    parser.add_argument("--spare-distance", type=float, default=200.0, metavar="UM",
                        help="largest distance from a register to the nearest spare cluster's centre")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spares that an ECO has taken into use, one a line or as the last column")
    args = parser.parse_args()
    for path in [args.def_file, args.settings, args.used_spares] + args.lef:
        if path and not os.path.isfile(path):
            print("floorplan check: FAIL cannot run: missing input %s" % path)
            sys.exit(2)
    try:
        sys.exit(check(args))
    except CannotRun as reason:
        print("floorplan check: FAIL cannot run: %s" % reason)
        sys.exit(2)


if __name__ == "__main__":
    main()
