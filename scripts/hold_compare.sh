#!/usr/bin/env bash
# usage: HOLD_TIMER="COMMAND" scripts/hold_compare.sh LEVEL BUILD SIGNOFF_REPORT_DIR CONSTRAINTS OUT_DIR
# from the project root, where COMMAND runs an OpenROAD Tcl script with one
# thread and exits; LEVEL is core or cluster, BUILD the grade's build folder
# (build or build/1g0), SIGNOFF_REPORT_DIR sign-off's folder of that level
# (build/signoff/core and so on) and CONSTRAINTS the grade's constraints.
#
# The flow's last hold repair runs after routing, on sign-off's extraction
# of the layout with both corners loaded, and the final report extracts that
# layout again (6_final.spef). Sign-off extracts once more. This times the
# level's worst hold endpoints of sign-off's extraction (200 of each path
# group) in sign-off's parasitics with the fast corner alone, as sign-off
# times them, in the flow's final extraction with both corners loaded, each
# in a mode of its own, as the hold repair times it, and, for comparison only, in the router's
# estimate after global routing with the fast corner alone, each in a
# session of its own, and gives how much better the flow saw each than
# sign-off does.
#
# Every port is also timed, at FF for hold and at SS for setup, on sign-off's
# parasitics and on the flow's final extraction, each in a session of its own
# with the functional SDC's reference registers (scripts/port_timing.tcl).
#
#        scripts/hold_compare.sh --judge OUT_DIR MARGIN_PS [PORT_MARGIN_PS]
# judges a finished comparison: it fails unless the flow's final extraction
# was better than sign-off by no more than the flow's hold margin at every
# register and clock gate pin compared, and, with a port margin, by no more
# than that at every port's hold. The router's estimate and setup at the
# ports are not judged.
set -euo pipefail

if [[ ${1:-} == --judge ]]; then
  if (( $# != 3 && $# != 4 )) || [[ ! -s $2/compare.tsv ]]; then
    echo "hold_compare: --judge needs a finished comparison and a margin" >&2
    exit 1
  fi
  port_status=0
  if (( $# == 4 )); then
    awk -F'\t' -v margin="$4" 'NR > 1 {
        if ($5 == "untimed") next
        if ($3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/) { print "PORT HOLD MARGIN FAIL: unreadable line " NR ": " $0; bad = 1; exit 1 }
        n++; gap = $4 - $3
        if (gap > margin) { over++; if (over == 1 || gap > worst) { worst = gap; at = $1 } } }
      END {
        if (bad) exit 1
        if (n == 0) { print "PORT HOLD MARGIN FAIL: no port in the comparison"; exit 1 }
        if (over) { printf "PORT HOLD MARGIN FAIL: at %d of %d ports the flow'"'"'s final extraction read more hold slack than sign-off by more than the %s ps bound, most by %.2f ps at %s\n", over, n, margin, worst, at; exit 1 }
        printf "PORT HOLD MARGIN PASS: at all %d ports the flow'"'"'s final extraction read at most %s ps more hold slack than sign-off\n", n, margin }' \
      "$2/ports_FF.tsv" || port_status=1
    [[ -s $2/ports_FF.tsv ]] || { echo "PORT HOLD MARGIN FAIL: no port table in $2"; port_status=1; }
  fi
  awk -F'\t' -v margin="$3" 'NR > 1 && $1 ~ /\// {
      if ($2 !~ /^-?[0-9.]+$/ || $3 !~ /^-?[0-9.]+$/) { print "HOLD MARGIN FAIL: unreadable line " NR ": " $0; bad = 1; exit 1 }
      n++; gap = $3 - $2
      if (gap > margin) { over++; if (over == 1 || gap > worst) { worst = gap; at = $1 } } }
    END {
      if (bad) exit 1
      if (n == 0) { print "HOLD MARGIN FAIL: no register pin in the comparison"; exit 1 }
      if (over) { printf "HOLD MARGIN FAIL: at %d of %d pins the flow'"'"'s final extraction was better than sign-off by more than the %s ps margin, most by %.2f ps at %s\n", over, n, margin, worst, at; exit 1 }
      printf "HOLD MARGIN PASS: at all %d pins the flow'"'"'s final extraction was within the %s ps margin of sign-off\n", n, margin }' \
    "$2/compare.tsv" || exit 1
  exit $port_status
fi

if (( $# != 5 )); then
  sed -n '2,6p' "$0" >&2
  exit 1
fi
level=$1 build=$2 signoff_dir=$3 constraints=$4 out=$5
if [[ -z ${HOLD_TIMER:-} ]]; then
  echo "hold_compare: HOLD_TIMER is not set" >&2
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=$build/$level/results/asap7/$level/base
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
# the cells of one corner (FF or SS) and the macros' views of it
corner_libs() {
  local corner=$1 vt
  for vt in RVT LVT SLVT; do
    echo "$lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz" \
         "$lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" \
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  done
  echo "$lib_dir/fakeram_256x64.lib"
  if [[ $level == cluster ]]; then
    echo "$build/cluster/core_views/mti_core_$([[ $corner == FF ]] && echo fast || echo slow).lib"
  fi
}
read -r -a libs <<< "$(corner_libs FF | tr '\n' ' ')"
read -r -a slow_libs <<< "$(corner_libs SS | tr '\n' ' ')"
for file in "${libs[@]}" "${slow_libs[@]}" "$results/6_final.odb" "$results/5_1_grt.odb" "$results/6_final.spef" \
            "$signoff_dir/parasitics/FF.spef" "$signoff_dir/parasitics/SS.spef" "$constraints/${level}_func.sdc"; do
  if [[ ! -s $file ]]; then
    echo "hold_compare: $file is missing or empty" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
session() {
  local name=$1 db=$2 spef=$3 endpoints=$4 slow=${5:-}
  HOLD_DB=$db HOLD_SPEF=$spef HOLD_SDC=$constraints/${level}_func.sdc HOLD_LIBS="${libs[*]}" HOLD_SLOW_LIBS="$slow" \
    HOLD_OUT=$out/$name.tsv HOLD_ENDPOINTS=$endpoints \
    $HOLD_TIMER scripts/hold_compare.tcl > "$out/$name.log" 2>&1 \
    || { echo "hold_compare: the $name session failed (see $out/$name.log)" >&2; return 1; }
  grep -q "^hold compare: written" "$out/$name.log" \
    || { echo "hold_compare: the $name session wrote no table (see $out/$name.log)" >&2; return 1; }
}

# Every port of the level at FF (hold) and SS (setup), counted from the
# functional SDC's reference registers as sign-off counts
# (scripts/port_timing.tcl): on sign-off's parasitics, and on the flow's
# final extraction from the same registers, since each extraction would
# pick its own, whose reconvergence credit with a port's register differs.
port_session() {
  local name=$1 corner=$2 spef=$3 references=${4:-}
  local delay=$([[ $corner == FF ]] && echo min || echo max)
  PORT_LIBS="$(corner_libs $corner | tr '\n' ' ')" PORT_SDC=$constraints/${level}_func.sdc PORT_DELAY=$delay \
  PORT_OUT=$out/$name.tsv PORT_DB=$results/6_final.odb PORT_SPEF=$spef PORT_REFERENCES=$references \
    $HOLD_TIMER scripts/port_timing.tcl > "$out/$name.log" 2>&1 \
    && grep -q "^port timing: written" "$out/$name.log" \
    || { echo "hold_compare: the $name session failed (see $out/$name.log)" >&2; return 1; }
}

pids=()
session signoff "$results/6_final.odb" "$signoff_dir/parasitics/FF.spef" "" & pids+=($!)
port_session ports_signoff_FF FF "$signoff_dir/parasitics/FF.spef" & pids+=($!)
port_session ports_signoff_SS SS "$signoff_dir/parasitics/SS.spef" & pids+=($!)
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1
pids=()
session flow_final "$results/6_final.odb" "$results/6_final.spef" "$out/signoff.tsv" "${slow_libs[*]}" & pids+=($!)
session flow_grt "$results/5_1_grt.odb" global_route "$out/signoff.tsv" & pids+=($!)
port_session ports_flow_FF FF "$results/6_final.spef" "$out/ports_signoff_FF.tsv.references" & pids+=($!)
port_session ports_flow_SS SS "$results/6_final.spef" "$out/ports_signoff_SS.tsv.references" & pids+=($!)
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1

# port, direction, slack at sign-off and in the flow's final extraction, and
# the difference; FF is hold (judged), SS setup (for the record)
for corner in FF SS; do
  paste "$out/ports_signoff_$corner.tsv" <(cut -f3 "$out/ports_flow_$corner.tsv") | awk -F'\t' '
    BEGIN { OFS = "\t"; print "port", "direction", "signoff_ps", "flow_final_ps", "final_less_signoff_ps" }
    NR == 1 { next }
    $3 == "untimed" && $4 == "untimed" { print $1, $2, $3, $4, "untimed"; next }
    $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ { print "hold_compare: port " $1 " not timed in both extractions" > "/dev/stderr"; bad = 1; next }
    { print $1, $2, $3, $4, sprintf("%.2f", $4 - $3) }
    END { exit bad }' > "$out/ports_$corner.tsv"
  cmp -s <(cut -f1 "$out/ports_signoff_$corner.tsv") <(cut -f1 "$out/ports_flow_$corner.tsv") \
    || { echo "hold_compare: the two $corner port tables list other ports" >&2; exit 1; }
done

# endpoint, slack at sign-off, in the flow's final extraction and in the
# router's estimate, and the two differences
paste "$out/signoff.tsv" <(cut -f2 "$out/flow_final.tsv") <(cut -f2 "$out/flow_grt.tsv") | awk -F'\t' '
  BEGIN { OFS = "\t"; print "endpoint", "signoff_ps", "flow_final_ps", "flow_grt_ps", "final_less_signoff_ps", "grt_less_signoff_ps" }
  $3 !~ /^-?[0-9.]+$/ || $4 !~ /^-?[0-9.]+$/ { print "hold_compare: endpoint " $1 " not timed in every view" > "/dev/stderr"; bad = 1; next }
  { print $1, $2, $3, $4, sprintf("%.2f", $3 - $2), sprintf("%.2f", $4 - $2) }
  END { exit bad }' > "$out/compare.tsv"

# Registers and clock gates, whose hold the flow repairs, apart from ports.
for kind in pins ports; do
  awk -F'\t' -v kind=$kind 'NR > 1 && (kind == "pins") == ($1 ~ /\//) {
      if (n == 0 || $2 < worst) { worst = $2; at = $1 }
      if (n == 0 || $5 > final_gap) { final_gap = $5; final_at = $1 }
      if ($6 != "n/r" && (grt_n == 0 || $6 > grt_gap)) { grt_gap = $6; grt_at = $1 }
      if ($6 != "n/r") { grt_sum += $6; grt_n++ }
      final_sum += $5; n++ }
    END {
      what = kind == "pins" ? "register and clock gate pins" : "output ports"
      if (n == 0) { if (kind == "pins") { print "hold_compare: no pin compared" > "/dev/stderr"; exit 1 } else exit 0 }
      printf "%s compared: %d\n", what, n
      printf "  worst hold slack at sign-off: %.2f ps at %s\n", worst, at
      printf "  flow final extraction less sign-off: mean %+.2f ps, largest %+.2f ps at %s\n", final_sum / n, final_gap, final_at
      printf "  router estimate after global routing less sign-off, not judged: mean %+.2f ps, largest %+.2f ps at %s\n", (grt_n ? grt_sum / grt_n : 0), grt_gap, grt_at
    }' "$out/compare.tsv"
done > "$out/summary.txt"
for corner in FF SS; do
  for direction in output input; do
    awk -F'\t' -v corner=$corner -v direction=$direction 'NR > 1 && $2 == direction && $5 != "untimed" {
        if (n == 0 || $5 > high) { high = $5; high_at = $1 }
        if (n == 0 || $5 < low) { low = $5; low_at = $1 }
        if (n == 0 || $3 < worst) { worst = $3; worst_at = $1 }
        sum += $5; n++ }
      END {
        what = corner == "FF" ? "hold at FF" : "setup at SS, not judged"
        if (n == 0) { printf "%s ports, %s: none timed\n", direction, what; exit }
        printf "%s ports, %s: %d timed; worst at sign-off %.2f ps at %s\n", direction, what, n, worst, worst_at
        printf "  flow final extraction less sign-off: mean %+.2f ps, largest %+.2f ps at %s, least %+.2f ps at %s\n", sum / n, high, high_at, low, low_at
      }' "$out/ports_$corner.tsv"
  done
done >> "$out/summary.txt"
cat "$out/summary.txt"
