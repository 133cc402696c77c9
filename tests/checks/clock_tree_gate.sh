#!/usr/bin/env bash
# The clock-tree check's sinks behind a named clock gate, on release 2.0's routed database.
# The timing sessions take the timer's command line from TIMER.
set -u
cd "$(dirname "$0")/../.."
work=${CHECK_TEST_OUT:-build/checks/tests}/clock_tree_gate
final=${CHECK_R20_FINAL:-build/r20/flow/final}
mkdir -p $work
export CHECK_MACROS="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"

passed=0
failed=0
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > $work/$name.log 2>&1
    local got=$?
    if [ $got -ne $status ] || ! grep -q -- "$message" $work/$name.log; then
        echo "MISS $name: exit $got, expected $status with '$message'"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -m1 -- "$message" $work/$name.log)"
        passed=$((passed + 1))
    fi
}

found() {
    local name=$1 message=$2 report=$3
    if grep -q -- "$message" "$report"; then
        echo "ok   $name: $(grep -m1 -- "$message" "$report")"
        passed=$((passed + 1))
    else
        echo "MISS $name: no '$message' in $report"
        failed=$((failed + 1))
    fi
}

check() {
    local db=$1
    shift
    python3 scripts/checks/clock_tree.py --db $db --spef-slow $final/merak_demod_slow.spef \
        --spef-fast $final/merak_demod_fast.spef "$@"
}

datapath=u_search_engine.u_datapath_gate.u_cell
dump='u_search_engine.g_bin[0].u_dump_gate.u_cell'
dump_pattern='u_search_engine.g_bin\[0\].u_dump_gate.u_cell'

# Release 2.0's reset release spreads over 1.5 ns across clk_core's trees at the slow corner, which is its first miss
# in every case below, so each case's own miss is looked for in the report.
spread_miss="first: slow clk_core reset spread [0-9.]* ns > 1.5"

# Release 2.0 has no datapath gate
expect gate_missing 1 "$spread_miss" check $final/final.odb --behind-gate $datapath --out $work/gate_missing
found gate_missing_func "MISS slow func: no instance $datapath in $final/final.odb" $work/gate_missing/clock_tree.rpt
found gate_missing_shift "MISS fast shift: no instance $datapath" $work/gate_missing/clock_tree.rpt

# One of its dump gates, in both modes at both corners
expect dump_gate 1 "behind $dump_pattern 288 sinks, latest func clk_core slow 2\.[0-9]*, func clk_core fast.* 1 misses, $spread_miss" \
    check $final/final.odb --behind-gate "$dump" --out $work/dump_gate
found dump_gate_func_slow "^func  clk_core  slow  *288 " $work/dump_gate/clock_tree.rpt
found dump_gate_func_fast "^func  clk_core  fast  *288 " $work/dump_gate/clock_tree.rpt
found dump_gate_shift_slow "^shift clk_scan  slow  *288 " $work/dump_gate/clock_tree.rpt
found dump_gate_shift_fast "^shift clk_scan  fast  *288 " $work/dump_gate/clock_tree.rpt

# The same gate against a limit below its latest sink
expect dump_gate_late 1 "FAIL" check $final/final.odb --behind-gate "$dump" --insertion 2.0 --out $work/dump_gate_late
found dump_gate_late_shift "MISS slow shift clk_scan latest sink behind $dump_pattern at 2\.[0-9]* ns > 2.0" \
    $work/dump_gate_late/clock_tree.rpt

# A clock buffer named as a gate
expect not_a_gate 1 "$spread_miss" check $final/final.odb --behind-gate clk_core_tree_164_3_87 --out $work/not_a_gate
found not_a_gate_func "MISS slow func: clk_core_tree_164_3_87 is a sg13g2_buf_16, not a clock gate" \
    $work/not_a_gate/clock_tree.rpt

# Copies of the database with the dump gate's output cut, and with its clock input cut
cat > $work/cut.tcl <<EOF
read_db $final/final.odb
set gate [[ord::get_db_block] findInst {$dump}]
set output [[\$gate findITerm GCLK] getNet]
[\$gate findITerm GCLK] disconnect
write_db $work/output_cut.odb
[\$gate findITerm GCLK] connect \$output
# The clock net is dont_touch after the tree was built.
[[\$gate findITerm CLK] getNet] setDoNotTouch false
[\$gate findITerm CLK] disconnect
write_db $work/clock_cut.odb
EOF
${TIMER:-} -exit -no_splash $work/cut.tcl > $work/cut.log 2>&1 || echo "cutting the database failed, see $work/cut.log"
expect output_cut 1 "$spread_miss" check $work/output_cut.odb --behind-gate "$dump" --out $work/output_cut
found output_cut_func "MISS slow func: $dump_pattern drives no register clock pin" $work/output_cut/clock_tree.rpt
expect clock_cut 1 "$spread_miss" check $work/clock_cut.odb --behind-gate "$dump" --out $work/clock_cut
found clock_cut_func "MISS slow func: 288 of 288 sinks behind $dump_pattern without a clock arrival" \
    $work/clock_cut/clock_tree.rpt
rm -f $work/output_cut.odb $work/clock_cut.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
