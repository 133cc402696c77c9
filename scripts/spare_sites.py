#!/usr/bin/env python3
"""Spare cell clusters for a routed DEF: sites by query, written as a placement table."""

import argparse
import math
import re
import sys
from collections import defaultdict

# Cluster contents: kind, master, count. Every input is tied low, so a spare flop sits in reset with Q = 0.
CLUSTER = [
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("buf4", "sg13g2_buf_4", 1),
    ("buf1", "sg13g2_buf_1", 1),
]
TIE_MASTER = "sg13g2_tielo"
# DEF row orientations as the database names them
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
TIE_FANOUT = 8
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr\w*|slgcp_\d|lgcp_\d|dl\w*)$")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "inputs": [], "class": ""}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                macro["inputs"].append(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND") and pin in macro["inputs"]:
                macro["inputs"].remove(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(count), int(step), orient))
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if block:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(1)):
            regions[match.group(1)] = tuple(int(v) for v in match.groups()[1:])
    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x), int(y), orient))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, rows, regions, components


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True, help="register to cluster centre, um")
    parser.add_argument("--spread", type=float, default=10.0, help="room kept for a centre's drift, um")
    parser.add_argument("--box", type=float, default=30.0, help="half width of a cluster's box, um")
    parser.add_argument("--pitch", type=float, default=20.0, help="candidate grid, um")
    parser.add_argument("--halo", type=float, required=True, help="macro halo, um")
    parser.add_argument("--fill", default="sg13g2_fill_*")
    parser.add_argument("--seed", nargs="*", default=[], help="units whose registers get the first cluster")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    units, die, rows, regions, components = read_def(args.def_file)
    dbu = lambda um: int(round(um * units))
    fill = re.compile(args.fill.replace("*", ".*") + "$")
    if not rows or not regions:
        sys.exit("spare sites: the DEF has no rows or no capture regions")

    # Every master must be in the LEFs given, or a macro would stand without its keep-out.
    unknown = sorted({master for _, master, _, _, _ in components if master not in cells})
    if unknown:
        sys.exit(f"spare sites: masters not in the LEFs given: {' '.join(unknown)}")

    # Keep-outs: each macro (a LEF master of class BLOCK) with its halo, and each capture band grown by the halo, which
    # covers its channel
    halo = dbu(args.halo)
    keep_out = []
    macros = defaultdict(int)
    for name, master, x, y, orient in components:
        if cells[master]["class"] != "BLOCK":
            continue
        macros[master] += 1
        width, height = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        keep_out.append((x - halo, y - halo, x + dbu(width) + halo, y + dbu(height) + halo))
    if not macros:
        sys.exit("spare sites: the DEF has no macros")
    bands = list(regions.values())
    keep_out += [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in bands]

    # Registers to reach: every sequential cell outside the capture bands
    registers = []
    register_names = []
    exempt = 0
    for name, master, x, y, orient in components:
        if not SEQUENTIAL.match(master) or name.startswith("spare_"):
            continue
        if any(inside(band, x, y) for band in bands):
            exempt += 1
            continue
        registers.append((x, y))
        register_names.append(name)
    if not registers:
        sys.exit("spare sites: no registers found")

    # Free sites by row, with fill taken out. Rows stop at the macros, so a height can hold several rows.
    rows_at = defaultdict(list)
    for index, row in enumerate(rows):
        rows_at[row[0]].append(index)
    taken = defaultdict(list)
    for name, master, x, y, orient in components:
        if fill.match(master) or cells[master]["class"] == "BLOCK":
            continue
        for index in rows_at.get(y, ()):
            taken[index].append((x, x + dbu(cells[master]["size"][0])))
    gaps = {}
    for index, (y, x0, count, step, orient) in enumerate(rows):
        end_x = x0 + count * step
        free = []
        cursor = x0
        for start, end in sorted(taken[index]):
            if end <= x0 or start >= end_x:
                continue
            if start > cursor:
                free.append([cursor, start])
            cursor = max(cursor, end)
        if cursor < end_x:
            free.append([cursor, end_x])
        gaps[index] = free

    # Cells of a cluster, widest first
    members = [(kind, master, i) for kind, master, count in CLUSTER for i in range(count)]
    inputs = sum(len(cells[master]["inputs"]) for kind, master, i in members)
    ties = math.ceil(inputs / TIE_FANOUT)
    members += [("tielo", TIE_MASTER, i) for i in range(ties)]
    members.sort(key=lambda m: -cells[m[1]]["size"][0])
    cluster_width = sum(dbu(cells[master]["size"][0]) for kind, master, i in members)
    box = dbu(args.box)

    def room(cx, cy):
        total = 0
        for index, free in gaps.items():
            y = rows[index][0]
            if abs(y - cy) > box:
                continue
            for start, end in free:
                total += max(0, min(end, cx + box) - max(start, cx - box))
        return total

    def place(cx, cy):
        """Each cell in the free gap nearest the centre, within the box; None where one does not fit."""
        trial = {index: [list(gap) for gap in free] for index, free in gaps.items() if abs(rows[index][0] - cy) <= box}
        placed = []
        for kind, master, i in members:
            width = dbu(cells[master]["size"][0])
            best = None
            for index, free in trial.items():
                row = rows[index]
                y = row[0]
                for gap in free:
                    start = row[1] + -(-(gap[0] - row[1]) // row[3]) * row[3]
                    if start + width > gap[1]:
                        continue
                    x = min(max(start, cx - width // 2), gap[1] - width)
                    x = row[1] + ((x - row[1]) // row[3]) * row[3]
                    if x < start or abs(x + width // 2 - cx) > box:
                        continue
                    if any(inside(keep, x, y) or inside(keep, x + width - 1, y) for keep in keep_out):
                        continue
                    cost = (x + width / 2 - cx) ** 2 + (y - cy) ** 2
                    if best is None or cost < best[0]:
                        best = (cost, x, index, gap)
            if best is None:
                return None
            cost, x, index, gap = best
            free = trial[index]
            free.remove(gap)
            if gap[0] < x:
                free.append([gap[0], x])
            if x + width < gap[1]:
                free.append([x + width, gap[1]])
            placed.append((kind, master, i, x, index, width))
        return placed, trial

    # Candidate centres on a grid, outside the keep-outs and with room for a cluster twice over
    pitch = dbu(args.pitch)
    candidates = []
    for gx in range(die[0] + pitch // 2, die[2], pitch):
        for gy in range(die[1] + pitch // 2, die[3], pitch):
            if any(inside(keep, gx, gy) for keep in keep_out):
                continue
            if room(gx, gy) >= 2 * cluster_width:
                candidates.append((gx, gy))
    if not candidates:
        sys.exit("spare sites: no candidate centre has room for a cluster")
    import numpy
    reg = numpy.array(registers, dtype=float)
    cand = numpy.array(candidates, dtype=float)
    reach = dbu(args.distance - args.spread)
    covers = numpy.zeros((len(cand), len(reg)), dtype=bool)
    for start in range(0, len(cand), 512):
        part = cand[start:start + 512]
        d2 = (part[:, None, 0] - reg[None, :, 0]) ** 2 + (part[:, None, 1] - reg[None, :, 1]) ** 2
        covers[start:start + 512] = d2 <= reach ** 2

    # A greedy cover of the registers, then each centre dropped that the others make redundant. A centre whose
    # cluster does not fit is never taken.
    uncovered = numpy.ones(len(reg), dtype=bool)
    usable = numpy.ones(len(cand), dtype=bool)
    chosen = []

    # A seeded unit gets the cluster nearest the middle of its registers first, so that the logic most likely to need
    # a fix has its spares beside it.
    seeded = []
    for unit in args.seed:
        unit_registers = [i for i, name in enumerate(register_names) if name.startswith(unit + ".")]
        if not unit_registers:
            sys.exit(f"spare sites: no registers of {unit}")
        middle = reg[unit_registers].mean(axis=0)
        order = numpy.argsort((cand[:, 0] - middle[0]) ** 2 + (cand[:, 1] - middle[1]) ** 2)
        for best in order:
            best = int(best)
            if usable[best] and place(*candidates[best]) is not None:
                break
        else:
            sys.exit(f"spare sites: no room for a cluster near {unit}")
        usable[best] = False
        chosen.append(best)
        seeded.append(best)
        uncovered &= ~covers[best]

    while uncovered.any():
        counts = (covers[:, uncovered]).sum(axis=1) * usable
        best = int(counts.argmax())
        if counts[best] == 0:
            sys.exit(f"spare sites: {int(uncovered.sum())} registers lie out of every usable centre's reach")
        usable[best] = False
        if place(*candidates[best]) is None:
            continue
        chosen.append(best)
        uncovered &= ~covers[best]
    for best in sorted(chosen, key=lambda c: int(covers[c].sum())):
        if best in seeded:
            continue
        others = [c for c in chosen if c != best]
        if covers[others].any(axis=0).sum() == len(reg):
            chosen = others

    # The chosen clusters, placed in turn
    placed_clusters = []
    for best in chosen:
        result = place(*candidates[best])
        if result is None:
            sys.exit(f"spare sites: the cluster at {candidates[best][0] / units:.1f} {candidates[best][1] / units:.1f} "
                     "no longer fits beside its neighbours")
        placed, trial = result
        for index in trial:
            gaps[index] = trial[index]
        placed_clusters.append((candidates[best], placed))
    chosen = placed_clusters

    placements = []
    clusters = []
    chosen.sort(key=lambda c: (c[0][1], c[0][0]))
    for number, ((cx, cy), placed) in enumerate(chosen):
        centres = []
        for kind, master, i, x, index, width in placed:
            name = f"spare_c{number:02d}_{kind}_{i}"
            placements.append((name, master, x, rows[index][0], rows[index][4]))
            centres.append((x + width / 2, rows[index][0]))
        mx = sum(p[0] for p in centres) / len(centres)
        my = sum(p[1] for p in centres) / len(centres)
        spread = max(math.hypot(p[0] - mx, p[1] - my) for p in centres)
        clusters.append((number, mx, my, spread))

    # Reach from the clusters as placed
    worst = 0.0
    for x, y in registers:
        worst = max(worst, min(math.hypot(x - c[1], y - c[2]) for c in clusters))

    with open(args.out, "w") as out:
        for name, master, x, y, orient in placements:
            out.write(f"{name}\t{master}\t{x}\t{y}\t{ORIENT[orient]}\n")
    with open(args.report, "w") as report:
        report.write(f"macros              {sum(macros.values())}: " + ", ".join(
            f"{count} {master} ({cells[master]['size'][0]:.2f} x {cells[master]['size'][1]:.2f} um)"
            for master, count in sorted(macros.items())) + "\n")
        report.write(f"registers reached   {len(registers)}\n")
        report.write(f"capture-band registers left out  {exempt}\n")
        report.write(f"clusters            {len(clusters)}\n")
        report.write(f"cells per cluster   {len(members) - ties} spares and {ties} tie cells ({inputs} tied inputs)\n")
        report.write(f"spare cells         {len(clusters) * (len(members) - ties)}\n")
        report.write(f"tie cells           {len(clusters) * ties}\n")
        report.write(f"largest distance    {worst / units:.1f} um (bound {args.distance:.1f})\n")
        report.write("cluster   centre_x   centre_y   spread_um\n")
        for number, mx, my, spread in clusters:
            report.write(f"c{number:02d}   {mx / units:9.1f}  {my / units:9.1f}  {spread / units:8.1f}\n")
    print(open(args.report).read(), end="")
    if worst > dbu(args.distance):
        sys.exit(f"spare sites: a register lies {worst / units:.1f} um from every cluster")


if __name__ == "__main__":
    main()
