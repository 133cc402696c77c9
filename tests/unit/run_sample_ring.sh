#!/usr/bin/env bash
# Sample ring unit test on release 4.0's patched copy (make r40-source), with the kit's two-port 1024x32 model
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_ring/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
source_dir=${R40_SRC:-$root/build/r40/src}
phases=(${FE_PHASES:-3.333 10.007})
mkdir -p "$build"

passed=0
failed=0

# A run's summary line goes into the totals, and a run without one counts as failed.
tally() {
  local log=$1 name=$2 summary rest
  grep -E '^FAIL' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $summary ]]; then
    tail -n 5 "$log"
    echo "FAIL no summary from $name (crash or time-out)"
    failed=$((failed + 1))
    return
  fi
  echo "$name: $summary"
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#*, }
  failed=$((failed + ${rest%% failed}))
}

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

rtl=("$source_dir/rtl/ram_2p_1024x32.sv" "$source_dir/rtl/sample_ring.sv")
models=("$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
for file in "${rtl[@]}" "${models[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL no $file (make r40-source writes the copy)"
    failed=$((failed + 1))
    finish
  fi
done
echo "RTL from $source_dir"

# Two-state run, at two phases of clk_fe
cat > "$build/kit.vlt" <<'VLT'
`verilator_config
lint_off -file "*/RM_IHPSG13_*"
VLT

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module sample_ring_tb -Mdir "$build/obj" "$build/kit.vlt" "${models[@]}" "${rtl[@]}" \
    "$root/tests/unit/sample_ring_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL build"
  failed=$((failed + 1))
  finish
fi

for phase in "${phases[@]}"; do
  log=$build/phase_$phase.log
  echo "== two-state, clk_fe from $phase ns"
  # A raised error limit keeps the run going to its own summary.
  timeout 600 "$build/obj/Vsample_ring_tb" +fe_phase_ns="$phase" +verilator+error+limit+1000000 > "$log" 2>&1
  tally "$log" "two-state run at $phase ns"
  # The ring's own simulation check reports a bank past the ring's end as an error.
  if grep -q '%Error' "$log"; then
    grep -m 3 '%Error' "$log"
    echo "FAIL simulation errors in the two-state run at $phase ns"
    failed=$((failed + 1))
  fi
done

# Four-state run, in which an unknown word on rd_data fails the check
echo "== four-state, clk_fe from ${phases[0]} ns"
log=$build/four_state/run.log
timeout 900 "$root/tools/simulate.sh" "$log" sample_ring_tb +define+FUNCTIONAL "${models[@]}" "${rtl[@]}" \
  "$root/tests/unit/sample_ring_tb.sv" +fe_phase_ns="${phases[0]}"
status=$?
tally "$log" "four-state run"
# The simulator's exit status also counts an error that the ring's own simulation check raised.
if [[ $status -ne 0 ]]; then
  echo "FAIL four-state run exits $status"
  failed=$((failed + 1))
fi

finish
