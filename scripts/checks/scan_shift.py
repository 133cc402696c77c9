#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist, with chain order and lengths from the stitched netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402
from scan_chains import Netlist  # noqa: E402

NAME = "scan shift"
RESULT = re.compile(r"chain (\d+) length (\d+) bits (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)")


def read_report(path):
    """Chains as the stitch stage listed them: index, domain, flop count, first and last flop."""
    chains = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) != 5:
            raise kit.CannotRun(f"{path}: unparsed line '{line}'")
        index, domain, count, first, last = words
        chains[int(index)] = (domain, int(count), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def trace(netlist, count):
    chains = {}
    problems = []
    for index in range(count):
        flops, parity, error = netlist.chain(index)
        if error:
            problems.append(f"chain {index}: {error}")
        else:
            chains[index] = (flops, parity)
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitched", required=True, help="netlist written by the scan stitch stage")
    parser.add_argument("--netlist", help="netlist to simulate (default: the stitched one)")
    parser.add_argument("--chains-report", help="the stitch stage's chain list, checked against the trace")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    netlist_path = args.netlist or args.stitched
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    misses = []

    try:
        kit.require(args.stitched, netlist_path, args.simulator, *kit.simulation_models())

        # Chains as stitched
        stitched = Netlist(args.stitched)
        chains, problems = trace(stitched, args.chains)
        misses += [f"stitched {problem}" for problem in problems]
        if args.chains_report:
            kit.require(args.chains_report)
            listed = read_report(args.chains_report)
            if sorted(listed) != list(range(args.chains)):
                misses.append(f"the chain list names chains {sorted(listed)}")
            for index, (domain, count, first, last) in listed.items():
                if index in chains:
                    flops = chains[index][0]
                    if (len(flops), flops[0], flops[-1]) != (count, first, last):
                        misses.append(f"chain {index} traces as {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                                      f"listed as {count} from {first} to {last}")

        # The simulated netlist must hold the same chains, in the same order.
        if netlist_path != args.stitched:
            final, problems = trace(Netlist(netlist_path), args.chains)
            misses += [f"simulated {problem}" for problem in problems]
            for index, (flops, _) in chains.items():
                if index in final and final[index][0] != flops:
                    other = final[index][0]
                    position = next((k for k, (a, b) in enumerate(zip(flops, other)) if a != b), min(len(flops), len(other)))
                    misses.append(f"chain {index} differs from the stitched order at flop {position}")
        if len(chains) != args.chains:
            kit.finish(NAME, False, f"{len(chains)} of {args.chains} chains run through; {'; '.join(misses)}")

        # Shift through the simulated netlist.
        plusargs = [f"+length{index}={len(flops)}" for index, (flops, _) in sorted(chains.items())]
        plusargs += [f"+invert{index}" for index, (_, parity) in sorted(chains.items()) if parity]
        log = os.path.join(os.path.abspath(args.out), "simulation.log")
        command = [args.simulator, log, "scan_shift_tb"] + kit.simulation_models() + [netlist_path, bench] + plusargs
        status = kit.run(command, os.path.join(args.out, "simulator.out"), args.timeout)
        kit.require(log)
        text = open(log).read()
        results = {int(match.group(1)): match for match in RESULT.finditer(text)}
        if status != 0 or "SCAN SHIFT DONE" not in text or sorted(results) != list(range(args.chains)):
            tail = " / ".join(text.strip().splitlines()[-2:])
            raise kit.CannotRun(f"simulation ended with exit {status} and {len(results)} chain results: {tail}")
    except kit.CannotRun as reason:
        kit.cannot_run(NAME, reason)

    report = os.path.join(args.out, "scan_shift.rpt")
    with open(report, "w") as output:
        output.write(f"stitched {args.stitched}\nsimulated {netlist_path}\n\n")
        output.write(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'bits':>6} {'wrong':>6} {'unknown':>7} {'first miss':>10}"
                     f"  first flop\n")
        for index in range(args.chains):
            match = results[index]
            length, bits, wrong, unknown, first = (int(match.group(k)) for k in range(2, 7))
            flops, parity = chains[index]
            output.write(f"{index:5d} {length:6d} {parity:7d} {bits:6d} {wrong:6d} {unknown:7d} {first:10d}  {flops[0]}\n")
            if wrong or unknown:
                misses.append(f"chain {index} gave {wrong} wrong and {unknown} unknown bits of {bits}, first at cycle {first}")
        for line in misses:
            output.write(f"MISS {line}\n")

    lengths = [len(flops) for flops, _ in chains.values()]
    text = (f"{args.chains} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all) shifted through "
            f"{netlist_path} at 40 ns")
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    kit.finish(NAME, not misses, text)


if __name__ == "__main__":
    main()
