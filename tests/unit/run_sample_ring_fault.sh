#!/usr/bin/env bash
# The sample ring test must fail on copies of release 4.0's ring with a wrong bank select or an early multiplexer
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_ring/fault}
source_dir=${R40_SRC:-$root/build/r40/src}
passed=0
failed=0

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
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

if [[ ! -f $source_dir/rtl/sample_ring.sv ]]; then
  echo "no rtl/sample_ring.sv in $source_dir: run make r40-source"
  record "source copy" fail
  finish
fi

# Each fault: a name, the edit of sample_ring.sv and the failure that the test must report for it.
#   bank_bits       bank from word address bits [10:9], so words 1,536 to 2,047 fall into a bank that is not there
#   mux_bank_early  the multiplexer switches on the first bank register, one edge before its capture registers
#   mux_data_early  the multiplexer takes the macro outputs, so the word reaches rd_data one edge early
faults=(
  "bank_bits|s/\\[11:10\\]/[10:9]/g|FAIL: bank edge 1023/1024: B_MEN and B_REN of the addressed bank only"
  "mux_bank_early|s/case (capture_bank)/case (read_bank)/|FAIL: bank edge 1023/1024: rd_data at every clk_core edge"
  "mux_data_early|s/case (capture_bank)/case (read_bank)/;s/rd_data <= capture\\[/rd_data <= read_data[/|FAIL: bank edge 1023/1024: word 1023 in rd_data at the second edge after the request"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name edit message <<< "$entry"
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp -r "$source_dir/rtl" "$copy/src/"
  sed -i "$edit" "$copy/src/rtl/sample_ring.sv"
  echo "== $name"
  if cmp -s "$source_dir/rtl/sample_ring.sv" "$copy/src/rtl/sample_ring.sv"; then
    record "$name: the edit changes sample_ring.sv" fail
    continue
  fi
  diff "$source_dir/rtl/sample_ring.sv" "$copy/src/rtl/sample_ring.sv"
  record "$name: the edit changes sample_ring.sv" pass

  R40_SRC=$copy/src BUILD_DIR=$copy/run bash "$root/tests/unit/run_sample_ring.sh" > "$copy/run.log" 2>&1
  status=$?
  grep -E '^FAIL|passed, .* failed$' "$copy/run.log" | head -n 8
  if [[ $status -ne 0 ]]; then
    record "$name: the test fails" pass
  else
    record "$name: the test fails" fail
  fi

  # A build error would fail as well, so the expected check must be among the failures.
  if grep -qF "$message" "$copy/run.log"; then
    record "$name: reported as \"${message#FAIL: }\"" pass
  else
    record "$name: reported as \"${message#FAIL: }\"" fail
  fi
done

finish
