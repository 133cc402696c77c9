#!/usr/bin/env bash
# Fault copies of a release's sources against its patched testbench: run_faults.sh SRC_DIR OUT_DIR [SET ...]
# Each set is a folder of fault patches under tests/faults (default release_3_2).
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 SRC_DIR OUT_DIR [SET ...]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$(realpath -m "$1")
copy_path=${1#./}
if [[ -d $source_dir/tests/cases && $copy_path == /* ]]; then
  echo "give the copy's path from the project's root, as its bench names it"
  echo "faults on $1: no copy to run"
  exit 1
fi
out=$(realpath -m "$2")
sets=("${@:3}")
[[ ${#sets[@]} -gt 0 ]] || sets=(release_3_2)
mkdir -p "$out"

# Each fault patch and the first failure that the overrun run must give on its copy. H0's nsym field tells the
# part: the unfixed RTL fails at the sixth workload burst of O2 (28 symbols), and the head-only mark at the second
# event that waited in the start queue of the first gaps stall (2 symbols). The mark kept across rst_ncr_n fails
# at the first burst after that reset. A mark set by a pending descriptor alone, or by a full descriptor queue
# alone, fails at the events that follow a take met by rst_core_n, the last stall of the run.
release_3_2=(
  "unfixed_rtl.patch|: lost flag missing, H0 0x[0-9a-f]{2}1c"
  "head_only_mark.patch|: lost flag missing, H0 0x[0-9a-f]{2}02"
  "mark_kept_across_ncr_reset.patch|first burst after rst_ncr_n in a long stall came back lost"
  "mark_without_full_queue.patch|burst 0 \\(tick [0-9]+\\): lost flag set"
  "mark_without_pending.patch|burst 0 \\(tick [0-9]+\\): lost flag set"
)

# Release 4.0: the front end's ring runs to word 4,095, past the three banks, which the top level's simulation check
# of the ring must report at the first write past word 3,071.
release_4_0=(
  "ring_end.patch|sample ring: write to word 3072, past the ring's end"
)

faults=()
for set in "${sets[@]}"; do
  declare -n entries=$set 2>/dev/null || { echo "no fault set $set"; exit 2; }
  [[ ${#entries[@]} -gt 0 ]] || { echo "no fault set $set"; exit 2; }
  for entry in "${entries[@]}"; do faults+=("$set/$entry"); done
done

summary() {
  echo "faults on $1: $2"
}

for item in design.json rtl tb/run.sh; do
  if [[ ! -e $source_dir/$item ]]; then
    echo "no $item in $source_dir"
    summary "$1" "no copy to run"
    exit 1
  fi
done
for entry in "${faults[@]}"; do
  if [[ ! -f $root/tests/faults/${entry%%|*} ]]; then
    echo "no fault patch tests/faults/${entry%%|*}"
    summary "$1" "fault patch missing"
    exit 1
  fi
done

# The period is clk_core's in the release's design description, which make writes beside the copy.
description=$source_dir/../design.json
[[ -f $description ]] || description=$source_dir/design.json
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$description") \
  || { summary "$1" "no clock period in $description"; exit 1; }

# A copy of the sources with one patch applied (none for the clean copy), run through a folder of links that
# also holds the project's cases, as the bench opens tests/cases from its parent folder.
run_copy() {
  local name=$1 patch=$2 copy=$out/$1
  rm -rf "$copy"
  mkdir -p "$copy/src" "$copy/work/tests"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/design.json" "$copy/src/"
  if [[ -n $patch ]] && ! patch -s -p1 -d "$copy/src" < "$patch"; then
    echo "$name: $patch does not apply"
    return 1
  fi
  ln -s "$copy/src/design.json" "$copy/work/design.json"
  ln -s "$copy/src/rtl" "$copy/work/rtl"
  ln -s "$copy/src/tb" "$copy/work/tb"
  ln -s "$root/tests/cases" "$copy/work/tests/cases"
  # A release whose bench reads its copy's own cases opens them under the copy's path from the project's root.
  if [[ -d $source_dir/tests/cases ]]; then
    mkdir -p "$copy/work/$copy_path/tests"
    ln -s "$source_dir/tests/cases" "$copy/work/$copy_path/tests/cases"
  fi
  env BENCH_BUILD="$copy" BENCH_ARGS="+period_ns=$period" bash "$copy/work/tb/run.sh" overrun > "$copy/table.txt" 2>&1
  local log=$copy/logs/test_overrun.log
  if [[ ! -f $log ]]; then
    echo "$name: no log of the overrun run"
    tail -5 "$copy/table.txt"
    return 1
  fi
  if ! grep -q "clk_core period $(printf '%.3f' "$period") ns" "$log"; then
    echo "$name: the run did not take clk_core at $period ns"
    return 1
  fi
}

# The copies build and run side by side, and are judged once all have ended.
start=$(date +%s)
run_copy clean "" > "$out/clean.status" 2>&1 &
for entry in "${faults[@]}"; do
  name=${entry%%|*}
  name=$(basename "${name%.patch}")
  run_copy "$name" "$root/tests/faults/${entry%%|*}" > "$out/$name.status" 2>&1 &
done
wait

expected=0
clean=0
log=$out/clean/logs/test_overrun.log
cat "$out/clean.status"
if [[ -f $log ]] && ! grep -q . "$out/clean.status"; then
  if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    clean=1
    echo "clean copy: overrun passes"
  else
    echo "clean copy: $(grep -m1 'BENCH FAIL' "$log" || grep -v '^- ' "$log" | tail -n 1)"
  fi
fi

for entry in "${faults[@]}"; do
  name=${entry%%|*}
  name=$(basename "${name%.patch}")
  message=${entry#*|}
  log=$out/$name/logs/test_overrun.log
  cat "$out/$name.status"
  if grep -q . "$out/$name.status" || [[ ! -f $log ]]; then
    continue
  fi
  # A simulation check in the RTL stops the run with the simulator's error line instead of the bench's own.
  first=$(grep -m1 -E "BENCH FAIL|%Error" "$log")
  if [[ -z $first ]]; then
    echo "$name: the overrun run did not fail"
  elif grep -qE "$message" <<< "$first"; then
    expected=$((expected + 1))
    echo "$name: $first"
  else
    echo "$name: failed otherwise than expected ($message): $first"
  fi
done

seconds=$(($(date +%s) - start))
summary "$1" "at $period ns: $expected of ${#faults[@]} fault copies failed as expected, clean copy $(
  [[ $clean -eq 1 ]] && echo passed || echo failed), $seconds s"
[[ $expected -eq ${#faults[@]} && $clean -eq 1 ]]
