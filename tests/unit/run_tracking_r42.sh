#!/usr/bin/env bash
# Tracking unit test of release 4.2 (make r42-source) in Verilator against its reference model's vectors
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${R42_SRC:-$root/build/r42/src}
model_dir=${R42_MODEL:-$source_dir/model}
build=${BUILD_DIR:-$root/build/rtl_track_r42/unit}
rm -rf "$build"
mkdir -p "$build"

passed=0
failed=0
figure=

record() {
  if [[ $2 == pass ]]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

finish() {
  if [[ -n $figure ]]; then
    echo "FIGURE carrier_loop_cycles $figure"
  fi
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

# The vectors are not committed. They come from the release's model at each run.
echo "model from $model_dir"
if ! python3 "$root/tests/unit/gen_tracking_vectors_r42.py" --model "$model_dir" --out "$build/cases" \
    > "$build/generate.log" 2>&1; then
  tail -5 "$build/generate.log"
  record "vectors from the model" fail
  finish
fi
cat "$build/generate.log"
record "vectors from the model" pass

rtl=(derotator despreader carrier_loop timing_loop tracking)
sources=()
for unit in "${rtl[@]}"; do
  sources+=("$source_dir/rtl/$unit.sv")
done
echo "RTL from $source_dir/rtl"
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    record "sources present" fail
    finish
  fi
done

if ! (cd "$build" && verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module tracking_r42_tb \
        -Mdir obj "${sources[@]}" "$root/tests/unit/tracking_r42_tb.sv" > build.log 2>&1); then
  tail -20 "$build/build.log"
  record "testbench build" fail
  finish
fi

# Writer modes as in release 4.1's tracking test:
#   free   writer far ahead
#   stall  slow writer and random sym_ready
#   tight  writer moves only while tracking waits
#   abort  an aborted attempt first
runs=("free 1" "stall 1" "stall 2" "tight 1" "abort 3")
for file in "$build"/cases/unit_tracking_r42_*.hex; do
  name=$(basename "$file" .hex)
  for run in "${runs[@]}"; do
    read -r mode seed <<< "$run"
    log="$build/$name.$mode.$seed.log"
    timeout 120 "$build/obj/Vtracking_r42_tb" +vectors="$file" +mode="$mode" +seed="$seed" > "$log" 2>&1
    status=$?
    if [[ $status -eq 0 ]] && grep -qx "PASS" "$log"; then
      record "${name#unit_tracking_r42_} $mode $seed" pass
    else
      grep -E "^ERROR|FAIL|%Error" "$log" | head -5
      record "${name#unit_tracking_r42_} $mode $seed (exit $status)" fail
    fi
    cycles=$(sed -n 's/^FIGURE carrier_loop_cycles \([0-9]*\)$/\1/p' "$log")
    if [[ -n $cycles && ( -z $figure || $cycles -gt $figure ) ]]; then
      figure=$cycles
    fi
  done
done

finish
