#!/usr/bin/env python3
"""Write the eqcheck job for the stitched netlist, and its copy without the scan outputs."""

import argparse
import json
import os
import re


def strip_ports(source, target, ports):
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--design", help="design description with the resets")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--setting", action="append", default=[], help="one more key of the job, as key=value")
    args = parser.parse_args()

    strip_ports(args.netlist, os.path.join(args.folder, "in", "netlist.v"), args.remove)
    golden = ["in/reference.v"]
    candidate = ["in/netlist.v"]
    if os.path.exists(os.path.join(args.folder, "in", "reference.v.boxes")):
        golden.append("in/reference.v.boxes")
        candidate.append("in/reference.v.boxes")
    constants = ", ".join("%s: 0" % name for name in args.constants)
    lines = [
        "input_paths:",
        "  - [%s]" % ", ".join("'%s'" % path for path in golden),
        "  - [%s]" % ", ".join("'%s'" % path for path in candidate),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.libs),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clocks),
        "control_rule: off",
        "constants: {%s}" % constants,
        "budget_wall_s: %s" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck_detail.log'",
    ]
    if args.design:
        design = json.load(open(args.design))
        resets = [design["reset"]] + design.get("more_resets", [])
        levels = ", ".join("%s: %d" % (reset["port"], 0 if reset["active"] == "low" else 1) for reset in resets)
        lines.append("reset: {%s}" % levels)
        lines.append("reset_cycles: %s" % args.reset_cycles)
    lines.append("threads: %s" % args.threads)
    if args.hints:
        lines.append("hints: ['%s']" % args.hints)
    for setting in args.setting:
        key, value = setting.split("=", 1)
        lines.append("%s: %s" % (key, value))
    open(os.path.join(args.folder, "job.yaml"), "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
