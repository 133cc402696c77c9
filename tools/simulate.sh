#!/usr/bin/env bash
# Four-state simulation for the project's own checks: tools/simulate.sh LOG TOP FILE... [+PLUSARG...]
# Exit status is the simulator's: 1 on $error or a failed assertion.
set -euo pipefail

log=$1
top=$2
shift 2
folder=$(dirname "$log")
mkdir -p "$folder"

# Specify blocks off: the kit's cell and SRAM models then switch at zero delay and their timing checks stay quiet.
poppy sim --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}" --cache "$folder/cache_$top" \
  --top "$top" "$@" > "$log" 2>&1
