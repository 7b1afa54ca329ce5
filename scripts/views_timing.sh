#!/usr/bin/env bash
# usage: VIEWS_TIMER="COMMAND" scripts/views_timing.sh LEVEL VIEWS_DIR RESULTS SIGNOFF_DIR CORE_VIEWS CONSTRAINTS OUT_DIR
# from the project root, where COMMAND runs an OpenROAD Tcl script with one
# thread and exits; LEVEL is core or cluster, VIEWS_DIR the hand-off views,
# RESULTS the level's results folder of the layout they were written from,
# SIGNOFF_DIR sign-off's folder of that layout, CORE_VIEWS the core views that
# the cluster's flow read (unused for the core) and CONSTRAINTS the grade's.
#
# Times each port of the level's released Liberty views, slow for setup and
# fast for hold, with the cell as one instance (scripts/port_timing.tcl), and
# the same ports of the layout on sign-off's parasitics of that corner, in
# the functional mode that the views model and with the SDC that they were
# written from (the functional one without driving cells). In both, every
# outside delay counts from the layout's mean clock arrival at that corner,
# since a view has no register to refer to. A session on sign-off's
# parasitics with the SDC's own reference registers gives, for the record,
# the slack as sign-off counts it. Where the views come from another SPEF
# file than sign-off's (the flow's final extraction), the layout is timed on
# that one too, and the difference between the two at a port is added to its
# allowance; VIEWS_SOURCE (signoff or flow) names the one that they must
# come from. Tables and verdicts go to OUT_DIR/LEVEL.
#
#        scripts/views_timing.sh --judge OUT_DIR/LEVEL
# judges the tables again; and
#        scripts/views_timing.sh --view CORNER LIBERTY OUT_DIR/LEVEL
# times another Liberty file in place of the view at slow or fast (the
# fault case), into that folder's view table.
#
# The allowance is VIEWS_MODEL_PS (2.0 ps) for the Liberty model's own error:
# views written from the layout's extraction, timed so, differed from it by
# at most 1.24 ps at a port at either level (release record 1.6, K2). Inputs
# in VIEWS_UNMODELED ("rst_n presetn" at the cluster) are timed at setup by a
# set_max_delay -ignore_clock_latency, which a Liberty view does not carry:
# their setup is listed, not judged; their hold is judged.
set -euo pipefail

model_ps=${VIEWS_MODEL_PS:-2.0}

judge() {
  local dir=$1
  [[ -s $dir/settings.txt ]] || { echo "VIEWS TIMING FAIL: no settings in $dir" >&2; return 1; }
  python3 - "$dir" "$model_ps" <<'PYTHON'
import os, sys
folder, model = sys.argv[1], float(sys.argv[2])
settings = dict(line.rstrip("\n").split("\t", 1) for line in open(os.path.join(folder, "settings.txt")) if "\t" in line)
unmodeled = set(settings.get("unmodeled", "").split())
source_is_signoff = settings.get("source") == "signoff"

def table(name):
    path = os.path.join(folder, name)
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f"VIEWS TIMING FAIL: {path} is missing or empty")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "slack_ps"]:
            sys.exit(f"VIEWS TIMING FAIL: {path} has the header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("input", "output"):
                sys.exit(f"VIEWS TIMING FAIL: {path} line {number} is unreadable: {line.strip()}")
            value = fields[2]
            if value != "untimed":
                try:
                    value = float(value)
                except ValueError:
                    sys.exit(f"VIEWS TIMING FAIL: {path} line {number} is unreadable: {line.strip()}")
            rows[fields[0]] = (fields[1], value)
    return rows

failed = 0
report = []
for corner, delay in (("slow", "setup"), ("fast", "hold")):
    reference = table(f"{corner}_signoff_reference.tsv")
    signoff = table(f"{corner}_signoff_mean.tsv")
    source = signoff if source_is_signoff else table(f"{corner}_source_mean.tsv")
    view = table(f"{corner}_view.tsv")
    ports = set(signoff) | set(view) | set(source) | set(reference)
    lines = ["port\tdirection\tsignoff_reference_ps\tsignoff_mean_ps\tsource_mean_ps\tview_ps\tview_less_signoff_ps\tallowance_ps\tverdict"]
    judged = over = untimed = listed = 0
    worst = None
    for port in sorted(ports):
        missing = [name for name, rows in (("sign-off", signoff), ("view", view), ("source", source), ("reference", reference)) if port not in rows]
        if missing:
            lines.append(f"{port}\t?\t\t\t\t\t\t\tFAIL: not in the {', '.join(missing)} table")
            failed += 1
            over += 1
            continue
        direction = signoff[port][0]
        values = [reference[port][1], signoff[port][1], source[port][1], view[port][1]]
        shown = ["untimed" if v == "untimed" else f"{v:.2f}" for v in values]
        if all(v == "untimed" for v in values[1:]):
            lines.append("\t".join([port, direction] + shown + ["", "", "untimed in every session"]))
            untimed += 1
            continue
        if "untimed" in values[1:]:
            lines.append("\t".join([port, direction] + shown + ["", "", "FAIL: timed in some sessions only"]))
            failed += 1
            over += 1
            continue
        gap = values[3] - values[1]
        allowance = model + abs(values[2] - values[1])
        if delay == "setup" and port in unmodeled:
            lines.append("\t".join([port, direction] + shown + [f"{gap:+.2f}", "", "listed: set_max_delay -ignore_clock_latency, not in a Liberty view"]))
            listed += 1
            continue
        judged += 1
        verdict = "pass"
        if abs(gap) > allowance:
            verdict = "FAIL"
            over += 1
            failed += 1
        if worst is None or abs(gap) - allowance > worst[0]:
            worst = (abs(gap) - allowance, port, gap, allowance)
        lines.append("\t".join([port, direction] + shown + [f"{gap:+.2f}", f"{allowance:.2f}", verdict]))
    with open(os.path.join(folder, f"{corner}_compare.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if judged == 0:
        sys.exit(f"VIEWS TIMING FAIL: no port judged at {corner}")
    report.append(f"{settings.get('level')} {corner} ({delay}): {judged} ports judged, {over} beyond their allowance, "
                  f"{listed} listed, {untimed} untimed everywhere; closest to its allowance {worst[1]}, "
                  f"view less sign-off {worst[2]:+.2f} ps against {worst[3]:.2f} ps")
for line in report:
    print(line)
verdict = "FAIL" if failed else "PASS"
source = "sign-off's extraction" if source_is_signoff else "the flow's extraction"
print(f"VIEWS TIMING {verdict}: {settings.get('level')}'s views, written from {source}, "
      f"{'beyond' if failed else 'within'} their allowance of sign-off at {'some' if failed else 'every'} judged port")
sys.exit(1 if failed else 0)
PYTHON
}

session() {
  local dir=$1 name=$2 corner=$3 delay=$4 db=$5 spef=$6 view=$7 means=$8
  local libs
  libs=$(cat "$dir/${corner^^}.libs")
  [[ -n $view ]] && libs="$(cat "$dir/${corner^^}_cells.libs") $view"
  PORT_LIBS="$libs" PORT_SDC=$dir/abstract_func.sdc PORT_DELAY=$delay PORT_OUT=$dir/${corner}_$name.tsv \
  PORT_DB=$db PORT_SPEF=$spef PORT_VIEW=$([[ -n $view ]] && echo "mti_$(cat "$dir/level.txt")") PORT_MEANS=$means \
    $VIEWS_TIMER scripts/port_timing.tcl > "$dir/${corner}_$name.log" 2>&1 \
    && grep -q "^port timing: written" "$dir/${corner}_$name.log" \
    || { echo "views_timing: the $corner $name session failed (see $dir/${corner}_$name.log)" >&2; return 1; }
}

if [[ ${1:-} == --judge ]]; then
  (( $# == 2 )) || { echo "views_timing: --judge takes one folder" >&2; exit 1; }
  judge "$2"
  exit
fi
if [[ ${1:-} == --view ]]; then
  (( $# == 4 )) || { echo "views_timing: --view takes a corner, a Liberty file and a folder" >&2; exit 1; }
  [[ -n ${VIEWS_TIMER:-} ]] || { echo "views_timing: VIEWS_TIMER is not set" >&2; exit 1; }
  corner=$2 dir=$4
  case $corner in slow) delay=max ;; fast) delay=min ;; *) echo "views_timing: no corner '$corner'" >&2; exit 1 ;; esac
  session "$dir" view "$corner" $delay "" "" "$(realpath "$3")" "$dir/${corner}_signoff_reference.tsv.means"
  exit
fi

if (( $# != 7 )); then
  sed -n '2,7p' "$0" >&2
  exit 1
fi
level=$1 views=$2 results=$3 signoff_dir=$4 core_views=$5 constraints=$6 out=$7
[[ -n ${VIEWS_TIMER:-} ]] || { echo "views_timing: VIEWS_TIMER is not set" >&2; exit 1; }
[[ $level == core || $level == cluster ]] || { echo "views_timing: no level '$level'" >&2; exit 1; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
design=mti_$level
for file in "$views/${design}_slow.lib" "$views/${design}_fast.lib" "$views/${design}_slow.spef" \
            "$results/6_final.odb" "$results/6_final.spef" "$signoff_dir/parasitics/SS.spef" "$signoff_dir/parasitics/FF.spef"; do
  [[ -s $file ]] || { echo "views_timing: $file is missing or empty" >&2; exit 1; }
done

dir=$out/$level
rm -rf "$dir"
mkdir -p "$dir"
echo "$level" > "$dir/level.txt"

# THE EXTRACTION THE VIEWS COME FROM: sign-off's, or the flow's final one
if cmp -s "$views/${design}_slow.spef" "$signoff_dir/parasitics/SS.spef"; then
  source=signoff
elif cmp -s "$views/${design}_slow.spef" "$results/6_final.spef"; then
  source=flow
else
  echo "views_timing: $views/${design}_slow.spef is neither sign-off's extraction nor the flow's final one" >&2
  exit 1
fi
# VIEWS_SOURCE names the extraction that the level's views must come from
if [[ -n ${VIEWS_SOURCE:-} && $source != "$VIEWS_SOURCE" ]]; then
  echo "VIEWS TIMING FAIL: $level's views come from the $source extraction, not the $VIEWS_SOURCE one" | tee "$dir/summary.txt"
  exit 1
fi
unmodeled=${VIEWS_UNMODELED:-}
printf 'level\t%s\nsource\t%s\nunmodeled\t%s\nviews\t%s\nresults\t%s\nsignoff\t%s\n' \
  "$level" "$source" "$unmodeled" "$views" "$results" "$signoff_dir" > "$dir/settings.txt"

# LIBRARIES, as the level's flow lists them; a view session reads the cells
# without the core views
for corner in SLOW FAST; do
  scripts/flow_libs.sh $level $corner "$core_views" > "$dir/$corner.libs"
  tr ' ' '\n' < "$dir/$corner.libs" | grep -v '/mti_core_[a-z]*\.lib$' | tr '\n' ' ' > "$dir/${corner}_cells.libs"
done

# THE VIEWS' SDC: the functional one without driving cells
scripts/abstract_sdc.sh $level "$constraints" "$dir"

# SESSIONS: the reference-counted ones first, which give the means
pids=()
session "$dir" signoff_reference slow max "$results/6_final.odb" "$signoff_dir/parasitics/SS.spef" "" "" & pids+=($!)
session "$dir" signoff_reference fast min "$results/6_final.odb" "$signoff_dir/parasitics/FF.spef" "" "" & pids+=($!)
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1
pids=()
for corner in slow fast; do
  delay=$([[ $corner == slow ]] && echo max || echo min)
  spef=$signoff_dir/parasitics/$([[ $corner == slow ]] && echo SS || echo FF).spef
  means=$dir/${corner}_signoff_reference.tsv.means
  session "$dir" signoff_mean $corner $delay "$results/6_final.odb" "$spef" "" "$means" & pids+=($!)
  if [[ $source == flow ]]; then
    session "$dir" source_mean $corner $delay "$results/6_final.odb" "$results/6_final.spef" "" "$means" & pids+=($!)
  fi
  session "$dir" view $corner $delay "" "" "$(realpath "$views/${design}_$corner.lib")" "$means" & pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
(( status == 0 )) || exit 1

judge "$dir" | tee "$dir/summary.txt"
