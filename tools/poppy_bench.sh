#!/usr/bin/env bash
# Top-level testbench in Poppy: tools/poppy_bench.sh [RUN ...] (default every run)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/poppy
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${POPPY_SEED:-1}
mkdir -p "$build"

field() {
  python3 -c "import json, sys; print('\n'.join(json.load(open('design.json'))$1))"
}
mapfile -t runs < <(field '["bench"]["plusargs"]')

{
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  field '["files"]'
  field '["bench"]["files"]'
} > "$build/files.f"

failed=0
printf '%-58s %8s  %s\n' run seconds result
for args in "${runs[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then continue; fi

  # Verilator's random start state becomes Poppy's random two-state start of the design
  options=()
  plusargs=()
  for word in $args; do
    case $word in
      +verilator+rand+reset+2) options+=(--two-state=random:5 --two-state-module merak_demod) ;;
      +verilator+seed+*) ;;
      *) plusargs+=("$word") ;;
    esac
  done

  log=$build/$(echo "$args" | tr ' +=' '_._' | sed 's/^\.//').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -DFUNCTIONAL --timescale 1ns/1ps -f "$build/files.f" --top merak_demod_tb --seed "$seed" \
    --cache "$build/cache" "${options[@]}" "${plusargs[@]}" ${BENCH_ARGS:-} +period_ns=8.51 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=$(grep -m1 "BENCH FAIL" "$log" || echo "FAIL: $(tail -n 1 "$log")")
    failed=1
  fi
  printf '%-58s %8.2f  %s\n' "$args" "$seconds" "$result"
done
exit $failed
