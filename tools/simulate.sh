#!/usr/bin/env bash
# Four-state simulation for the project's own checks: tools/simulate.sh LOG TOP FILE... [+PLUSARG...]
set -euo pipefail

log=$1
top=$2
shift 2
folder=$(dirname "$log")
cache=$folder/cache_$top
mkdir -p "$folder"

# Specify blocks off: the kit's cell and SRAM models then switch at zero delay and their timing checks stay quiet.
status=0
poppy sim --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}" --cache "$cache" \
  --top "$top" "$@" > "$log" 2>&1 || status=$?

# Keep only the newest compiled image. The routed netlist compiles to about 600 MB, and every layout run brings a new
# one.
newest=$(ls -t "$cache"/*.image 2> /dev/null | head -1 || true)
if [ -n "$newest" ]; then
  find "$cache" -maxdepth 1 -type f ! -name "$(basename "$newest" .image).*" -delete
fi
exit $status
