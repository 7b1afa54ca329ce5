#!/usr/bin/env bash
# usage: scripts/views_match.sh VIEWS_DIR CORE_VIEWS
# The core views delivered in VIEWS_DIR must be the very ones that the
# cluster's flow read (CORE_VIEWS): LEF, GDS, netlist and each corner's SPEF
# byte for byte, and each corner's Liberty view but for the cell's area,
# which the delivered view gives as the outline's.
set -euo pipefail

if (( $# != 2 )); then
  sed -n '2p' "$0" >&2
  exit 1
fi
views=$1 read_by_cluster=$2
status=0
same() {
  local delivered=$1 read=$2
  if [[ ! -s $delivered || ! -s $read ]]; then
    echo "VIEWS MATCH FAIL: $delivered or $read is missing or empty"
    status=1
  elif ! cmp -s "$delivered" "$read"; then
    echo "VIEWS MATCH FAIL: $delivered differs from $read, which the cluster read"
    status=1
  else
    echo "same: $(basename "$delivered")"
  fi
}
without_area() { grep -v '^ *area : ' "$1"; }

for name in mti_core.lef mti_core.gds mti_core.v; do
  same "$views/$name" "$read_by_cluster/$name"
done
for corner in slow typical fast; do
  same "$views/mti_core_$corner.spef" "$read_by_cluster/mti_core.spef"
  delivered=$views/mti_core_$corner.lib read=$read_by_cluster/mti_core_$corner.lib
  if [[ ! -s $delivered || ! -s $read ]]; then
    echo "VIEWS MATCH FAIL: $delivered or $read is missing or empty"
    status=1
  elif ! cmp -s <(without_area "$delivered") <(without_area "$read"); then
    echo "VIEWS MATCH FAIL: $delivered differs from $read, which the cluster read, beyond the cell's area"
    status=1
  else
    echo "same but for the area: mti_core_$corner.lib"
  fi
done
if (( status )); then
  exit 1
fi
echo "VIEWS MATCH PASS: the delivered core views are those that the cluster's flow read"
