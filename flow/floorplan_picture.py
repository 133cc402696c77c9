#!/usr/bin/env python3
"""Floorplan picture of a placed DEF, written as ImageMagick drawing commands."""

import argparse
import fnmatch
import re
from collections import defaultdict

WIDTH_PX = 800
LEFT_PX = 72
RIGHT_PX = 14
TOP_PX = 30
BOTTOM_PX = 34
LEGEND_PX = 104
BIN_UM = 20.0

AREA_COLORS = {
    "corner": (224, 128, 32),
    "north_west": (46, 150, 72),
    "south_west": (52, 104, 196),
    "south_edge": (150, 80, 176),
}
OTHER_COLOR = (140, 140, 140)
RING_FILL = "#ddd6c6"
GRID_FILL = "#cfd3e0"

PIN_GROUPS = [
    ("front end", ["clk_fe", "rst_fe_n", "fe_*"], "#e88a10"),
    ("decoder", ["dec_*"], "#1f7a3a"),
    ("AHB-Lite", ["h*"], "#7a3a96"),
    ("core and network clocks, resets", ["clk_core", "rst_core_n", "clk_ncr", "rst_ncr_n"], "#d4102a"),
    ("test", ["clk_scan", "test_mode", "scan_*"], "#202020"),
]


def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    # The nets fill most of the file and are not needed, so reading stops where they begin.
    design = {"components": [], "pins": [], "blockages": []}
    section = None
    item = ""
    units = 1000.0
    for line in open(path):
        if section is None:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith(("COMPONENTS", "PINS", "BLOCKAGES")):
                section = line.split()[0]
                item = ""
            elif line.startswith(("NETS", "SPECIALNETS")):
                break
            continue
        if line.startswith("END " + section):
            section = None
            continue
        item += line
        if not item.rstrip().endswith(";"):
            continue

        if section == "COMPONENTS":
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              item, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"].append((name.replace("\\", ""), master, float(x) / units, float(y) / units,
                                             orient))
        elif section == "PINS":
            name = re.search(r"-\s+(\S+)", item).group(1)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if place and "USE POWER" not in item and "USE GROUND" not in item:
                design["pins"].append((name, float(place.group(1)) / units, float(place.group(2)) / units))
        elif section == "BLOCKAGES" and "PLACEMENT" in item:
            values = [float(value) / units for value in re.findall(r"-?\d+", item)]
            design["blockages"].append(tuple(values[:4]))
        item = ""
    return design


def unit_areas(settings, design, macros):
    # The final DEF no longer holds the floorplan's regions, so the boxes are rebuilt from the settings, the notch
    # keep-out and the placed macros, the same way as the floorplan derives them.
    left, bottom, right, top = design["die"]
    if not design["blockages"]:
        raise SystemExit("no placement blockage over the notch in the DEF, so the unit areas cannot be placed")
    inner_x, inner_y = min((box[0], box[1]) for box in design["blockages"])
    margin_x = (right - left) / 2 - inner_x
    margin_y = (top - bottom) / 2 - inner_y
    gap = float(settings["macro_gap"])
    ring = [box for name, kind, box, orient in macros if kind == "ring"]
    grid = [box for name, kind, box, orient in macros if kind == "grid"]
    east_x = min(box[0] for box in ring if box[0] > inner_x)
    north_x = min(box[0] for box in ring if box[1] > inner_y)
    grid_right = max(box[2] for box in grid) + gap
    south_top = margin_y + float(settings["south_strip"])
    boxes = {
        "corner": (inner_x, inner_y - float(settings["corner_depth"]), east_x - gap, inner_y),
        "south_west": (grid_right, south_top, inner_x, inner_y),
        "north_west": (margin_x, inner_y, north_x - gap, top - margin_y),
        "south_edge": (margin_x, margin_y, east_x - gap, south_top),
    }
    units = defaultdict(list)
    pairs = settings["unit_areas"]
    for unit, area in zip(pairs[0::2], pairs[1::2]):
        units[area].append(unit)
    return boxes, units


def instance_pattern(macros, kind):
    name = next(name for name, macro_kind, box, orient in macros if macro_kind == kind)
    return re.sub(r"\[\d+\].*", "[n]", name)


def pin_group(name):
    for group, patterns, color in PIN_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group, color
    return "other", "#808080"


def rgb(color):
    return "rgb(%d,%d,%d)" % tuple(color)


def draw(args):
    settings = read_settings(args.settings)
    sizes, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    ring_master = settings["ring_macro"]
    grid_master = settings["grid_macro"]

    # Macros in instance order
    macros = []
    for name, master, x, y, orient in design["components"]:
        if master not in (ring_master, grid_master):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "ring" if master == ring_master else "grid"
        macros.append((name, kind, (x, y, x + width, y + height), orient))
    macros.sort(key=lambda macro: (macro[1], [int(index) for index in re.findall(r"\[(\d+)\]", macro[0])]))

    boxes, area_units = unit_areas(settings, design, macros)
    unit_to_area = {unit: area for area, units in area_units.items() for unit in units}

    # Cell area per bin and unit area, fill and decap cells left out
    left, bottom, right, top = design["die"]
    bins = defaultdict(lambda: defaultdict(float))
    for name, master, x, y, orient in design["components"]:
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or "SPACER" in kind or master not in sizes:
            continue
        width, height = sizes[master]
        area = unit_to_area.get(name.split(".")[0], "other")
        key = (int((x + width / 2 - left) // BIN_UM), int((y + height / 2 - bottom) // BIN_UM))
        bins[key][area] += width * height

    scale = (WIDTH_PX - LEFT_PX - RIGHT_PX) / (right - left)
    die_px = round((top - bottom) * scale)
    height_px = TOP_PX + die_px + BOTTOM_PX + LEGEND_PX

    def px(x, y):
        return LEFT_PX + (x - left) * scale, TOP_PX + (top - y) * scale

    def rect(box, fill="none", stroke="none", width=1.0, dash=""):
        x1, y1 = px(box[0], box[3])
        x2, y2 = px(box[2], box[1])
        return ["push graphic-context", "fill %s" % fill, "stroke %s" % stroke, "stroke-width %.1f" % width,
                "stroke-dasharray %s" % (dash or "none"), "rectangle %.1f,%.1f %.1f,%.1f" % (x1, y1, x2, y2),
                "pop graphic-context"]

    def line(start, end, stroke, width=1.0):
        return ["push graphic-context", "stroke %s" % stroke, "stroke-width %.1f" % width,
                "line %.1f,%.1f %.1f,%.1f" % (start + end), "pop graphic-context"]

    # Labels over the cells get a pale box behind them.
    def label(x, y, lines, color="#303030", anchor="start", size=11, boxed=True):
        shapes = []
        widths = [len(content) * size * (0.62 if bold else 0.56) for content, bold in lines]
        left_edge = {"start": x, "middle": x - max(widths) / 2, "end": x - max(widths)}[anchor]
        if boxed:
            shapes += ["push graphic-context", "fill white", "fill-opacity 0.8", "stroke none",
                       "rectangle %.1f,%.1f %.1f,%.1f" % (left_edge - 2, y - size, left_edge + max(widths) + 2,
                                                          y + (len(lines) - 1) * (size + 2) + 4),
                       "pop graphic-context"]
        for index, (content, bold) in enumerate(lines):
            shapes += ["push graphic-context", "fill %s" % color, "stroke none",
                       "font DejaVu-Sans%s" % ("-Bold" if bold else ""), "font-size %d" % size,
                       "text-anchor %s" % anchor,
                       "text %.1f,%.1f '%s'" % (x, y + index * (size + 2), content.replace("'", "\\'")),
                       "pop graphic-context"]
        return shapes

    # ImageMagick's own SVG reader draws no strokes, so the picture goes out in its drawing language instead.
    mvg = ["viewbox 0 0 %d %d" % (WIDTH_PX, height_px)]
    mvg += ["fill white", "rectangle 0,0 %d,%d" % (WIDTH_PX, height_px)]
    mvg += rect(design["die"], fill="#f8f8f5")
    mvg += label(LEFT_PX, 18, [("%s, die %.2f x %.2f um" % (design.get("name", ""), right - left, top - bottom),
                                False)], boxed=False)

    # Notch, hatched, and the keep-out around it
    notch = ((left + right) / 2, (bottom + top) / 2, right, top)
    mvg += rect(notch, fill="#f0f0f0")
    x1, y1 = px(notch[0], notch[3])
    x2, y2 = px(notch[2], notch[1])
    offset = 10.0
    while offset < (x2 - x1) + (y2 - y1):
        start = (x1 + offset, y1) if offset <= x2 - x1 else (x2, y1 + offset - (x2 - x1))
        end = (x1, y1 + offset) if offset <= y2 - y1 else (x1 + offset - (y2 - y1), y2)
        mvg += line(start, end, "#cfcfcf")
        offset += 10
    for box in design["blockages"]:
        mvg += rect(box, stroke="#505050", dash="4 3")

    # Cell density, coloured by unit area
    mvg += ["push graphic-context", "stroke none"]
    for (column, row), areas in sorted(bins.items()):
        total = sum(areas.values())
        density = total / (BIN_UM * BIN_UM)
        if density < 0.04:
            continue
        mix = [sum(AREA_COLORS.get(area, OTHER_COLOR)[channel] * share for area, share in areas.items()) / total
               for channel in range(3)]
        weight = min(1.0, density / 0.75)
        color = [round(248 - (248 - value) * weight) for value in mix]
        x1, y1 = px(left + column * BIN_UM, bottom + (row + 1) * BIN_UM)
        x2, y2 = px(left + (column + 1) * BIN_UM, bottom + row * BIN_UM)
        mvg += ["fill %s" % rgb(color), "rectangle %.1f,%.1f %.1f,%.1f" % (x1, y1, x2, y2)]
    mvg += ["pop graphic-context"]

    # Unit area outlines
    for area, box in sorted(boxes.items()):
        mvg += rect(box, stroke=rgb(AREA_COLORS[area]), width=1.5, dash="6 3")

    # Macros, with a heavy line on the pin edge
    counts = defaultdict(int)
    for name, kind, box, orient in macros:
        mvg += rect(box, fill=RING_FILL if kind == "ring" else GRID_FILL, stroke="#505050")
        pin_y = box[3] if orient in ("S", "FS") else box[1]
        mvg += line(px(box[0], pin_y), px(box[2], pin_y), "#202020", 3.0)
        center_x, center_y = px((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        mvg += label(center_x, center_y + 4, [("%s %d" % (kind, counts[kind]), True)], anchor="middle", boxed=False)
        counts[kind] += 1

    # Die outline as an L
    corners = [(left, bottom), (right, bottom), (right, notch[1]), (notch[0], notch[1]), (notch[0], top), (left, top)]
    mvg += ["push graphic-context", "fill none", "stroke #202020", "stroke-width 1.5",
            "polygon %s" % " ".join("%.1f,%.1f" % px(*corner) for corner in corners), "pop graphic-context"]

    # Unit area names
    for area, box in sorted(boxes.items()):
        color = rgb(AREA_COLORS[area])
        units = ", ".join(area_units[area])
        if area == "corner":
            x, y = px(box[0], box[1])
            mvg += label(x, y + 15, [("corner: %s" % units, True)], color)
        elif area == "south_edge":
            x, y = px(box[0], box[3])
            mvg += label(x + 5, y + 15, [("%s: %s" % (area, units), True)], color)
        else:
            x, y = px(box[0], box[3])
            mvg += label(x + 5, y + 15, [(area, True)] + [(unit, False) for unit in area_units[area]], color)

    notch_x, notch_y = px((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2)
    mvg += label(notch_x, notch_y - 4, [("notch: channelizer", True), ("keep-out for cells, wires and straps", False)],
                 "#404040", anchor="middle")

    # Pins as ticks pointing out of the block
    spans = defaultdict(list)
    for name, x, y in design["pins"]:
        group, color = pin_group(name)
        spans[group].append((x, y))
        x_px, y_px = px(x, y)
        if abs(x - left) < 1.0:
            end = (x_px - 8, y_px)
        elif abs(y - bottom) < 1.0:
            end = (x_px, y_px + 8)
        elif abs(x - notch[0]) < 1.0 or abs(x - right) < 1.0:
            end = (x_px + 8, y_px)
        else:
            end = (x_px, y_px - 8)
        mvg += line((x_px, y_px), end, color, 1.2)

    # Pin group names beside their edges
    colors = {group: color for group, patterns, color in PIN_GROUPS}
    if spans["front end"]:
        corner_x, corner_y = px(notch[0], notch[1])
        mvg += line((corner_x + 10, corner_y - 10), (corner_x + 34, corner_y - 34), colors["front end"])
        mvg += label(corner_x + 36, corner_y - 36, [("front end: fe_*, clk_fe, rst_fe_n", True)], colors["front end"])
    if spans["decoder"]:
        ys = sorted(y for x, y in spans["decoder"])
        x_px, y_px = px(left, ys[len(ys) // 2])
        mvg += label(x_px - 11, y_px - 2, [("decoder", True), ("dec_*", False)], colors["decoder"], anchor="end",
                     boxed=False)
    south_y = px(left, bottom)[1] + 22
    ahb = sorted(x for x, y in spans["AHB-Lite"])
    if ahb:
        middle = px(ahb[len(ahb) // 2], bottom)[0]
        mvg += label(middle, south_y, [("AHB-Lite: h*", True)], colors["AHB-Lite"], anchor="middle", boxed=False)
    clocks = [x for x, y in spans["core and network clocks, resets"]]
    if clocks:
        x_px = px(max(clocks), bottom)[0]
        mvg += label(x_px + 6, south_y, [("clocks, resets, test", True)], colors["core and network clocks, resets"],
                     boxed=False)
    scan_in = [x for x, y in spans["test"] if x < notch[0] / 2]
    if scan_in:
        mvg += label(px(min(scan_in), bottom)[0], south_y, [("scan_in", True)], colors["test"], boxed=False)

    # Legend
    legend_y = TOP_PX + die_px + BOTTOM_PX + 10
    columns = [
        (14, "cell area in %d um bins, by unit area" % BIN_UM,
         [(rgb(AREA_COLORS[area]), "%s (%s)" % (", ".join(area_units[area]), area))
          for area in ("corner", "north_west", "south_west", "south_edge")] +
         [(rgb(OTHER_COLOR), "other units, buffers, clock and reset trees")]),
        (300, "macros",
         [(RING_FILL, "ring n: %s" % instance_pattern(macros, "ring")), (None, ring_master),
          (GRID_FILL, "grid n: %s" % instance_pattern(macros, "grid")), (None, grid_master),
          ("#202020", "heavy edge: pin edge")]),
        (590, "pins",
         [(colors[group], group) for group, patterns, color in PIN_GROUPS]),
    ]
    for x, title, items in columns:
        mvg += label(x, legend_y, [(title, True)], boxed=False)
        for index, (color, content) in enumerate(items):
            y = legend_y + 6 + index * 16
            if color:
                mvg += ["push graphic-context", "fill %s" % color, "stroke #505050", "stroke-width 0.5",
                        "rectangle %d,%d %d,%d" % (x, y, x + 12, y + 10), "pop graphic-context"]
            mvg += label(x + 17, y + 9, [(content, False)], size=10 if len(content) > 30 else 11, boxed=False)

    open(args.mvg, "w").write("\n".join(mvg) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--mvg", required=True)
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
