#!/usr/bin/env bash
# The configuration reset test must fail on a copy whose configuration register takes the core reset
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_config_reset/fault}
source_dir=${R30_SRC:-$root/build/r30/src}
bad=$build/src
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

rm -rf "$bad"
mkdir -p "$bad"
if [[ ! -f $source_dir/design.json ]]; then
  echo "no design.json in $source_dir: run make r30-source"
  record "source copy" fail
  finish
fi
cp -r "$source_dir/rtl" "$source_dir/design.json" "$bad/"

# Release 3.0's register stage is the block that loads the queue's read word (cfg_data), in the sequencer or the
# top. Release 2.2 has none, and there the copy register itself goes over. Either takes the core's synchronized
# reset in place of the hresetn one.
if ! python3 - "$bad/rtl" > "$build/mutation.log" 2>&1 <<'PYTHON'
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
core_reset = {"burst_sequencer.sv": "rst_n", "merak_demod.sv": "core_rst_n"}
header = re.compile(r"always_ff @\(posedge \w+ or negedge (\w+)\) begin")


def blocks(text):
    for match in header.finditer(text):
        depth = 0
        for word in re.finditer(r"\b(begin|end)\b", text[match.start():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                yield match, match.start() + word.end()
                break


def swap(name, chosen):
    path = folder / name
    text = path.read_text()
    for match, end in blocks(text):
        block = text[match.start():end]
        if chosen(block) and match.group(1) != core_reset[name]:
            old = match.group(1)
            new = block.replace(f"negedge {old}", f"negedge {core_reset[name]}", 1)
            new = new.replace(f"!{old})", f"!{core_reset[name]})", 1)
            path.write_text(text[:match.start()] + new + text[end:])
            print(f"{name}: block on {old} now on {core_reset[name]}")
            return True
    return False


stage = lambda block: re.search(r"<=\s*cfg_data\b", block) is not None
copy = lambda block: "code_words" in block and "cfg_" in block
if swap("burst_sequencer.sv", stage) or swap("merak_demod.sv", stage):
    print("mutated: the configuration stage")
elif swap("burst_sequencer.sv", copy):
    print("mutated: the configuration copy (no stage found)")
else:
    sys.exit("neither a configuration stage nor the copy register found")
PYTHON
then
  cat "$build/mutation.log"
  record "bad copy written" fail
  finish
fi
cat "$build/mutation.log"
for file in burst_sequencer.sv merak_demod.sv; do
  diff "$source_dir/rtl/$file" "$bad/rtl/$file"
done
record "bad copy written" pass

R30_SRC=$bad BUILD_DIR=$build/run PERIODS=7.5 bash "$root/tests/unit/run_config_reset.sh" > "$build/run.log" 2>&1
status=$?
grep -E '^FAIL|passed, .* failed$' "$build/run.log" | tail -n 12
if [[ $status -ne 0 ]]; then
  record "test fails on the bad copy" pass
else
  record "test fails on the bad copy" fail
fi

# A build error would also fail, so the failures must be the lost writes themselves.
for reset in "rst_core_n" "soft reset"; do
  if grep -qE "^FAIL: $reset in cycle 0 after the pop, threshold 0x..: burst (not )?detected" "$build/run.log"; then
    record "$reset in cycle 0 after the pop loses the write on the bad copy" pass
  else
    record "$reset in cycle 0 after the pop loses the write on the bad copy" fail
  fi
done

finish
