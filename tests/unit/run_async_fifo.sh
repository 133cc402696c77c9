#!/usr/bin/env bash
# async_fifo unit test in Verilator, three queue shapes with several seeds each
set -uo pipefail
cd "$(dirname "$0")/../.."

build_root="${BUILD_DIR:-build/unit}/async_fifo"
seeds="${SEEDS:-1 2 3}"
passed=0
failed=0

for shape in "41 2" "38 4" "40 3"; do
  read -r width depth_log2 <<< "$shape"
  folder="$build_root/w${width}_d${depth_log2}"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module async_fifo_tb \
      -GWIDTH="$width" -GDEPTH_LOG2="$depth_log2" --Mdir "$folder" -o async_fifo_tb \
      rtl/sync_bit.sv rtl/reset_sync.sv rtl/async_fifo.sv tests/unit/async_fifo_tb.sv > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "build failed for width $width, depth 2^$depth_log2"
    failed=$((failed + 1))
    continue
  fi
  # Extra arguments go to every run (+fault corrupts one written word).
  for seed in $seeds; do
    log="$folder/seed$seed.log"
    timeout 600 "$folder/async_fifo_tb" +seed="$seed" "$@" > "$log" 2>&1
    status=$?
    run_passed=$(grep -c '^PASS' "$log")
    run_failed=$(grep -c '^FAIL' "$log")
    if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
      run_failed=1
    fi
    grep '^FAIL\|ERROR' "$log" | head -5 | sed "s/^/width $width depth 2^$depth_log2 seed $seed: /"
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
