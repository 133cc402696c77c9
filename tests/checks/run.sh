#!/usr/bin/env bash
# Each of the project's own checks must fail on its bad input here; the simulator must pass the clock tree race.
# The timing checks take the timer's command line from TIMER.
set -u
cd "$(dirname "$0")/../.."
: "${CHECK_MACROS:?is the macro list that make exports}"
work=${CHECK_TEST_OUT:-build/checks/tests}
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
# Release 1.0's netlist, the default, takes release 1.0's macro list.
netlist=${CHECK_NETLIST:-$(ls build/flow/{final,route,stitch}/merak_demod.v 2>/dev/null | head -1)}
netlist_macros=$CHECK_MACROS
[[ -n ${CHECK_NETLIST:-} ]] || netlist_macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"
mkdir -p $work/count_unreset
sed '/\\u_decoder_link\.count\[0\]\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' "${netlist:-missing}" \
    > $work/count_unreset/merak_demod.v
judged="misses in judged runs together, hready fabric, first: "
expect count_unreset 1 "${judged}source of dec_valid: .*no reset, unknown D: u_decoder_link.count\[0\]" \
    env CHECK_MACROS="$netlist_macros" python3 scripts/checks/four_state.py --netlist $work/count_unreset/merak_demod.v --orders together \
    --hready own fabric --integration-rules --out $work/count_unreset
found count_unreset_listed "LISTED reset order together, hready own: FAIL, outside R-a" \
    $work/count_unreset/four_state.rpt

# Clock tree: a far flop behind two delay cells, its reset behind four more
expect clock_skew 1 "skew 1\.[0-9]* ns > 0.6" \
    python3 scripts/checks/clock_tree.py --db tests/cases/checks/skewed.def --sdc tests/cases/checks/skewed.sdc \
    --shift-sdc tests/cases/checks/skewed.sdc --shift-clock clk_core --out $work/clock_skew
found reset_spread "reset spread 2\.[0-9]* ns > 1.5" $work/clock_skew/clock_tree.rpt

# Clock tree: two clk_core synchronizers, each releasing one flop, the second behind four delay cells, and one in hclk.
# Each tree alone has no spread, and only clk_core's pins taken together miss, at the slow corner. The rows show that
# hclk's pin stays out of clk_core's figure and that the fast corner is measured too.
reset_check() {
    python3 scripts/checks/clock_tree.py --db tests/checks/reset_domains.def --sdc tests/checks/reset_domains.sdc \
        --shift-sdc tests/checks/reset_domains.sdc --shift-clock clk_core "$@"
}
expect reset_domains 1 \
    "clock tree: FAIL .*1 misses, first: slow clk_core reset spread 2\.[0-9]* ns > 1.5 over 2 trees (worst tree 0\.000 ns)" \
    reset_check --interfaces --out $work/reset_domains
found reset_domains_hclk "^hclk  .*  1  *1  *0\.000  *0\.000$" $work/reset_domains/clock_tree.rpt
found reset_domains_fast "^fast corner" $work/reset_domains/clock_tree.rpt

# A run that writes a reference lists the layout's reset miss and fails only on a missing port-register row.
expect reference_listed 0 "clock tree: PASS .*first: slow clk_core reset spread .*(1 listed, not judged when writing" \
    reset_check --interfaces --out $work/reference_listed --write-reference $work/reference_listed/reference.tsv
expect reference_no_port 1 "clock tree: FAIL .*(1 listed, not judged when writing" \
    reset_check --interfaces "clk_core=dec_*" --out $work/reference_no_port \
    --write-reference $work/reference_no_port/reference.tsv
found reference_no_port_row "MISS slow clk_core: no port matches dec_\*" $work/reference_no_port/clock_tree.rpt

# Clock tree: the port-register means of a small design against its own reference with one mean moved by 0.2 ns
port_check() {
    python3 scripts/checks/clock_tree.py --db tests/checks/port_registers.def --sdc tests/checks/port_registers.sdc \
        --shift-sdc tests/checks/port_registers.sdc --shift-clock clk_core --interfaces "clk_core=dec_*" "$@"
}
expect port_reference 0 "reference written" \
    port_check --out $work/port_reference --write-reference $work/port_reference/reference.tsv
awk -F '\t' -v OFS='\t' '$1 == "clk_core" && $2 == "slow" {$3 = sprintf("%.4f", $3 + 0.2)} {print}' \
    $work/port_reference/reference.tsv > $work/port_reference/moved.tsv
expect port_mean_moved 1 "slow clk_core port-register mean moved -0.200 ns" \
    port_check --out $work/port_mean_moved --reference $work/port_reference/moved.tsv

# SRAM hold: an address launched on the early clock into a macro on the late one
expect sram_hold 1 "A_ADDR\[0\] hold -" \
    python3 scripts/checks/sram_hold.py --db tests/cases/checks/skewed.def --sdc tests/cases/checks/skewed.sdc --out $work/sram_hold

# Gate closures: a gap in which the gate stayed open, and a log cut short
expect gap_open 1 "gate stayed open in the gap after tick 5452" \
    python3 scripts/checks/gate_closures.py --log tests/cases/checks/gap_open.log
expect cut_short 2 "cannot run" python3 scripts/checks/gate_closures.py --log tests/cases/checks/cut_short.log

# Gate closures read over each burst from its wake: release 4.0's readings, in which the gate closes once inside every
# burst, with the bench's own failure lines taken out, and a log without such readings
expect gate_in_burst 1 "gate closed inside the burst of tick 1061 (STAT_GATE 8 at the wake, 9 at the last beat)" \
    python3 scripts/checks/gate_closures.py --in-burst --log tests/checks/gate_in_burst.log
expect burst_unread 2 "cannot run: no burst read from its wake" \
    python3 scripts/checks/gate_closures.py --in-burst --log tests/cases/checks/gap_open.log

# Scan shift: the first inferred clock gate with its test pin tied low. The check holds every gate's enable low, so
# that gate's registers stop in shift whatever the patterns. CHECK_GATED_NETLIST and CHECK_GATED_STITCHED name a
# clock-gated layout's netlists. A netlist without inferred gates fails here; CHECK_GATE_TAKEN=u_dump_gate takes one
# of the RTL's own gates instead.
gated=${CHECK_GATED_NETLIST:-${netlist:-missing}}
mkdir -p $work/gate_test_low
if python3 tests/checks/gate_test_low.py --netlist "$gated" --out $work/gate_test_low/merak_demod.v \
    ${CHECK_GATE_TAKEN:+--rtl-gate $CHECK_GATE_TAKEN} > $work/gate_test_low/copy.log 2>&1; then
    expect gate_test_low 1 "chain [0-9]* gave [0-9]* wrong and [0-9]* unknown" \
        python3 scripts/checks/scan_shift.py --stitched ${CHECK_GATED_STITCHED:-build/flow/stitch/merak_demod.v} \
        --netlist $work/gate_test_low/merak_demod.v --out $work/gate_test_low
    found gate_test_low_held "gate enables held low [1-9]" $work/gate_test_low/scan_shift.rpt
else
    echo "MISS gate_test_low: $(tail -1 $work/gate_test_low/copy.log)"
    failures=$((failures + 1))
fi

# The simulator keeps a flop behind zero-delay clock buffers on its old input, which the scan shift relies on.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
expect clock_tree_race 0 "RACE PASS" sh -c "tools/simulate.sh $work/race/simulation.log clock_tree_race \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v tests/cases/checks/clock_tree_race.sv && cat $work/race/simulation.log"

# Scan capture on a routed netlist: a short run that passes, then copies with a scan flop's select tied high, an
# inferred gate's enable cut and the reset of bus-domain flops tied inactive, and the tester rule's assertion made to
# fire. The bus copy ties every hundredth flop that hresetn reaches, in name order, and the last, and each of them must
# be reported as differing. Its four random patterns switch no hresetn, so its reset pulse must find them. A flop
# without scan added on the bus reset must be named as a reset pin not seen changing.
# CHECK_CAPTURE_NETLIST names the routed netlist, CHECK_CAPTURE_DESIGN the design.json of its RTL.
if [ -n "${CHECK_CAPTURE_NETLIST:-}" ]; then
    capture_flow=$(dirname "$(dirname "$CHECK_CAPTURE_NETLIST")")
    capture_stitched=${CHECK_CAPTURE_STITCHED:-$capture_flow/stitch/merak_demod.v}
    capture() {
        python3 scripts/checks/scan_capture.py --stitched "$capture_stitched" \
            --chains-report "$(dirname "$capture_stitched")/reports/chains.rpt" \
            --design "${CHECK_CAPTURE_DESIGN:-design.json}" \
            --registers "${CHECK_CAPTURE_REGISTERS:-$capture_flow/synth/view/registers.tsv}" "$@"
    }
    expect capture_pass 0 "scan capture: PASS" \
        capture --netlist "$CHECK_CAPTURE_NETLIST" --patterns 32 --out $work/capture_pass
    expect capture_strobe_rule 1 "scan capture: FAIL .*tester rule broken" \
        capture --netlist "$CHECK_CAPTURE_NETLIST" --patterns 8 --strobe-in-reset-cycles --out $work/capture_strobe_rule
    for fault in scan-select gate-enable bus-reset; do
        patterns=32
        [ $fault = bus-reset ] && patterns=4
        mkdir -p $work/capture_$fault
        if python3 tests/checks/capture_faults.py --netlist "$CHECK_CAPTURE_NETLIST" --fault $fault \
            --coverage $work/capture_pass/scan_capture.rpt --out $work/capture_$fault/merak_demod.v \
            > $work/capture_$fault/copy.log 2>&1; then
            expect capture_$fault 1 "scan capture: FAIL .*captured bits differ from the RTL" \
                capture --netlist $work/capture_$fault/merak_demod.v --patterns $patterns --out $work/capture_$fault
            if [ $fault = bus-reset ]; then
                sed -n "s/^capture fault: \(.*\) RESET_B tied to .*/\1/p" $work/capture_$fault/copy.log \
                    > $work/capture_$fault/tied.txt
                tied=$(wc -l < $work/capture_$fault/tied.txt)
                missed=$(while read -r flop; do
                    grep -qF "  DIFFERS $flop " $work/capture_$fault/scan_capture.rpt || echo "$flop"
                done < $work/capture_$fault/tied.txt)
                if [ "$tied" -eq 0 ] || [ -n "$missed" ]; then
                    echo "MISS capture_bus_reset_each: of $tied tied flops, not reported: $missed"
                    failures=$((failures + 1))
                else
                    echo "ok   capture_bus_reset_each: $tied tied flops, each reported as differing"
                fi
            fi
        else
            echo "MISS capture_$fault: $(tail -1 $work/capture_$fault/copy.log)"
            failures=$((failures + 1))
        fi
    done
    mkdir -p $work/capture_unscanned-reset
    if python3 tests/checks/capture_faults.py --netlist "$CHECK_CAPTURE_NETLIST" --fault unscanned-reset \
        --out $work/capture_unscanned-reset/merak_demod.v > $work/capture_unscanned-reset/copy.log 2>&1; then
        expect capture_unscanned-reset 1 \
            "scan capture: FAIL .*hresetn: 1 of [0-9]* reset pins not seen changing, first unscanned_bus_flop.RESET_B" \
            capture --netlist $work/capture_unscanned-reset/merak_demod.v --patterns 4 \
            --out $work/capture_unscanned-reset
    else
        echo "MISS capture_unscanned-reset: $(tail -1 $work/capture_unscanned-reset/copy.log)"
        failures=$((failures + 1))
    fi
else
    echo "skip capture cases: CHECK_CAPTURE_NETLIST is not set"
fi

# The clock-tree check's sinks behind a named gate, on release 2.0's routed database (CHECK_R20_FINAL)
if [ -n "${CHECK_R20_FINAL:-}" ]; then
    if CHECK_TEST_OUT=$work bash tests/checks/clock_tree_gate.sh > $work/clock_tree_gate.log 2>&1; then
        echo "ok   clock_tree_gate: $(tail -1 $work/clock_tree_gate.log)"
    else
        echo "MISS clock_tree_gate: $(tail -1 $work/clock_tree_gate.log)"
        failures=$((failures + 1))
    fi
else
    echo "skip clock-tree gate cases: CHECK_R20_FINAL is not set"
fi

# The macro list: a master without kit views stops the checks.
expect macro_view_missing 2 "cannot run: missing kit view .*RM_IHPSG13_2P_512x32_c2_bm_bist_none" \
    env CHECK_MACROS="RM_IHPSG13_2P_512x32_c2_bm_bist_none RM_IHPSG13_1P_512x32_c2_bm_bist" \
    python3 scripts/checks/sram_hold.py --db tests/cases/checks/skewed.def --sdc tests/cases/checks/skewed.sdc \
    --out $work/macro_view_missing

# The macro list on release 2.0's routed database (CHECK_R20_FINAL), whose six ring and two grid macros give 8 clock
# pins on clk_core, 6 on clk_fe and 14 on clk_scan. A list without the ring master leaves the ring untimed, and a copy
# with the first ring macro's read clock cut leaves one clock pin on no clock. Both must fail.
if [ -n "${CHECK_R20_FINAL:-}" ]; then
    r20_final=$CHECK_R20_FINAL
    r20_macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"
    grid_only="RM_IHPSG13_1P_512x32_c2_bm_bist"
    macro_check() {
        local macros=$1 db=$2
        shift 2
        CHECK_MACROS=$macros python3 scripts/checks/clock_tree.py --db $db \
            --spef-slow $r20_final/merak_demod_slow.spef --corners slow "$@"
    }
    # Release 2.0's reset release spreads over 1.5 ns across clk_core's trees at the slow corner, its one miss here.
    spread_miss="slow clk_core reset spread [0-9.]* ns > 1.5"
    expect macro_sinks 1 \
        "clock tree: FAIL .*macro clock pins clk_core 8, clk_fe 6 in func and clk_scan 14 in shift; 1 misses, first: $spread_miss" \
        macro_check "$r20_macros" $r20_final/final.odb --macro-sinks clk_core=8 clk_fe=6 clk_scan=14 \
        --out $work/macro_sinks
    no_liberty="macro u_sample_ring.u_bank\[0\].u_ram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) has no Liberty cell"
    expect macro_no_liberty 1 "clock tree: FAIL .*first: $spread_miss" \
        macro_check $grid_only $r20_final/final.odb --out $work/macro_no_liberty
    found macro_no_liberty_cell "MISS slow func: $no_liberty in the macro list" $work/macro_no_liberty/clock_tree.rpt
    found macro_no_liberty_sinks "MISS slow func clk_core: 2 macro sinks against 8 macro clock pins in the layout" \
        $work/macro_no_liberty/clock_tree.rpt
    expect hold_no_liberty 1 "SRAM hold: FAIL .*Liberty cell in the macro list, so its 152 live inputs go untimed" \
        env CHECK_MACROS=$grid_only python3 scripts/checks/sram_hold.py --db $r20_final/final.odb \
        --spef-slow $r20_final/merak_demod_slow.spef --spef-fast $r20_final/merak_demod_fast.spef \
        --out $work/hold_no_liberty
    found hold_no_liberty_count "MISS 152 hold paths and 588 tied pins for 1064 live macro input pins" \
        $work/hold_no_liberty/sram_hold.rpt

    mkdir -p $work/macro_clock_cut
    cat > $work/macro_clock_cut/cut.tcl <<EOF
read_db $r20_final/final.odb
set macro [[ord::get_db_block] findInst {u_sample_ring.u_bank\[0\].u_ram.u_macro}]
set pin [\$macro findITerm B_CLK]
# The clock net is dont_touch after the tree was built.
[\$pin getNet] setDoNotTouch false
\$pin disconnect
write_db $work/macro_clock_cut/cut.odb
EOF
    if ${TIMER:-} -exit -no_splash $work/macro_clock_cut/cut.tcl > $work/macro_clock_cut/cut.log 2>&1 &&
        [ -f $work/macro_clock_cut/cut.odb ]; then
        expect macro_clock_cut 1 "clock tree: FAIL .*macro clock pins clk_core 7, clk_fe 6 in func and clk_scan 13" \
            macro_check "$r20_macros" $work/macro_clock_cut/cut.odb --macro-sinks clk_core=8 clk_fe=6 clk_scan=14 \
            --out $work/macro_clock_cut
        found macro_clock_cut_pin \
            "MISS slow func: macro clock pin u_sample_ring.u_bank\[0\].u_ram.u_macro/B_CLK is reached by no clock" \
            $work/macro_clock_cut/clock_tree.rpt
        found macro_clock_cut_count "MISS slow func clk_core: 7 macro clock pins in the layout, not 8" \
            $work/macro_clock_cut/clock_tree.rpt
        rm -f $work/macro_clock_cut/cut.odb
    else
        echo "MISS macro_clock_cut: cutting the database failed, see $work/macro_clock_cut/cut.log"
        failures=$((failures + 1))
    fi
else
    echo "skip macro list cases: CHECK_R20_FINAL is not set"
fi

# Spare cells, on copies of a layout with spares (CHECK_SPARE_FINAL: its final folder). Each check accepts a spare
# flop off the chains and without a clock, and no other register: a functional flop taken off its chain and a spare
# flop on a clock leaf fail the scan shift, and a functional flop on a spare tie net fails the four-state and clock
# tree checks. The scan capture check takes the RTL name of a used spare from a mapping, and fails on a wrong one.
# CHECK_SPARE_DESIGN and CHECK_SPARE_REGISTERS give the layout's RTL and synthesis register record, and
# CHECK_SPARE_SDC its functional constraints.
if [ -n "${CHECK_SPARE_FINAL:-}" ]; then
    spare_fault() {
        local fault=$1
        shift
        mkdir -p $work/spare_$fault
        if python3 tests/checks/spare_faults.py --netlist $CHECK_SPARE_FINAL/merak_demod.v --fault $fault \
            --out $work/spare_$fault "$@" > $work/spare_$fault/copy.log 2>&1; then
            return 0
        fi
        echo "MISS spare_$fault: $(tail -1 $work/spare_$fault/copy.log)"
        failures=$((failures + 1))
        return 1
    }
    off_chain="1 registers on no chain that are no spare flop, first"
    expect spare_shift_pass 0 "scan shift: PASS .* spare flops off the chains" \
        python3 scripts/checks/scan_shift.py --stitched $CHECK_SPARE_FINAL/merak_demod.v --out $work/spare_shift_pass
    spare_fault off-chain && expect spare_off_chain 1 "scan shift: FAIL .*first: $off_chain u_" \
        python3 scripts/checks/scan_shift.py --stitched $work/spare_off-chain/merak_demod.v --out $work/spare_off-chain
    spare_fault clocked-spare && expect spare_clocked 1 "scan shift: FAIL .*first: $off_chain spare_c" \
        python3 scripts/checks/scan_shift.py --stitched $work/spare_clocked-spare/merak_demod.v \
        --out $work/spare_clocked-spare
    if spare_fault unclocked --def $CHECK_SPARE_FINAL/merak_demod.def; then
        expect spare_unclocked_four_state 1 "four-state netlist: FAIL .*registers with a constant clock that are no" \
            python3 scripts/checks/four_state.py --netlist $work/spare_unclocked/merak_demod.v --orders together \
            --hready fabric --integration-rules --out $work/spare_unclocked/four_state
        spef=$CHECK_SPARE_FINAL/merak_demod_slow.spef
        expect spare_unclocked_clock_tree 1 "clock tree: FAIL .*registers without a clock that are no spare flop" \
            python3 scripts/checks/clock_tree.py --db $work/spare_unclocked/merak_demod.def --corners slow \
            $( [ -f $spef ] && echo --spef-slow $spef ) --sdc ${CHECK_SPARE_SDC:-constraints/func.sdc} \
            --out $work/spare_unclocked/clock_tree
    fi
    if spare_fault used-spare; then
        used_capture() {
            python3 scripts/checks/scan_capture.py --stitched $work/spare_used-spare/merak_demod.v \
                --design "${CHECK_SPARE_DESIGN:-design.json}" \
                --registers "${CHECK_SPARE_REGISTERS:-$(dirname "$CHECK_SPARE_FINAL")/synth/view/registers.tsv}" \
                --patterns 32 "$@"
        }
        expect spare_capture_used 0 "scan capture: PASS .* (0 flops without an RTL register" \
            used_capture --rename $work/spare_used-spare/used.tsv --out $work/spare_used-spare/capture_used
        expect spare_capture_wrong 1 "scan capture: FAIL .*captured bits differ from the RTL" \
            used_capture --rename $work/spare_used-spare/wrong.tsv --out $work/spare_used-spare/capture_wrong
    fi
else
    echo "skip spare cases: CHECK_SPARE_FINAL is not set"
fi

[ $failures -eq 0 ] && echo "check tests: PASS" || { echo "check tests: FAIL"; exit 1; }
