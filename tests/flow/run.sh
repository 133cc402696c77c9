#!/usr/bin/env bash
# The floorplan check must fail on each doctored copy of the placed DEF and settings, and pass on the originals.
set -u
cd "$(dirname "$0")/../.."
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
      $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
placed=${1:-build/flow/detail/placed.def}
work=build/flow/tests
mkdir -p $work
if [ ! -f "$placed" ]; then echo "no placed DEF at $placed: run make place first"; exit 1; fi

failures=0
expect() {
    local name=$1 status=$2 message=$3 def=$4 settings=$5
    python3 scripts/check_floorplan.py --def "$def" --settings "$settings" --lef $lefs > $work/$name.log 2>&1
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

[ $failures -eq 0 ] && echo "floorplan check test: PASS" || { echo "floorplan check test: FAIL"; exit 1; }
