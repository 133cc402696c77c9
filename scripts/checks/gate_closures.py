#!/usr/bin/env python3
"""Core clock gate closures in the idle gaps of the stop/restart run, read from the testbench log."""

import argparse
import re
import sys

NAME = "gate closures"

# Targets of the stop/restart run
CORE_CYCLES = 40000
FE_STOPS = 100
H_STOPS = 100

SUMMARY = re.compile(r"(\d+) passes, (\d+) core cycles of bursts, (\d+) clk_fe stops, (\d+) hclk stops, (\d+) idle gaps")
BURST = re.compile(r"gaps burst (\d+), tick (\d+): ")
GAP = re.compile(r"idle gap (\d+) after tick (\d+): STAT_GATE (\d+) to (\d+)")
NOT_CLOSED = re.compile(r"core clock gate did not close in the idle gap after tick (\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", default="build/signoff/merak_demod/bench/run.test=stop_restart.log")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        sys.exit(2)

    summaries = [SUMMARY.search(line) for line in lines]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        print(f"{NAME}: FAIL cannot run: {len(summaries)} summary lines of the stop/restart run in {args.log}")
        sys.exit(2)
    passes, cycles, fe_stops, h_stops, gaps = (int(value) for value in summaries[0].groups())
    bursts = sum(1 for line in lines if BURST.search(line))
    not_closed = [NOT_CLOSED.search(line).group(1) for line in lines if NOT_CLOSED.search(line)]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    # The simulator and sign-off add their own lines after the bench's verdict
    passed = any(line.strip() == "BENCH PASS" for line in lines)

    # Per-gap counter readings, where the bench prints them
    closures = []
    for line in lines:
        match = GAP.search(line)
        if match:
            before, after = int(match.group(3)), int(match.group(4))
            closures.append((int(match.group(2)), (after - before) % 65536))

    misses = []
    if gaps == 0:
        misses.append("no idle gap was checked")
    if gaps != bursts:
        misses.append(f"{gaps} idle gaps checked for {bursts} bursts")
    for tick in not_closed:
        misses.append(f"gate stayed open in the gap after tick {tick}")
    for tick, count in closures:
        if count == 0:
            misses.append(f"STAT_GATE did not move in the gap after tick {tick}")
    if closures and len(closures) != gaps:
        misses.append(f"{len(closures)} gap readings for {gaps} gaps")
    if cycles < CORE_CYCLES:
        misses.append(f"{cycles} core cycles of bursts, under {CORE_CYCLES}")
    if fe_stops < FE_STOPS or h_stops < H_STOPS:
        misses.append(f"{fe_stops} clk_fe and {h_stops} hclk stops, under {FE_STOPS} each")
    if failures or not passed:
        first = failures[0] if failures else "no BENCH PASS"
        misses.append(f"the run did not pass ({len(failures)} BENCH FAIL lines; {first})")

    if closures:
        counted = f"{sum(count for _, count in closures)} closures in {len(closures)} gaps"
    else:
        counted = "closures per gap not printed, each gap checked by the bench"
    text = (f"{gaps} idle gaps after {bursts} bursts, {counted}; {cycles} core cycles, {fe_stops} clk_fe and "
            f"{h_stops} hclk stops in {passes} passes ({args.log})")
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    print(f"{NAME}: {'PASS' if not misses else 'FAIL'} {text}")
    sys.exit(0 if not misses else 1)


if __name__ == "__main__":
    main()
