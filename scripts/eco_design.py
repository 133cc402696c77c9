#!/usr/bin/env python3
"""Design description of the ECO copy: every source path moved under the copy's folder."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="patched design.json inside the copy")
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target for a speed grade, both set to NS")
parser.add_argument("--flow-sdc", action="append", default=[], help="the grade's functional constraints")
parser.add_argument("--move-data", action="store_true", help="the bench's data folders are the copy's own too")
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    target = os.path.join(args.prefix, path)
    if not os.path.exists(target):
        sys.exit(f"eco design: {target} is missing from the copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.move_data:
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
for setting in args.period:
    port, _, value = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not value:
        sys.exit(f"eco design: no single clock {port} for --period {setting}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
if args.flow_sdc:
    for path in args.flow_sdc:
        if not os.path.exists(path):
            sys.exit(f"eco design: {path} is missing")
    design["flow"]["sdc"] = args.flow_sdc
json.dump(design, open(args.out, "w"), indent=2)
print(f"eco design: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files under {args.prefix}")
