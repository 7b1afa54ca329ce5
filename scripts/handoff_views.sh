#!/usr/bin/env bash
# usage: HANDOFF_TIMER="COMMAND" scripts/handoff_views.sh CLUSTER_RESULTS SIGNOFF_DIR CORE_RESULTS CORE_VIEWS CONSTRAINTS WORK_DIR VIEWS_DIR
# from the project root, after the cluster's sign-off, where COMMAND runs an
# OpenROAD Tcl script with one thread and exits; CLUSTER_RESULTS is the
# cluster's results folder (the base's or a revision's), SIGNOFF_DIR sign-off's
# folder of that cluster, CORE_RESULTS the core's results, CORE_VIEWS the core
# views that the cluster's flow read and CONSTRAINTS the grade's.
#
# The flow's extraction reads the cluster's clock trunk and tree faster than
# sign-off's (release record 1.6, K2), so the cluster's hand-off timing views
# come from the extraction that sign-off timed: the core's abstract script
# writes each corner's Liberty view from sign-off's parasitics into WORK_DIR,
# in a session of its own, and scripts/collect_views.sh then writes
# VIEWS_DIR again with those views, sign-off's SPEF and SDC resolved on it.
# The flow's results are not touched.
set -euo pipefail

if (( $# != 7 )); then
  sed -n '2,6p' "$0" >&2
  exit 1
fi
cluster_results=$1 signoff_dir=$2 core_results=$3 core_views=$4 constraints=$5 work=$6 views=$7
if [[ -z ${HANDOFF_TIMER:-} ]]; then
  echo "handoff_views: HANDOFF_TIMER is not set" >&2
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in "$cluster_results/6_final.odb" "$signoff_dir/parasitics/SS.spef" "$signoff_dir/parasitics/TT.spef" \
            "$signoff_dir/parasitics/FF.spef" "$constraints/cluster_func.sdc"; do
  if [[ ! -s $file ]]; then
    echo "handoff_views: $file is missing or empty" >&2
    exit 1
  fi
done
# sign-off's parasitics must be of this layout: the DEF that it read is the
# flow's final one, and sign-off ran after it was written
named=$(sed -n 's/^set ::so::def "\(.*\)"$/\1/p' "$signoff_dir/layout/export.tcl" 2>/dev/null || true)
if [[ -z $named || $(realpath -m "$named") != $(realpath -m "$cluster_results/6_final.def") ]]; then
  echo "handoff_views: $signoff_dir read '${named:-no DEF}', not $cluster_results/6_final.def" >&2
  exit 1
fi
if [[ $signoff_dir/parasitics/SS.spef -ot $cluster_results/6_final.def ]]; then
  echo "handoff_views: sign-off's parasitics in $signoff_dir are older than $cluster_results/6_final.def" >&2
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
scripts/abstract_sdc.sh cluster "$constraints" "$work"
for corner in SLOW TYPICAL FAST; do
  scripts/flow_libs.sh cluster $corner "$core_views" > "$work/$corner.libs"
done

pids=()
for corner in slow typical fast; do
  upper=${corner^^}
  case $corner in slow) spef=SS ;; typical) spef=TT ;; fast) spef=FF ;; esac
  (
    env "${upper}_LIB_FILES=$(cat "$work/$upper.libs")" RESULTS_DIR="$cluster_results" DESIGN_NAME=mti_cluster \
      PLATFORM_DIR="$FLOW_HOME/platforms/asap7" ABSTRACT_CORNER=$corner ABSTRACT_SDC="$work/abstract_func.sdc" \
      ABSTRACT_SPEF="$signoff_dir/parasitics/$spef.spef" ABSTRACT_OUT="$work" ABSTRACT_TIMING_ONLY=1 \
      $HANDOFF_TIMER flow/core/abstract.tcl > "$work/abstract_$corner.log" 2>&1
    [[ -s $work/mti_cluster_$corner.lib ]]
  ) || { echo "handoff_views: the $corner session wrote no view (see $work/abstract_$corner.log)" >&2; exit 1; } &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1

CORE_RESULTS=$core_results CLUSTER_RESULTS=$cluster_results MTI_CONSTRAINTS=$constraints \
  CLUSTER_PARASITICS=$signoff_dir/parasitics CLUSTER_LIBERTY=$work scripts/collect_views.sh "$views"
