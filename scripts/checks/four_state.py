#!/usr/bin/env python3
"""Four-state runs of the RTL from X: no control output unknown once its domain's reset has acted."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402

NAME = "four-state"
VERDICT = re.compile(r"^FOUR STATE (PASS|FAIL)(.*)$", re.M)
MISS = re.compile(r"^FOUR STATE MISS (.*)$", re.M)
START = re.compile(r"^unknown before any reset:(.*)$", re.M)

# Resets all at once, then one at a time with the bus reset last and first, so that each domain also comes out of
# reset while the others still hold unknown state.
ORDERS = ["together", "core,fe,ncr,bus", "bus,ncr,fe,core"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design's own")
    parser.add_argument("--orders", nargs="+", default=ORDERS)
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")

    results = []
    try:
        kit.require(args.design, args.simulator)
        rtl = args.rtl or json.load(open(args.design))["files"]
        kit.require(*rtl, *kit.simulation_models())
        for order in args.orders:
            name = order.replace(",", "_")
            log = os.path.join(os.path.abspath(args.out), f"{name}.log")
            command = [args.simulator, log, "four_state_tb"] + kit.simulation_models() + rtl + [bench, f"+order={order}"]
            status = kit.run(command, os.path.join(args.out, f"{name}.out"), args.timeout)
            kit.require(log)
            text = open(log).read()
            verdicts = VERDICT.findall(text)
            if len(verdicts) != 1 or (verdicts[0][0] == "PASS") != (status == 0):
                tail = " / ".join(text.strip().splitlines()[-2:])
                raise kit.CannotRun(f"order {order}: exit {status} with {len(verdicts)} verdicts: {tail}")
            start = START.search(text)
            detail = verdicts[0][1].strip(": ") + f"; unknown before reset:{start.group(1) if start else ' not printed'}"
            results.append((order, verdicts[0][0] == "PASS", detail, MISS.findall(text)))
    except kit.CannotRun as reason:
        kit.cannot_run(NAME, reason)

    report = os.path.join(args.out, "four_state.rpt")
    with open(report, "w") as output:
        for order, passed, detail, misses in results:
            output.write(f"reset order {order}: {'pass' if passed else 'FAIL'}, {detail}\n")
            for miss in misses:
                output.write(f"  {miss}\n")
    failed = [order for order, passed, _, _ in results if not passed]
    text = f"{len(results)} runs of the RTL from X, reset orders {'; '.join(args.orders)} ({report})"
    if failed:
        first = [misses[0] for _, passed, _, misses in results if not passed and misses] or ["no detail"]
        text += f"; misses in {', '.join(failed)}, first: {first[0]}"
    kit.finish(NAME, not failed, text)


if __name__ == "__main__":
    main()
