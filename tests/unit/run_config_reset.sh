#!/usr/bin/env bash
# Core and soft resets on the configuration queue's pop, in Verilator with the kit's SRAM and cell models
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_config_reset/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
source_dir=${R30_SRC:-$root/build/r30/src}
periods=(${PERIODS:-7.5 8.51})
mkdir -p "$build"

if [[ ! -f $source_dir/design.json ]]; then
  echo "FAIL no design.json in $source_dir: run make r30-source"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "RTL from $source_dir"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$source_dir/design.json")

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)

# The kit models carry timing checks and styles that Verilator only warns about.
cat > "$build/kit.vlt" <<'VLT'
`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"
VLT

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module config_reset_tb -Mdir "$build/obj" "$build/kit.vlt" "${models[@]}" \
    "${rtl[@]/#/$source_dir/}" "$root/tests/unit/config_reset_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for period in "${periods[@]}"; do
  log=$build/period_$period.log
  echo "== clk_core at $period ns"
  timeout 900 "$build/obj/Vconfig_reset_tb" +period_ns="$period" "$@" > "$log" 2>&1
  grep -E '^FAIL' "$log"
  # A crash or a time-out leaves no summary line.
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $summary ]]; then
    tail -n 5 "$log"
    echo "FAIL no summary at $period ns (crash or time-out)"
    failed=$((failed + 1))
    continue
  fi
  echo "$summary"
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#*, }
  failed=$((failed + ${rest%% failed}))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
