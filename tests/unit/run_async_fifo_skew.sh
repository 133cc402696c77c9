#!/usr/bin/env bash
# async_fifo with one register of a half reset apart from the others, on release 4.1's copy (R41_SRC)
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir="${R41_SRC:-build/r41/src}"
build_root="${BUILD_DIR:-build/unit}/async_fifo_skew"
passed=0
failed=0

if [ ! -f "$source_dir/rtl/async_fifo.sv" ]; then
  echo "no rtl/async_fifo.sv in $source_dir"
  echo "0 passed, 1 failed"
  exit 1
fi

# Status outputs that the RTL holds in flops of their own join the registers that the test skews.
defines=()
for output in rd_empty wr_full wr_empty wr_free; do
  if grep -Eq "^\s*$output\s*<=" "$source_dir/rtl/async_fifo.sv"; then
    defines+=("-DREGISTER_$output")
  fi
done

# Queue shapes of the top level: the descriptor queue (clk_fe to clk_core) and the time-plan queue (hclk to clk_ncr)
for shape in "71 2 12.5 8.51" "40 3 20.0 37.037"; do
  read -r width depth_log2 write_period read_period <<< "$shape"
  folder="$build_root/w${width}_d${depth_log2}"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module async_fifo_skew_tb \
      -GWIDTH="$width" -GDEPTH_LOG2="$depth_log2" -GWRITE_PERIOD="$write_period" -GREAD_PERIOD="$read_period" \
      "${defines[@]}" --Mdir "$folder" -o async_fifo_skew_tb \
      "$source_dir/rtl/sync_bit.sv" "$source_dir/rtl/reset_sync.sv" "$source_dir/rtl/async_fifo.sv" \
      tests/unit/async_fifo_skew_tb.sv > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "build failed for width $width, depth 2^$depth_log2"
    failed=$((failed + 1))
    continue
  fi
  log="$folder/run.log"
  timeout 600 "$folder/async_fifo_skew_tb" > "$log" 2>&1
  status=$?
  run_passed=$(grep -c '^PASS' "$log")
  run_failed=$(grep -c '^FAIL' "$log")
  if [ "$status" -ne 0 ] || ! grep -q '^[0-9]* passed, [0-9]* failed' "$log"; then
    run_failed=$((run_failed + 1))
    echo "width $width depth 2^$depth_log2: run did not finish (exit $status)"
  fi
  grep '^registers\|^PASS\|^FAIL' "$log" | sed "s/^/width $width depth 2^$depth_log2: /"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
