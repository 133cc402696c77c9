#!/usr/bin/env bash
# Each of the project's own checks must fail on its bad input here; the simulator must pass the clock tree race.
# The timing checks take the timer's command line from TIMER.
set -u
cd "$(dirname "$0")/../.."
work=build/checks/tests
mkdir -p $work

failures=0
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > $work/$name.log 2>&1
    local got=$?
    if [ $got -ne $status ] || ! grep -q -- "$message" $work/$name.log; then
        echo "MISS $name: exit $got, expected $status with '$message'"
        failures=$((failures + 1))
    else
        echo "ok   $name: $(grep -m1 -- "$message" $work/$name.log)"
    fi
}

# A further miss in the report of the run before
found() {
    local name=$1 message=$2 report=$3
    if grep -q -- "$message" "$report"; then
        echo "ok   $name: $(grep -m1 -- "$message" "$report")"
    else
        echo "MISS $name: no '$message' in $report"
        failures=$((failures + 1))
    fi
}

# Scan shift: chain 5 has a flop whose scan enable is tied low
expect scan_enable_tied 1 "chain 5 gave" \
    python3 scripts/checks/scan_shift.py --stitched tests/cases/checks/scan_enable_tied.v --out $work/scan_enable_tied

# Four-state: an error response from a register without reset
expect unreset_response 1 "hresp unknown" \
    python3 scripts/checks/four_state.py --rtl tests/cases/checks/unreset_response.sv --orders together --out $work/unreset_response

# Four-state on the netlist: a copy of the latest one whose decoder link count has lost its reset. The judged run
# must fail on it; the run with hready from hreadyout is outside rule R-a and only listed.
netlist=${CHECK_NETLIST:-$(ls build/flow/{final,route,stitch}/merak_demod.v 2>/dev/null | head -1)}
mkdir -p $work/count_unreset
sed '/\\u_decoder_link\.count\[0\]\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' "${netlist:-missing}" \
    > $work/count_unreset/merak_demod.v
judged="misses in judged runs together, hready fabric, first: "
expect count_unreset 1 "${judged}source of dec_valid: .*no reset, unknown D: u_decoder_link.count\[0\]" \
    python3 scripts/checks/four_state.py --netlist $work/count_unreset/merak_demod.v --orders together \
    --hready own fabric --integration-rules --out $work/count_unreset
found count_unreset_listed "LISTED reset order together, hready own: FAIL, outside R-a" \
    $work/count_unreset/four_state.rpt

# Clock tree: a far flop behind two delay cells, its reset behind four more
expect clock_skew 1 "skew 1\.[0-9]* ns > 0.6" \
    python3 scripts/checks/clock_tree.py --db tests/cases/checks/skewed.def --sdc tests/cases/checks/skewed.sdc \
    --shift-sdc tests/cases/checks/skewed.sdc --shift-clock clk_core --out $work/clock_skew
found reset_spread "reset spread 2\.[0-9]* ns > 1.5" $work/clock_skew/clock_tree.rpt

# SRAM hold: an address launched on the early clock into a macro on the late one
expect sram_hold 1 "A_ADDR\[0\] hold -" \
    python3 scripts/checks/sram_hold.py --db tests/cases/checks/skewed.def --sdc tests/cases/checks/skewed.sdc --out $work/sram_hold

# Gate closures: a gap in which the gate stayed open, and a log cut short
expect gap_open 1 "gate stayed open in the gap after tick 5452" \
    python3 scripts/checks/gate_closures.py --log tests/cases/checks/gap_open.log
expect cut_short 2 "cannot run" python3 scripts/checks/gate_closures.py --log tests/cases/checks/cut_short.log

# The simulator keeps a flop behind zero-delay clock buffers on its old input, which the scan shift relies on.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
expect clock_tree_race 0 "RACE PASS" sh -c "tools/simulate.sh $work/race/simulation.log clock_tree_race \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v tests/cases/checks/clock_tree_race.sv && cat $work/race/simulation.log"

[ $failures -eq 0 ] && echo "check tests: PASS" || { echo "check tests: FAIL"; exit 1; }
