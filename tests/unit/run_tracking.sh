#!/usr/bin/env bash
# Tracking unit test in Verilator against the reference model's vectors
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${TRACKING_SRC:-$root}
build=${BUILD_DIR:-$root/build/rtl_track/unit}
cases=${CASES_DIR:-$root/tests/cases}
rm -rf "$build"
mkdir -p "$build"

passed=0
failed=0
figure=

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
  if [[ -n $figure ]]; then
    echo "FIGURE carrier_loop_cycles $figure"
  fi
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 && $passed -gt 0 ]]
  exit
}

# The committed vectors must be what the model gives today.
if python3 "$root/tests/unit/gen_tracking_vectors.py" --out "$build/cases" > "$build/generate.log" 2>&1; then
  status=pass
  for file in "$build"/cases/unit_tracking_*.hex; do
    if ! cmp -s "$file" "$cases/$(basename "$file")"; then
      echo "differs from the model: $(basename "$file")"
      status=fail
    fi
  done
  record "vectors match the model" $status
else
  tail -5 "$build/generate.log"
  record "vectors match the model" fail
fi

rtl=(derotator despreader carrier_loop timing_loop tracking)
sources=()
for unit in "${rtl[@]}"; do
  sources+=("$source_dir/rtl/$unit.sv")
done
echo "RTL from $source_dir/rtl"
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    record "sources present" fail
    finish
  fi
done

# Later releases add outputs to tracking (release 1.1's reads_done) that the testbench does not declare, so its
# implicit port list would not bind. The testbench also reaches into the unit by name, so a wrapper won't do. Such
# outputs become internal signals of a copy of the unit, and stay unchecked here. A new input fails the build.
if ! python3 - "$source_dir/rtl/tracking.sv" "$root/tests/unit/tracking_tb.sv" "$build/ports" > "$build/ports.log" 2>&1 <<'PYTHON'
import pathlib
import re
import sys

unit, bench, out = (pathlib.Path(name) for name in sys.argv[1:])
text = unit.read_text()
header = re.search(r"^module tracking \((.*?)^\);\n", text, re.S | re.M)
port = re.compile(r"\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*(\w+)")
declared = set(re.findall(r"^\s*logic\s*(?:\[[^]]*\])?\s*(\w+)", bench.read_text(), re.M))
lines = header.group(1).splitlines()
extra = [match.groups() for match in map(port.match, lines) if match and match.group(3) not in declared]
if not extra:
    sys.exit(0)
inputs = [name for direction, _, name in extra if direction == "input"]
if inputs:
    sys.exit("new tracking inputs that the testbench cannot drive: " + " ".join(inputs))

names = [name for _, _, name in extra]
kept = [line for line in lines if not (port.match(line) and port.match(line).group(3) in names)]
last = max(index for index, line in enumerate(kept) if port.match(line))
kept[last] = kept[last].rstrip().rstrip(",")
signals = "".join(f"  logic {width + ' ' if width else ''}{name};\n" for _, width, name in extra)
out.mkdir(parents=True, exist_ok=True)
(out / "tracking.sv").write_text(text[:header.start()] + "module tracking (" + "\n".join(kept) + "\n);\n"
                                 + signals + text[header.end():])
print("tracking outputs kept internal: " + " ".join(names))
PYTHON
then
  cat "$build/ports.log"
  record "tracking ports" fail
  finish
fi
cat "$build/ports.log"
if [[ -f $build/ports/tracking.sv ]]; then
  sources[-1]=$build/ports/tracking.sv
fi

if ! (cd "$build" && verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module tracking_tb \
        -Mdir obj "${sources[@]}" "$root/tests/unit/tracking_tb.sv" > build.log 2>&1); then
  tail -20 "$build/build.log"
  record "testbench build" fail
  finish
fi

vectors=("$cases"/unit_tracking_*.hex)
if [[ ! -f ${vectors[0]} ]]; then
  echo "no vectors in $cases"
  record "vectors present" fail
  finish
fi

# Writer modes:
#   free   writer far ahead
#   stall  slow writer and random sym_ready
#   tight  writer moves only while tracking waits
#   abort  an aborted attempt first
runs=("free 1" "stall 1" "stall 2" "tight 1" "abort 3")
for file in "${vectors[@]}"; do
  name=$(basename "$file" .hex)
  for run in "${runs[@]}"; do
    read -r mode seed <<< "$run"
    log="$build/$name.$mode.$seed.log"
    timeout 120 "$build/obj/Vtracking_tb" +vectors="$file" +mode="$mode" +seed="$seed" > "$log" 2>&1
    status=$?
    if [[ $status -eq 0 ]] && grep -qx "PASS" "$log"; then
      record "${name#unit_tracking_} $mode $seed" pass
    else
      grep -E "^ERROR|FAIL|%Error" "$log" | head -5
      record "${name#unit_tracking_} $mode $seed (exit $status)" fail
    fi
    cycles=$(sed -n 's/^FIGURE carrier_loop_cycles \([0-9]*\)$/\1/p' "$log")
    if [[ -n $cycles && ( -z $figure || $cycles -gt $figure ) ]]; then
      figure=$cycles
    fi
  done
done

finish
