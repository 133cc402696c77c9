#!/usr/bin/env python3
"""Cells and area by unit from gatesyn's report_cell_usage, as an RST table."""

import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|inv|tiehi|tielo)_?\d*$")


def read(path):
    units = {}
    unit = None
    for line in open(path):
        if line.startswith("==="):
            header = re.match(r"=== (\S+) ===", line)
            unit = header.group(1) if header else None
            if unit is None:
                continue
            units[unit] = {"cells": 0, "area": 0.0, "plain_cells": 0, "plain_area": 0.0, "registers": 0}
            continue
        row = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if not row or unit is None:
            continue
        count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
        entry = units[unit]
        if cell.startswith("RM_"):
            entry["macro_area"] = entry.get("macro_area", 0.0) + area
            continue
        entry["cells"] += count
        entry["area"] += area
        if not BUFFERS.match(cell):
            entry["plain_cells"] += count
            entry["plain_area"] += area
        if re.match(r"sg13g2_(s?dfr|dl)", cell):
            entry["registers"] += count
    return units


def main():
    units = read(sys.argv[1])
    rows = [("unit", "cells", "area um2", "registers", "without buffers, ties", "area um2")]
    total = {"cells": 0, "area": 0.0, "plain_cells": 0, "plain_area": 0.0, "registers": 0}
    for name, entry in units.items():
        rows.append((name, str(entry["cells"]), "%.0f" % entry["area"], str(entry["registers"]),
                     str(entry["plain_cells"]), "%.0f" % entry["plain_area"]))
        for key in total:
            total[key] += entry[key]
    rows.append(("total", str(total["cells"]), "%.0f" % total["area"], str(total["registers"]),
                 str(total["plain_cells"]), "%.0f" % total["plain_area"]))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0 or index == len(rows) - 2:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
