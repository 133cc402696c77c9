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
IN_BURST = re.compile(r"gate over the burst of tick (\d+): STAT_GATE (\d+) at the wake, (\d+) at the last beat")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", default="build/signoff/merak_demod/bench/run.test=stop_restart.log")
    parser.add_argument("--in-burst", action="store_true",
                        help="every burst is read from its wake to its last beat, where the gate must stay open "
                             "(the bench of release 4.1 on)")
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
    burst_ticks = [int(BURST.search(line).group(2)) for line in lines if BURST.search(line)]
    bursts = len(burst_ticks)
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

    # Readings over each burst, from 2 us after its wake to its held last beat. A closure there is inside the
    # burst, never one of the gap's.
    in_burst = []
    for line in lines:
        if "STAT_GATE" in line and not line.startswith("BENCH FAIL") and not GAP.search(line):
            match = IN_BURST.search(line)
            if not match:
                print(f"{NAME}: FAIL cannot run: unread STAT_GATE line in {args.log}: {line.strip()}")
                sys.exit(2)
            in_burst.append(tuple(int(value) for value in match.groups()))
    if args.in_burst and not in_burst:
        print(f"{NAME}: FAIL cannot run: no burst read from its wake to its last beat in {args.log}")
        sys.exit(2)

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
    for tick, wake, last in in_burst:
        if last != wake:
            misses.append(f"gate closed inside the burst of tick {tick} (STAT_GATE {wake} at the wake, {last} at "
                          f"the last beat)")
    if args.in_burst:
        read_ticks = [tick for tick, _, _ in in_burst]
        for tick in burst_ticks:
            if tick not in read_ticks:
                misses.append(f"burst of tick {tick} not read from its wake to its last beat")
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
    if in_burst:
        counted += f", {sum((last - wake) % 65536 for _, wake, last in in_burst)} inside {len(in_burst)} bursts"
    text = (f"{gaps} idle gaps after {bursts} bursts, {counted}; {cycles} core cycles, {fe_stops} clk_fe and "
            f"{h_stops} hclk stops in {passes} passes ({args.log})")
    if misses:
        text += f"; {len(misses)} misses, first: {misses[0]}"
    print(f"{NAME}: {'PASS' if not misses else 'FAIL'} {text}")
    sys.exit(0 if not misses else 1)


if __name__ == "__main__":
    main()
