#!/usr/bin/env bash
# usage: REF_TIMER="COMMAND" scripts/reference_offsets.sh LEVEL RESULTS CORE_VIEWS CONSTRAINTS OUT_DIR [SESSIONS]
# from the project root, where COMMAND runs an OpenROAD Tcl script with one
# thread and exits; LEVEL is core or cluster, RESULTS the level's results
# folder, CORE_VIEWS the core views that the cluster's flow read (unused for
# the core), CONSTRAINTS the grade's constraints and SESSIONS the sessions to
# probe (default: all of the level's: hold_repair and abstract, and at the
# cluster clock_balance and port_pads).
#
# Each flow session that reads the SDC is probed on the database it was
# given: its reference register for the port budgets as picked with the SDC
# read before any parasitics, as picked with its parasitics loaded first,
# and how far each lies from the wired mean clock arrival at each of its
# corners (scripts/reference_offsets.tcl). The column reads_first says which
# order the session keeps; every session reads the parasitics first since
# base 1.7, and a routed session's are sign-off's extraction, as the flow
# runs it. The tables go to OUT_DIR/LEVEL.tsv.
set -euo pipefail

if (( $# < 5 )); then
  sed -n '2,8p' "$0" >&2
  exit 1
fi
level=$1 results=$2 core_views=$3 constraints=$4 out=$5
sessions=${6:-}
if [[ -z ${REF_TIMER:-} ]]; then
  echo "reference_offsets: REF_TIMER is not set" >&2
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef_dir=$FLOW_HOME/platforms/asap7/lef
case $level in
  core) all="hold_repair abstract_slow abstract_typical abstract_fast" ;;
  cluster) all="clock_balance port_pads hold_repair abstract_slow abstract_typical abstract_fast" ;;
  *) echo "reference_offsets: no level '$level'" >&2; exit 1 ;;
esac
sessions=${sessions:-$all}

mkdir -p "$out"
work=$out/$level
rm -rf "$work"
mkdir -p "$work"

# LIBRARIES, as the level's flow lists them
for corner in SLOW TYPICAL FAST; do
  scripts/flow_libs.sh $level $corner "$core_views" > "$work/$corner.libs"
done

# THE SDC THE ABSTRACT READS: the functional one without driving cells
scripts/abstract_sdc.sh $level "$constraints" "$work"

probe() {
  local session=$1 corners db sdc spef order
  case $session in
    clock_balance) corners=slow; db=5_route_unbalanced.odb; spef=extract; sdc=$constraints/${level}_flow.sdc; order=parasitics ;;
    port_pads) corners=slow; db=5_route_unpadded.odb; spef=extract; sdc=$constraints/${level}_flow.sdc; order=parasitics ;;
    hold_repair) corners="slow fast"; db=5_route_before_hold.odb; spef=extract; sdc=$constraints/${level}_flow.sdc; order=parasitics ;;
    abstract_*) corners=${session#abstract_}; db=6_final.odb; spef=$results/6_final.spef; sdc=$work/abstract_func.sdc; order=parasitics ;;
    *) echo "reference_offsets: no session '$session'" >&2; return 1 ;;
  esac
  for file in "$results/$db" "$sdc" $([[ $spef == extract ]] || echo "$spef"); do
    [[ -s $file ]] || { echo "reference_offsets: $file is missing or empty" >&2; return 1; }
  done
  REF_SESSION=$session REF_CORNERS="$corners" REF_LIBS_slow="$(cat "$work/SLOW.libs")" \
  REF_LIBS_typical="$(cat "$work/TYPICAL.libs")" REF_LIBS_fast="$(cat "$work/FAST.libs")" \
  REF_DB=$results/$db REF_SDC=$sdc REF_SPEF=$spef REF_ORDER=$order RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
  PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TECH_LEF=$lef_dir/asap7_tech_1x_201209.lef \
  SC_LEF="$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" \
  ADDITIONAL_LEFS="$lef_dir/fakeram_256x64.lef $([[ $level == cluster ]] && echo "$core_views/mti_core.lef")" \
  REF_OUT=$work/$session.tsv CORE_CLOCK=$core_views/mti_core_slow_clock.tsv MTI_CONSTRAINTS=$constraints \
    $REF_TIMER scripts/reference_offsets.tcl > "$work/$session.log" 2>&1 \
    && grep -q "^reference offsets: written" "$work/$session.log" \
    || { echo "reference_offsets: the $session session failed (see $work/$session.log)" >&2; return 1; }
  rm -f "$work/$session.tsv.spef"
}

pids=()
for session in $sessions; do
  probe "$session" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1

first=1
for session in $sessions; do
  if (( first )); then sed "1s/^/level\t/; 2,\$s/^/$level\t/" "$work/$session.tsv"; first=0
  else tail -n +2 "$work/$session.tsv" | sed "s/^/$level\t/"; fi
done > "$out/$level.tsv"
column -t -s $'\t' "$out/$level.tsv"
