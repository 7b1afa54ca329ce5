#!/usr/bin/env bash
# usage: scripts/lanes.sh [BUILD_DIR], from the project root
set -uo pipefail

build=${1:-build/lanes}
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/core.json"))["files"]))')
mkdir -p "$build"
status=0

# BUILD AND RUN AT 2 AND 3 LANES
for lanes in 2 3; do
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -DMTI_LANES=$lanes \
      --top-module core_lanes_tb -Mdir "$build/obj$lanes" -o core_lanes_tb \
      $files tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
      tests/lanes/core_lanes_tb.sv > "$build/build$lanes.log" 2>&1; then
    echo "lanes: build at $lanes lanes failed, see $build/build$lanes.log" >&2
    status=1
    continue
  fi
  "$build/obj$lanes/core_lanes_tb" +cases=tests/cases/lanes$lanes.hex 2>&1 | tee "$build/run$lanes.log"
  if ! grep -qx "CORE LANES $lanes PASS" "$build/run$lanes.log"; then
    status=1
  fi
done

# BAD EXPECTATION
# One expected result word is flipped in a copy, and the 2-lane run must fail on it.
python3 - tests/cases/lanes2.hex "$build/lanes2_bad.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for number, line in enumerate(lines):
    tokens = line.split()
    if tokens and tokens[0] == "00000003":
        tokens[4] = f"{int(tokens[4], 16) ^ 1:08x}"
        lines[number] = " ".join(tokens)
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if [[ -x $build/obj2/core_lanes_tb ]]; then
  "$build/obj2/core_lanes_tb" +cases="$build/lanes2_bad.hex" > "$build/run2_bad.log" 2>&1
  if grep -qx "CORE LANES 2 FAIL: [0-9]* errors" "$build/run2_bad.log"; then
    echo "lanes: the flipped expectation fails as it must"
    grep -m1 ERROR "$build/run2_bad.log"
  else
    echo "lanes: the run with a flipped expectation did not fail, see $build/run2_bad.log" >&2
    status=1
  fi
else
  status=1
fi

# BANK WRITE IN RESET
# A patched copy of the RTL writes bank 1 word 10 while the core is in reset,
# and the 2-lane run, which resets the core between phases, must fail on it.
fault=$build/fault
rm -rf "$fault"
mkdir -p "$fault"
cp -r rtl "$fault/"
if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$fault" -i "$PWD/tests/faults/bank_write_in_reset.patch" \
    > "$fault/patch.log" 2>&1; then
  echo "lanes: tests/faults/bank_write_in_reset.patch does not apply, see $fault/patch.log" >&2
  status=1
elif ! verilator --binary --timing -j 4 --timescale 1ns/1ps -DMTI_LANES=2 \
    --top-module core_lanes_tb -Mdir "$fault/obj" -o core_lanes_tb \
    $(for file in $files; do echo "$fault/$file"; done) \
    tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
    tests/lanes/core_lanes_tb.sv > "$fault/build.log" 2>&1; then
  echo "lanes: build of the patched core failed, see $fault/build.log" >&2
  status=1
else
  "$fault/obj/core_lanes_tb" +cases=tests/cases/lanes2.hex > "$fault/run.log" 2>&1
  if grep -qx "CORE LANES 2 FAIL: [0-9]* errors" "$fault/run.log"; then
    echo "lanes: the core that writes a bank in reset fails as it must"
    grep -m1 "ERROR.*bank 1 word 10" "$fault/run.log"
  else
    echo "lanes: the core that writes a bank in reset passed, see $fault/run.log" >&2
    status=1
  fi
fi

exit $status
