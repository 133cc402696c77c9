#!/usr/bin/env bash
# The floorplan check must fail on each doctored copy of the placed DEF and settings, and pass on the originals.
# SPARE_FINAL names the final folder of a layout with spare cells, whose copies test the spare rules. The LEFs follow
# the release's macro list (CHECK_MACROS), FLOORPLAN_TEST_DEF names the release's placed DEF and
# FLOORPLAN_TEST_SETTINGS its settings.
set -u
cd "$(dirname "$0")/../.."
placed=${1:-${FLOORPLAN_TEST_DEF:-build/flow/detail/placed.def}}
settings=${FLOORPLAN_TEST_SETTINGS:-flow/settings.tcl}
work=${FLOORPLAN_TEST_OUT:-build/flow/tests}
mkdir -p $work
if [ ! -f "$placed" ]; then echo "no placed DEF at $placed: run make place first"; exit 1; fi
query() { python3 -c "import os, sys; sys.path[:0] = ['scripts', 'scripts/checks']; $1" "${@:2}"; }
lefs=$(query 'import kit; print(" ".join(kit.lefs()))') ||
    { echo "floorplan check test: FAIL cannot run: no LEFs for the macro list"; exit 2; }
ring=$(query 'import check_floorplan; print(check_floorplan.read_settings(sys.argv[1])["ring_macro"])' "$settings") ||
    { echo "floorplan check test: FAIL cannot run: no ring_macro in $settings"; exit 2; }

# A copy of the settings with one line more, which sources the original from the copy's folder
doctor() {
    local name=$1 line=$2
    local back
    back=$(query 'print(" ".join(os.path.relpath(*map(os.path.realpath, sys.argv[1:])).split(os.sep)))' \
        "$settings" "$work")
    printf 'source [file join [file dirname [file normalize [info script]]] %s]\n%s\n' "$back" "$line" > $work/$name
}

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

expect original 0 "floorplan check: PASS" "$placed" $settings

# A ring macro turned by 90 degrees
sed -E "0,/ $ring \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) (N|FS)/s// $ring + \1 ( \2 \3 ) E/" \
    "$placed" > $work/turned.def
expect turned_macro 1 "not R0 or MX" $work/turned.def $settings

# Settings whose ring master differs from the one placed
doctor ring.tcl "set ring_macro RM_IHPSG13_2P_256x32_c2_bm_bist"
expect ring_master 1 "the settings' ring_macro RM_IHPSG13_2P_256x32_c2_bm_bist is not placed" "$placed" $work/ring.tcl

# A cell moved into the notch
read die_x die_y <<< "$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \).*/\1 \2/p' "$placed")"
awk -v x=$((die_x * 3 / 4)) -v y=$((die_y * 3 / 4)) '
    !moved && /^ *- .* sg13g2_(inv|buf|nand2)_1 .*PLACED \(/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); moved = 1 }
    { print }' "$placed" > $work/notch.def
expect cell_in_notch 1 "lies in the notch" $work/notch.def $settings

# The first scan output cut from its chain
sed -E 's/ \( PIN scan_out\[0\] \)//; s/^( *- scan_out\[0\] \+ NET )[^ ]+/\1dangling/' "$placed" > $work/chain.def
expect broken_chain 1 "chain 0 does not run" $work/chain.def $settings

# Signal routing allowed onto TopMetal1
doctor settings.tcl "set signal_layer_top TopMetal1"
expect signal_layers 1 "not Metal1 to Metal5" "$placed" $work/settings.tcl

# An outline in the settings that the DEF does not have
doctor outline.tcl "set die_width 2600.16"
expect outline 1 "not the outline's" "$placed" $work/outline.tcl

# Spare rules: a functional flop off its chain, a spare flop on a clock leaf, a functional flop on a spare tie net,
# the cluster whose loss leaves registers farthest out of reach, and a spare gate in a channel and in a halo. A spare
# that an ECO has taken into use fails unless it is listed as used.
if [ -n "${SPARE_FINAL:-}" ]; then
    spare_options=(--spares "spare_*" --spare-distance 200)
    expect spares_original 0 "floorplan check: PASS" $SPARE_FINAL/merak_demod.def $settings "${spare_options[@]}"
    for fault in off-chain clocked-spare unclocked no-cluster channel halo used-spare; do
        mkdir -p $work/spare_$fault
        if ! python3 tests/checks/spare_faults.py --netlist $SPARE_FINAL/merak_demod.v \
            --def $SPARE_FINAL/merak_demod.def --lef $lefs --settings $settings --fault $fault \
            --out $work/spare_$fault > $work/spare_$fault/copy.log 2>&1; then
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

    # The spare-site search without the ring master's LEF, which would leave the ring macros without keep-outs
    without_ring=$(for lef in $lefs; do [ "$(basename $lef)" = "$ring.lef" ] || echo $lef; done)
    python3 scripts/spare_sites.py --def $SPARE_FINAL/merak_demod.def --lef $without_ring --distance 200 --halo 10 \
        --out $work/sites_without_ring.tsv --report $work/sites_without_ring.rpt > $work/sites_without_ring.log 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q "masters not in the LEFs given: $ring" $work/sites_without_ring.log; then
        echo "ok   sites_without_ring"
    else
        echo "MISS sites_without_ring: exit $status, expected 1 with 'masters not in the LEFs given: $ring'"
        failures=$((failures + 1))
    fi
else
    echo "skip spare cases: SPARE_FINAL is not set"
fi

[ $failures -eq 0 ] && echo "floorplan check test: PASS" || { echo "floorplan check test: FAIL"; exit 1; }
