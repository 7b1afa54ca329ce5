#!/usr/bin/env bash
# usage: scripts/flow_libs.sh LEVEL CORNER CORE_VIEWS, from the project root
# Prints the Liberty files that the level's flow reads at CORNER (SLOW,
# TYPICAL or FAST), with the core views in CORE_VIEWS at the cluster, as
# the flow's configuration lists them; fails if it lists none.
set -euo pipefail
if (( $# != 3 )); then
  sed -n '2,5p' "$0" >&2
  exit 1
fi
level=$1 corner=$2 core_views=$3
home=$(mktemp -d)
trap 'rm -rf "$home"' EXIT
list=$(MAKEFLAGS= make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$home" CORE_LIB_SLOW="$core_views/mti_core_slow.lib" \
  CORE_LIB_TYPICAL="$core_views/mti_core_typical.lib" CORE_LIB_FAST="$core_views/mti_core_fast.lib" \
  print-${corner}_LIB_FILES | sed -n "s/^${corner}_LIB_FILES: //p")
if [[ -z $list ]]; then
  echo "flow_libs: the $level flow gave no $corner library list" >&2
  exit 1
fi
echo "$list"
