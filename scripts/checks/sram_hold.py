#!/usr/bin/env python3
"""Hold slack at every live SRAM input pin at both corners, and where the cells on those paths lie."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402

NAME = "SRAM hold"
DELAY_CELL = re.compile(r"sg13g2_(dlygate|dlyg|buf|inv)\w*")


def measure(args, corner):
    table = os.path.join(args.out, f"{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    parasitics = args.parasitics
    spef = getattr(args, f"spef_{corner}")
    if spef:
        kit.require(spef)
        parasitics = f"spef:{spef}"
    env = {
        "CHECK_DB": args.db,
        "CHECK_LIBS": " ".join(kit.libraries(corner)),
        "CHECK_LEFS": " ".join(kit.lefs()),
        "CHECK_SDC": args.sdc,
        "CHECK_RC": os.path.join(kit.platform(), "setRC.tcl"),
        "CHECK_RULES": os.path.join(kit.platform(), "rcx_patterns.rules"),
        "CHECK_PARASITICS": parasitics,
        "CHECK_OUT": table,
    }
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_hold.tcl")
    kit.run_timer(script, os.path.join(args.out, f"{corner}.log"), env)
    kit.require(table)
    return read_table(table)


def read_table(path):
    pins = {}
    macros = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "macro" and len(fields) == 4:
            _, name, master, liberty = fields
            if liberty == "missing":
                raise kit.CannotRun(f"{path}: the timer has no instance {name} of the layout's {master}")
            macros[name] = (master, liberty == "liberty")
            continue
        try:
            kind, macro, port, pin_x, pin_y = fields[:5]
            entry = {"kind": kind, "at": (float(pin_x), float(pin_y))}
            if kind == "path":
                slack, start, start_x, start_y, cells = fields[5:10]
                entry["slack"] = float(slack)
                entry["start"] = start.rsplit("/", 1)[0]
                entry["start_at"] = None if start_x == "-" else (float(start_x), float(start_y))
                entry["cells"] = []
                for item in filter(None, cells.split(";")):
                    name, cell, x, y = item.rsplit(",", 3)
                    entry["cells"].append((name, cell, (float(x), float(y))))
            elif kind not in ("tied", "untimed"):
                raise ValueError(kind)
        except ValueError:
            raise kit.CannotRun(f"{path}:{number}: unparsed line")
        if macro not in macros:
            raise kit.CannotRun(f"{path}:{number}: pin of an unlisted macro")
        pins[(macro, port)] = entry
    if not pins:
        raise kit.CannotRun(f"{path}: no SRAM pins")
    return pins, macros


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def bus_order(key):
    macro, port = key
    match = re.match(r"(\w+)\[(\d+)\]", port)
    return (macro, match.group(1), int(match.group(2))) if match else (macro, port, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database (.odb) or DEF, routed or with a clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--parasitics", default="auto", choices=["auto", "placement", "extract"])
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--out", default="build/checks/sram_hold")
    args = parser.parse_args()

    try:
        kit.require(args.db, args.sdc)
        os.makedirs(args.out, exist_ok=True)
        corners = {corner: measure(args, corner) for corner in ("slow", "fast")}
    except kit.CannotRun as reason:
        kit.cannot_run(NAME, reason)

    (slow, macros), (fast, _) = corners["slow"], corners["fast"]
    misses = []
    for name, (master, liberty) in sorted(macros.items()):
        if not liberty:
            live = sum(1 for macro, _ in slow if macro == name)
            misses.append(f"{name} ({master}) has no Liberty cell in the macro list, so its {live} live inputs go "
                          f"untimed")
    rows = []
    tied = 0
    path_buffers = delay_cells = near_macro = 0
    for key in sorted(set(slow) | set(fast), key=bus_order):
        macro, port = key
        entries = [slow.get(key), fast.get(key)]
        if any(entry is None for entry in entries):
            misses.append(f"{macro}/{port} is missing at one corner")
            continue
        kinds = {entry["kind"] for entry in entries}
        if kinds == {"tied"}:
            tied += 1
            continue
        if kinds != {"path"}:
            misses.append(f"{macro}/{port} has no hold path ({'/'.join(sorted(kinds))})")
            continue
        slow_entry, fast_entry = entries
        for corner, entry in (("slow", slow_entry), ("fast", fast_entry)):
            if entry["slack"] < 0:
                misses.append(f"{macro}/{port} hold {entry['slack']:.3f} ns at {corner}")

        # Placement of the cells on the slow corner's path, measured from the launching register and the macro pin
        pin_at = slow_entry["at"]
        start_at = slow_entry["start_at"]
        launch = distance(start_at, pin_at) if start_at else float("nan")
        placed = []
        for name, cell, at in slow_entry["cells"]:
            if not DELAY_CELL.fullmatch(cell):
                continue
            from_register = distance(start_at, at) if start_at else float("nan")
            from_macro = distance(at, pin_at)
            path_buffers += 1
            delay_cells += "dlygate" in cell
            near_macro += from_macro < from_register
            placed.append(f"{cell.replace('sg13g2_', '')} {from_register:.0f}/{from_macro:.0f}")
        rows.append((macro, port, slow_entry["slack"], fast_entry["slack"], slow_entry["start"], launch,
                     len(slow_entry["cells"]), ", ".join(placed) or "-"))

    # Every live input must have a hold path or a tie cell.
    live = len(set(slow) | set(fast))
    if len(rows) + tied < live:
        misses.append(f"{len(rows)} hold paths and {tied} tied pins for {live} live macro input pins")

    masters = {}
    for master, _ in macros.values():
        masters[master] = masters.get(master, 0) + 1
    found = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    report = os.path.join(args.out, "sram_hold.rpt")
    with open(report, "w") as output:
        output.write(f"database {args.db}\nconstraints {args.sdc}\n")
        output.write(f"macros {len(macros)}: {found}; {live} live input pins\n")
        output.write("hold slack in ns; distances in um (Manhattan): launch is register to macro pin, and each "
                     "buffer, inverter or delay cell on the path is given as from register / from macro pin\n\n")
        output.write(f"{'macro pin':52} {'slow':>7} {'fast':>7} {'launch':>7} {'cells':>5}  "
                     f"{'launching register':45} buffers and delay cells\n")
        for macro, port, slack_slow, slack_fast, start, launch, cells, placed in rows:
            output.write(f"{macro + '/' + port:52} {slack_slow:7.3f} {slack_fast:7.3f} {launch:7.0f} {cells:5d}  "
                         f"{start:45} {placed}\n")
        output.write(f"\n{len(rows)} timed pins, {tied} tied pins; {path_buffers} buffers, inverters or delay cells on "
                     f"the paths ({delay_cells} delay cells), {near_macro} of them nearer the macro pin than the register\n")
        for line in misses:
            output.write(f"MISS {line}\n")

    worst = {corner: min((row[2 if corner == 'slow' else 3] for row in rows), default=float("nan"))
             for corner in ("slow", "fast")}
    text = (f"{len(rows)} pins timed and {tied} tied of {live} live inputs on {len(macros)} macros, worst hold "
            f"{worst['slow']:.3f} ns slow and {worst['fast']:.3f} ns fast, "
            f"{path_buffers} path buffers of which {delay_cells} delay cells, {near_macro} nearer the macro, on {args.db}; "
            f"table in {report}")
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    kit.finish(NAME, not misses and bool(rows), text)


if __name__ == "__main__":
    main()
