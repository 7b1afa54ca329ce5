#!/usr/bin/env bash
# usage: scripts/collect_views.sh OUT_DIR, from the project root
set -euo pipefail

out=${1:-build/views}

# LEVELS
# Each level's folder holds its GDS, LEF, Liberty per corner, netlist,
# SPEF and the SDC of each mode.
collect() {
  local level=$1 design=$2 results=$3
  local target=$out/$level
  mkdir -p "$target/sdc"
  for file in "$results/6_final.gds" "$results/$design.lef" "$results/${design}_slow.lib" \
              "$results/${design}_typical.lib" "$results/${design}_fast.lib" "$results/$design.v" "$results/$design.spef"; do
    if [[ ! -s $file ]]; then
      echo "collect_views: $file is missing or empty" >&2
      exit 1
    fi
  done
  cp "$results/6_final.gds" "$target/$design.gds"
  cp "$results/$design.lef" "$results/${design}_slow.lib" "$results/${design}_typical.lib" "$results/${design}_fast.lib" \
     "$results/$design.v" "$results/$design.spef" "$target/"
  cp constraints/${level}_*.sdc "$target/sdc/"
  if [[ -e constraints/${level}_common.tcl ]]; then
    cp constraints/${level}_common.tcl "$target/sdc/"
  fi
}

collect core mti_core build/core/results/asap7/core/base
collect cluster mti_cluster build/cluster/results/asap7/cluster/base

# PICTURES
"${PYTHON_EXE:-python3}" scripts/layout_picture.py build/core/results/asap7/core/base/6_final.gds \
  "$out/core.png"
"${PYTHON_EXE:-python3}" scripts/layout_picture.py build/cluster/results/asap7/cluster/base/6_final.gds \
  "$out/cluster.png"

ls -l "$out" "$out/core" "$out/cluster"
