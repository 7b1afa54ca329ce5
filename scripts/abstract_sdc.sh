#!/usr/bin/env bash
# usage: scripts/abstract_sdc.sh LEVEL CONSTRAINTS OUT_DIR, from the project root
# Writes OUT_DIR/abstract_func.sdc: the level's functional SDC without its
# driving cells, which the abstract writes the views from (the core's
# through a copy of core_common.tcl without them, OUT_DIR/abstract_common.tcl).
set -euo pipefail
if (( $# != 3 )); then
  sed -n '2,5p' "$0" >&2
  exit 1
fi
level=$1 constraints=$2 out=$3
mkdir -p "$out"
case $level in
  core)
    grep -v set_driving_cell "$constraints/core_common.tcl" > "$out/abstract_common.tcl"
    sed "s|$constraints/core_common.tcl|$out/abstract_common.tcl|" "$constraints/core_func.sdc" > "$out/abstract_func.sdc"
    if cmp -s "$constraints/core_func.sdc" "$out/abstract_func.sdc"; then
      echo "abstract_sdc: $constraints/core_func.sdc does not source $constraints/core_common.tcl" >&2
      exit 1
    fi ;;
  cluster)
    grep -v set_driving_cell "$constraints/cluster_func.sdc" > "$out/abstract_func.sdc" ;;
  *)
    echo "abstract_sdc: no level '$level'" >&2
    exit 1 ;;
esac
