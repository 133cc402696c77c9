#!/usr/bin/env bash
# Top-level smoke test in Verilator, with the kit's SRAM and cell models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_top/top_smoke}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)

# The kit models carry timing checks and styles that Verilator only warns about.
cat > "$build/kit.vlt" <<'EOF'
`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"
EOF

cd "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module top_smoke_tb -Mdir obj "$build/kit.vlt" "${models[@]}" \
  "${rtl[@]/#/$root/}" "$root/tests/unit/top_smoke_tb.sv" > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }

./obj/Vtop_smoke_tb > run.log 2>&1 || true
cat run.log

# A crash or a time-out leaves no summary line, so only a summary with no failure passes.
summary=$(tail -n 5 run.log | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1 || true)
[[ -n $summary && $summary == *" 0 failed" && $summary != "0 passed,"* ]]
