#!/usr/bin/env bash
# ahb_regs unit test in Verilator, from a zero and from a random start state
set -uo pipefail
cd "$(dirname "$0")/../.."

folder="${BUILD_DIR:-build/unit}/ahb_regs"
mkdir -p "$folder"
passed=0
failed=0

if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique --top-module ahb_regs_tb \
    --Mdir "$folder" -o ahb_regs_tb \
    rtl/reset_sync.sv rtl/ahb_regs.sv tests/unit/ahb_regs_tb.sv > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Extra arguments go to every run (+fault hides a full time-plan queue from the slave).
for start in 0 2; do
  log="$folder/start$start.log"
  timeout 300 "$folder/ahb_regs_tb" +verilator+rand+reset+"$start" +verilator+seed+7 "$@" > "$log" 2>&1
  status=$?
  run_passed=$(grep -c '^PASS' "$log")
  run_failed=$(grep -c '^FAIL' "$log")
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    run_failed=1
  fi
  grep '^FAIL\|ERROR' "$log" | head -10 | sed "s/^/start state $start: /"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
