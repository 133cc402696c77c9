#!/usr/bin/env bash
# Top-level testbench on a patched source copy at release 2.2's core clock: run_patched.sh SRC_DIR OUT_DIR
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 SRC_DIR OUT_DIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$(realpath -m "$1")
out=$(realpath -m "$2")

for item in design.json rtl tb/run.sh; do
  if [[ ! -e $source_dir/$item ]]; then
    echo "no $item in $source_dir"
    echo "bench on $1: 0 passed, 1 failed"
    exit 1
  fi
done

# The period is the copy's own run script's, which this summary reports.
if ! grep -q '+period_ns=8.51' "$source_dir/tb/run.sh"; then
  echo "$source_dir/tb/run.sh does not run at 8.51 ns"
  echo "bench on $1: 0 passed, 1 failed"
  exit 1
fi

# The copy's tb/run.sh works in its own parent folder and the bench opens tests/cases from there. The copy is left
# as it is and run through a folder of links, which also holds the project's cases.
work=$out/work
rm -rf "$work"
mkdir -p "$work/tests"
ln -s "$source_dir/design.json" "$work/design.json"
ln -s "$source_dir/rtl" "$work/rtl"
ln -s "$source_dir/tb" "$work/tb"
ln -s "$root/tests/cases" "$work/tests/cases"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$source_dir/design.json")
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "no bench runs in $source_dir/design.json"
  echo "bench on $1: 0 passed, 1 failed"
  exit 1
fi

start=$(date +%s)
env -u BENCH_ARGS BENCH_BUILD="$out" bash "$work/tb/run.sh" | tee "$out/table.txt"
status=${PIPESTATUS[0]}
seconds=$(($(date +%s) - start))

# Every run listed must appear in the table with PASS, so a build error or a missing row fails too.
passed=0
for args in "${runs[@]}"; do
  if grep -qE "^$(printf '%s' "$args" | sed 's/[+.]/\\&/g') +[0-9.]+  PASS$" "$out/table.txt"; then
    passed=$((passed + 1))
  fi
done
failed=$((${#runs[@]} - passed))
if [[ $status -ne 0 && $failed -eq 0 ]]; then
  failed=1
fi

echo "bench on $1 at 8.51 ns: $passed passed, $failed failed, $seconds s"
[[ $failed -eq 0 ]]
