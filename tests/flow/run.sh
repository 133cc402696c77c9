#!/usr/bin/env bash
# The floorplan check must fail on each doctored copy of the placed DEF and settings, and pass on the originals.
# SPARE_FINAL names the final folder of a layout with spare cells, whose copies test the spare rules.
set -u
cd "$(dirname "$0")/../.."
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
      $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
placed=${1:-build/flow/detail/placed.def}
work=${FLOORPLAN_TEST_OUT:-build/flow/tests}
mkdir -p $work
if [ ! -f "$placed" ]; then echo "no placed DEF at $placed: run make place first"; exit 1; fi

failures=0
expect() {
    local name=$1 status=$2 message=$3 def=$4 settings=$5
    shift 5
    python3 scripts/check_floorplan.py --def "$def" --settings "$settings" --lef $lefs "$@" > $work/$name.log 2>&1
    local got=$?
    if [ $got -ne $status ] || ! grep -q -- "$message" $work/$name.log; then
        echo "MISS $name: exit $got, expected $status with '$message'"
        failures=$((failures + 1))
    else
        echo "ok   $name"
    fi
}

expect original 0 "floorplan check: PASS" "$placed" flow/settings.tcl

# A ring macro turned by 90 degrees
sed -E '0,/RM_IHPSG13_2P_512x32_c2_bm_bist \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) (N|FS)/s//RM_IHPSG13_2P_512x32_c2_bm_bist + \1 ( \2 \3 ) E/' \
    "$placed" > $work/turned.def
expect turned_macro 1 "not R0 or MX" $work/turned.def flow/settings.tcl

# A cell moved into the notch
read die_x die_y <<< "$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \).*/\1 \2/p' "$placed")"
awk -v x=$((die_x * 3 / 4)) -v y=$((die_y * 3 / 4)) '
    !moved && /^ *- .* sg13g2_(inv|buf|nand2)_1 .*PLACED \(/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); moved = 1 }
    { print }' "$placed" > $work/notch.def
expect cell_in_notch 1 "lies in the notch" $work/notch.def flow/settings.tcl

# The first scan output cut from its chain
sed -E 's/ \( PIN scan_out\[0\] \)//; s/^( *- scan_out\[0\] \+ NET )[^ ]+/\1dangling/' "$placed" > $work/chain.def
expect broken_chain 1 "chain 0 does not run" $work/chain.def flow/settings.tcl

# Signal routing allowed onto TopMetal1
sed 's/^set signal_layer_top .*/set signal_layer_top TopMetal1/' flow/settings.tcl > $work/settings.tcl
expect signal_layers 1 "not Metal1 to Metal5" "$placed" $work/settings.tcl

# An outline in the settings that the DEF does not have
sed 's/^set die_width .*/set die_width 2600.16/' flow/settings.tcl > $work/outline.tcl
expect outline 1 "not the outline's" "$placed" $work/outline.tcl

# Spare rules: a functional flop off its chain, a spare flop on a clock leaf, a functional flop on a spare tie net,
# the cluster whose loss leaves registers farthest out of reach, and a spare gate in a channel and in a halo. A spare
# that an ECO has taken into use fails unless it is listed as used.
if [ -n "${SPARE_FINAL:-}" ]; then
    settings=flow/settings.tcl
    spare_options=(--spares "spare_*" --spare-distance 200)
    expect spares_original 0 "floorplan check: PASS" $SPARE_FINAL/merak_demod.def $settings "${spare_options[@]}"
    for fault in off-chain clocked-spare unclocked no-cluster channel halo used-spare; do
        mkdir -p $work/spare_$fault
        if ! python3 tests/checks/spare_faults.py --netlist $SPARE_FINAL/merak_demod.v \
            --def $SPARE_FINAL/merak_demod.def --lef $lefs --fault $fault --out $work/spare_$fault \
            > $work/spare_$fault/copy.log 2>&1; then
            echo "MISS spare_$fault: $(tail -1 $work/spare_$fault/copy.log)"
            failures=$((failures + 1))
        fi
    done
    copy() { echo $work/spare_$1/merak_demod.def; }
    expect spare_off_chain 1 "1 registers in no chain, such as u_" $(copy off-chain) $settings "${spare_options[@]}"
    expect spare_clocked 1 "spare spare_c[0-9]*_flop_0 input CLK is on" $(copy clocked-spare) $settings \
        "${spare_options[@]}"
    expect spare_unclocked 1 "spare spare_c[0-9]*_tielo_[0-9]* output L_LO reaches u_" $(copy unclocked) $settings \
        "${spare_options[@]}"
    expect spare_cluster_removed 1 "registers farther than 200.0 um from every spare cluster" $(copy no-cluster) \
        $settings "${spare_options[@]}"
    expect spare_in_channel 1 "lies in the channel of" $(copy channel) $settings "${spare_options[@]}"
    expect spare_in_halo 1 "lies in the halo of" $(copy halo) $settings "${spare_options[@]}"
    expect spare_used_unlisted 1 "spare spare_c[0-9]*_flop_0 input CLK is on" $(copy used-spare) $settings \
        "${spare_options[@]}"
    expect spare_used_listed 0 "floorplan check: PASS" $(copy used-spare) $settings "${spare_options[@]}" \
        --used-spares $work/spare_used-spare/used.tsv
else
    echo "skip spare cases: SPARE_FINAL is not set"
fi

[ $failures -eq 0 ] && echo "floorplan check test: PASS" || { echo "floorplan check test: FAIL"; exit 1; }
