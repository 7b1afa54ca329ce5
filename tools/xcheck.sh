#!/usr/bin/env bash
# tools/xcheck.sh OUT_DIR [RTL_ROOT], run from the project root
set -euo pipefail

out=$1
rtl_root=${2:-.}
mkdir -p "$out"

# SOURCES
# The cluster RTL comes from RTL_ROOT, so that a changed copy can be run.
python3 -c 'import json, sys; print("\n".join(json.load(open("designs/cluster.json"))["files"]))' \
  | sed "s|^|$rtl_root/|" > "$out/files.f"
printf '%s\n' tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv \
  tests/xcheck/mti_xcheck_tb.sv >> "$out/files.f"

# SIMULATION
status=0
poppy sim -f "$out/files.f" --top mti_xcheck_tb --seed 1 --threads 4 \
  > "$out/sim.log" 2>&1 || status=$?
grep "XCHECK" "$out/sim.log" || tail -20 "$out/sim.log"

if [[ $status -ne 0 ]] || ! grep -q "^XCHECK PASS:" "$out/sim.log"; then
  echo "xcheck failed: simulator exit $status, see $out/sim.log"
  exit 1
fi
