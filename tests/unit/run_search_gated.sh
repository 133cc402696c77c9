#!/usr/bin/env bash
# Search engine of release 2.2 (datapath gate) in Verilator, writer-paced and aborted searches against the model
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_search_gated/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
source_dir=${R22_SRC:-$root/build/r22/src}
rtl_dir=${GATED_RTL:-$source_dir/rtl}
mkdir -p "$build"

rtl=(clock_gate.sv search_engine.sv)
for file in "${rtl[@]}" merak_demod.sv; do
  if [[ ! -f $rtl_dir/$file ]]; then
    echo "FAIL no $file in $rtl_dir: run make r22-source"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "RTL from $rtl_dir"

top=$(sed -n 's/.*parameter int CORRELATORS *= *\([0-9]*\).*/\1/p' "$rtl_dir/merak_demod.sv" | head -n 1)
if [[ -z $top ]]; then
  echo "no CORRELATORS default in $rtl_dir/merak_demod.sv"
  echo "0 passed, 1 failed"
  exit 1
fi
other=11
[[ $top == 11 ]] && other=13
counts=("$top" "$other")
[[ $# -gt 0 ]] && counts=("$@")

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# The kit models carry timing checks and styles that Verilator only warns about.
cat > "$build/kit.vlt" <<'EOF'
`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
EOF

passed=0
failed=0
for count in "${counts[@]}"; do
  work=$build/c$count
  vectors=${VECTORS_DIR:-$root/tests/unit/cases}/unit_search_gated_$count.hex
  mkdir -p "$work"
  echo "== CORRELATORS = $count"
  if [[ ! -f $vectors ]]; then
    echo "FAIL no vectors for $count correlators: run tests/unit/gen_search_gated_vectors.py $count"
    failed=$((failed + 1))
    continue
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
      --top-module search_engine_gated_tb -GCORRELATORS="$count" -Mdir "$work/obj" "$build/kit.vlt" \
      "${models[@]}" "${rtl[@]/#/$rtl_dir/}" "$root/tests/unit/search_engine_gated_tb.sv" \
      > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    echo "FAIL build at $count correlators"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$work/obj/Vsearch_engine_gated_tb" +vectors="$vectors" > "$work/run.log" 2>&1
  grep -v '^- ' "$work/run.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
  if [[ -z $summary ]]; then
    echo "FAIL no summary at $count correlators (crash or time-out)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#*, }
  failed=$((failed + ${rest%% failed}))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
