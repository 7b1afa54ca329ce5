#!/usr/bin/env bash
# usage: HOLD_TIMER="COMMAND" scripts/hold_compare.sh LEVEL BUILD SIGNOFF_REPORT_DIR CONSTRAINTS OUT_DIR
# from the project root, where COMMAND runs an OpenROAD Tcl script with one
# thread and exits; LEVEL is core or cluster, BUILD the grade's build folder
# (build or build/1g0), SIGNOFF_REPORT_DIR sign-off's folder of that level
# (build/signoff/core and so on) and CONSTRAINTS the grade's constraints.
#
# The flow's last hold repair runs after routing, on its own extraction of
# the layout, and the final report extracts that layout again
# (6_final.spef). Sign-off extracts once more. This times the level's worst
# hold endpoints of sign-off's extraction (200 of each path group) in
# sign-off's parasitics, in the flow's final extraction and, for comparison
# only, in the router's estimate after global routing, each in a session of
# its own with the fast corner alone, and gives how much better the flow saw
# each than sign-off does.
#
#        scripts/hold_compare.sh --judge OUT_DIR MARGIN_PS
# judges a finished comparison: it fails unless the flow's final extraction
# was better than sign-off by no more than the flow's hold margin at every
# register and clock gate pin compared. The router's estimate is not judged.
set -euo pipefail

if [[ ${1:-} == --judge ]]; then
  if (( $# != 3 )) || [[ ! -s $2/compare.tsv ]]; then
    echo "hold_compare: --judge needs a finished comparison and a margin" >&2
    exit 1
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
    "$2/compare.tsv"
  exit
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
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib")
if [[ $level == cluster ]]; then
  libs+=("$build/cluster/core_views/mti_core_fast.lib")
fi
for file in "${libs[@]}" "$results/6_final.odb" "$results/5_1_grt.odb" "$results/6_final.spef" \
            "$signoff_dir/parasitics/FF.spef" "$constraints/${level}_func.sdc"; do
  if [[ ! -s $file ]]; then
    echo "hold_compare: $file is missing or empty" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
session() {
  local name=$1 db=$2 spef=$3 endpoints=$4
  HOLD_DB=$db HOLD_SPEF=$spef HOLD_SDC=$constraints/${level}_func.sdc HOLD_LIBS="${libs[*]}" \
    HOLD_OUT=$out/$name.tsv HOLD_ENDPOINTS=$endpoints \
    $HOLD_TIMER scripts/hold_compare.tcl > "$out/$name.log" 2>&1 \
    || { echo "hold_compare: the $name session failed (see $out/$name.log)" >&2; return 1; }
  grep -q "^hold compare: written" "$out/$name.log" \
    || { echo "hold_compare: the $name session wrote no table (see $out/$name.log)" >&2; return 1; }
}

session signoff "$results/6_final.odb" "$signoff_dir/parasitics/FF.spef" ""
session flow_final "$results/6_final.odb" "$results/6_final.spef" "$out/signoff.tsv" &
final_pid=$!
session flow_grt "$results/5_1_grt.odb" global_route "$out/signoff.tsv" &
grt_pid=$!
wait $final_pid
wait $grt_pid

# endpoint, slack at sign-off, in the flow's final extraction and in the
# router's estimate, and the two differences
# A metal revision's router estimate is the base's, where a pin that the
# revision connects may be untimed (HOLD_GRT_OPTIONAL=1): it is then n/r in
# that column, which is not judged.
paste "$out/signoff.tsv" <(cut -f2 "$out/flow_final.tsv") <(cut -f2 "$out/flow_grt.tsv") | awk -F'\t' -v optional="${HOLD_GRT_OPTIONAL:-0}" '
  BEGIN { OFS = "\t"; print "endpoint", "signoff_ps", "flow_final_ps", "flow_grt_ps", "final_less_signoff_ps", "grt_less_signoff_ps" }
  $3 !~ /^-?[0-9.]+$/ || ($4 !~ /^-?[0-9.]+$/ && !optional) { print "hold_compare: endpoint " $1 " not timed in every view" > "/dev/stderr"; bad = 1; next }
  $4 !~ /^-?[0-9.]+$/ { print $1, $2, $3, "n/r", sprintf("%.2f", $3 - $2), "n/r"; next }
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
done | tee "$out/summary.txt"
