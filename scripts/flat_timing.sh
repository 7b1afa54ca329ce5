#!/usr/bin/env bash
# usage: FLAT_TIMER="COMMAND" scripts/flat_timing.sh [--core DIR] [--cluster DIR] [--cluster-spef FILE] [--constraints DIR] [--doc FILE] [OUT_DIR]
# from the project root, where COMMAND runs an OpenROAD Tcl script with one thread and exits.
# DIR are the build folders of the two levels (build/core and build/cluster); with --doc the
# timing summary is copied to FILE as well. --constraints names the folder of
# the speed grade's constraints (default constraints, the 937.5 MHz grade).
# --cluster-spef names the cluster's parasitics: sign-off's extraction, once
# sign-off has run (default: the flow's final extraction). The core's are
# the copy that the cluster was built on.
set -euo pipefail

invocation="scripts/flat_timing.sh $*"
core_build=build/core
cluster_build=build/cluster
constraints=constraints
cluster_spef=
doc=
while (( $# )); do
  case $1 in
    --core) core_build=$2; shift 2 ;;
    --cluster) cluster_build=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --cluster-spef) cluster_spef=$2; shift 2 ;;
    --doc) doc=$2; shift 2 ;;
    -*) echo "flat_timing: unknown option $1" >&2; exit 1 ;;
    *) break ;;
  esac
done
out=${1:-build/flat}

if [[ -z ${FLAT_TIMER:-} ]]; then
  echo "flat_timing: FLAT_TIMER is not set" >&2
  exit 1
fi

# LAYOUTS
# The core's netlist and parasitics are the copies that the cluster was
# built on.
cluster_results=$cluster_build/results/asap7/cluster/base
cluster_logs=$cluster_build/logs/asap7/cluster/base
core_results=$core_build/results/asap7/core/base
core_logs=$core_build/logs/asap7/core/base
export FLAT_CLUSTER_NETLIST=$cluster_results/6_final.v
export FLAT_CLUSTER_SPEF=${cluster_spef:-$cluster_results/6_final.spef}
export FLAT_CORE_NETLIST=$cluster_build/core_views/mti_core.v
export FLAT_CORE_SPEF=$cluster_build/core_views/mti_core.spef
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_CONSTRAINTS=$constraints
clk_period=$(awk '/^create_clock -name clk / { for (i = 1; i < NF; i++) if ($i == "-period") print $(i + 1) }' \
  "$constraints/cluster_func.sdc")
if [[ -z $clk_period ]]; then
  echo "flat_timing: no clk period in $constraints/cluster_func.sdc" >&2
  exit 1
fi
if [[ ! -s $constraints/cluster_func.sdc || ! -s $constraints/core_func.sdc ]]; then
  echo "flat_timing: no constraints in $constraints" >&2
  exit 1
fi
layouts=("$FLAT_CLUSTER_NETLIST" "$FLAT_CLUSTER_SPEF" "$FLAT_CORE_NETLIST" "$FLAT_CORE_SPEF")

for file in "${layouts[@]}"; do
  if [[ ! -s $file ]]; then
    echo "flat_timing: $file is missing or empty" >&2
    exit 1
  fi
done

# LAYOUT COMMIT
# The newest commit, no later than the core's first stamped stage, whose
# files match every source that the core's stamps record and the two
# constraint files that the cluster's flow copies into its build.
stamped_sources() {
  cat "$core_build"/stamps/*.sum 2>/dev/null | awk '$2 !~ /^build\// { print $1, $2 }' | sort -u
}

cluster_copies() {
  local flow_sdc=$cluster_results/1_2_yosys.sdc abstract_sdc=$cluster_build/abstract_func.sdc
  [[ -s $flow_sdc && -s $abstract_sdc ]] || return 1
  echo "$(sha256sum < "$flow_sdc" | cut -d' ' -f1) $constraints/cluster_flow.sdc"
  echo "$(sha256sum < "$abstract_sdc" | cut -d' ' -f1) $constraints/cluster_func.sdc!abstract"
}

# The abstract's SDC is the functional SDC without its driving cells.
committed_hash() {
  local commit=$1 path=${2%!abstract}
  if [[ $2 == *'!abstract' ]]; then
    git show "$commit:$path" 2>/dev/null | grep -v set_driving_cell | sha256sum | cut -d' ' -f1
  else
    git show "$commit:$path" 2>/dev/null | sha256sum | cut -d' ' -f1
  fi
}

layout_commit() {
  local sources copies oldest commit time hash path matched
  sources=$(stamped_sources)
  if [[ -z $sources ]]; then
    echo "unknown: no stamps in $core_build/stamps"
    return
  fi
  if ! copies=$(cluster_copies); then
    echo "unknown: the cluster's build holds no copies of its constraints"
    return
  fi
  oldest=$(stat -c %Y "$core_build"/stamps/*.sum | sort -n | head -1)
  while read -r commit time; do
    (( time <= oldest )) || continue
    matched=1
    while read -r hash path; do
      if [[ $(committed_hash "$commit" "$path") != "$hash" ]]; then
        matched=0
        break
      fi
    done <<< "$sources"$'\n'"$copies"
    if (( matched )); then
      git log -1 --format='%h (%s)' "$commit"
      return
    fi
  done < <(git log -100 --format='%H %ct' HEAD)
  echo "none: the stamped sources match none of the last 100 commits, so the layouts were built from uncommitted files"
}
commit=$(layout_commit)

# The cluster must have been built on the core whose logs are read.
same_core=yes
if ! cmp -s "$FLAT_CORE_NETLIST" "$core_results/mti_core.v"; then
  same_core=no
fi

# SESSIONS
# One mode and one corner a session, four at a time, one thread each.
sessions="func_SS func_FF shift_SS shift_FF"
mkdir -p "$out"
rm -f "$out/summary.txt" "$out/neighbour_paths.rst" "$out/timing_summary.rst"
run_session() {
  local mode=${1%_*} corner=${1#*_}
  local dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  if FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir \
     $FLAT_TIMER scripts/flat_timing.tcl > "$dir/session.log" 2>&1; then
    touch "$dir/finished"
  fi
}
export -f run_session
export out FLAT_TIMER
started=$(date +%s)
printf '%s\n' $sessions | xargs -P 4 -I{} bash -c 'run_session {}'
elapsed=$(( $(date +%s) - started ))

failures=()
for session in $sessions; do
  for file in finished figures.tsv neighbours.tsv abutment.tsv stray_paths.tsv; do
    if [[ ! -e $out/$session/$file ]]; then
      failures+=("session $session did not finish: no $file (see $out/$session/session.log)")
      break
    fi
  done
done
if (( ${#failures[@]} )); then
  printf 'flat_timing: %s\n' "${failures[@]}" >&2
  exit 1
fi

# FIGURES
# figure SESSION KEY [NAME]: the value of a line "KEY VALUE" or "KEY NAME VALUE".
figure() {
  awk -F'\t' -v key="$2" -v name="${3:-}" '
      $1 == key && ((name == "" && NF == 2) || (name != "" && NF == 3 && $2 == name)) { print $NF; found = 1 }
      END { exit !found }' "$out/$1/figures.tsv" \
    || { echo "flat_timing: no figure $2 $3 in $out/$1/figures.tsv" >&2; exit 1; }
}

negative() {
  awk -v value="$1" 'BEGIN { exit !(value < 0) }'
}

signed() {
  awk -v value="$1" 'BEGIN { printf "%+.1f", value }'
}

for session in $sessions; do
  for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps registers insertion_ps skew_ps tap_spread_ps \
             stray_core_paths abutment_pairs fabric_input_late_ps fabric_input_early_ps \
             fabric_output_crpr_ps fabric_output_crpr_port \
             port_pins_ok port_pins_over port_pins_negative port_pins_unused port_pins_untimed \
             budget_margin_ps budget_margin_pin sram_clock_pins sram_late_min_ps sram_late_max_ps \
             skew_with_srams_ps; do
    figure $session $key > /dev/null
  done
  for level in core cluster; do
    for key in hold_buffers hold_area_um2 cell_area_um2; do
      figure $session $key $level > /dev/null
    done
  done
  for core in u_core0 u_core1 u_core2 u_core3 u_core4 u_core5 u_core6 u_core7; do
    figure $session tap_ps $core > /dev/null
  done
  if (( $(wc -l < "$out/$session/neighbours.tsv") != 44 )); then
    failures+=("$session: $(wc -l < "$out/$session/neighbours.tsv") neighbour rows, not 44")
  fi
  if (( $(wc -l < "$out/$session/abutment.tsv") != 79 )); then
    failures+=("$session: $(wc -l < "$out/$session/abutment.tsv") abutment rows, not 78 and a header")
  fi
done

# NEIGHBOUR PATHS
# neighbour SESSION LINK SIDE: the worst slack of a link.
neighbour() {
  awk -F'\t' -v link="$2" -v side="$3" '$2 == link && $3 == side { print $4 }' "$out/$1/neighbours.tsv"
}

# worst_neighbour SESSION SIDE [CLASS]: the row of the worst slack.
worst_neighbour() {
  awk -F'\t' -v side="$2" -v class="${3:-}" '$3 == side && (class == "" || $1 == class) &&
      (row == "" || $4 + 0 < worst) { worst = $4 + 0; row = $0 } END { print row }' "$out/$1/neighbours.tsv"
}

for session in $sessions; do
  if awk -F'\t' '$4 + 0 < 0 { found = 1 } END { exit !found }' "$out/$session/neighbours.tsv"; then
    failures+=("$session: a neighbour path has negative slack")
  fi
  if [[ $(figure $session stray_core_paths) != 0 ]]; then
    failures+=("$session: paths between cores that are not row neighbours (see $out/$session/stray_paths.tsv)")
  fi
  for key in setup_wns_ps hold_wns_ps; do
    if negative "$(figure $session $key)"; then
      failures+=("$session: $key $(figure $session $key)")
    fi
  done
  for key in port_pins_over port_pins_negative port_pins_untimed; do
    if [[ $(figure $session $key) != 0 ]]; then
      failures+=("$session: $key $(figure $session $key) (see $out/$session/budgets.tsv)")
    fi
  done
done

# HOLD BUFFERS
# Buffers named hold<N> in the final netlist of each level, trusted only
# while they are no more than the repair logs of that level report inserted.
inserted() {
  local logs=$1 count pads
  compgen -G "$logs/*.log" > /dev/null || return 1
  count=$(grep -ho 'Inserted [0-9]* hold buffers' "$logs"/*.log | awk '{ sum += $2 } END { print sum + 0 }')
  # and the port budget pads of the cluster's last routing stage
  pads=$(grep -hoP 'core outputs timed, \K[0-9]+(?= pads)' "$logs"/*.log | awk '{ sum += $1 } END { print sum + 0 }')
  echo $(( count + pads ))
}

declare -A logged share
for level in core cluster; do
  logs=$core_logs
  [[ $level == cluster ]] && logs=$cluster_logs
  named=$(figure func_SS hold_buffers $level)
  share[$level]=$(awk -v hold="$(figure func_SS hold_area_um2 $level)" -v area="$(figure func_SS cell_area_um2 $level)" \
    'BEGIN { printf "%.2f", 100 * hold / area }')
  if ! logged[$level]=$(inserted "$logs"); then
    logged[$level]="no logs"
    failures+=("$level hold buffers: no repair logs in $logs")
  elif [[ $level == core && $same_core == no ]]; then
    failures+=("core hold buffers: $FLAT_CORE_NETLIST is not $core_results/mti_core.v, so the logs in $logs are of another core")
  elif (( named > logged[$level] )); then
    failures+=("$level hold buffers: $named named hold<N>, but the repair logs in $logs report ${logged[$level]} inserted")
  fi
  if ! awk -v share="${share[$level]}" 'BEGIN { exit !(share < 8) }'; then
    failures+=("$level hold buffers: ${share[$level]}% of the cell area, not under 8%")
  fi
done

# ABUTMENT
# Bounds on the east cluster's clk port arrival less the west cluster's, one
# per kind of port pair. A word launched in the west meets setup above its
# bound and hold below it; a credit launched in the east turns both round.
# Fields: kind, bound (east less west), output, input, launch clock, at
# output, capture clock, needed at input.
abutment_bounds() {
  awk -F'\t' 'NR == 1 { next }
    function keep(kind, bound, lower, launch, at, capture, need) {
      if (!(kind in best) || (lower && bound > best[kind]) || (!lower && bound < best[kind])) {
        best[kind] = bound
        row[kind] = sprintf("%s\t%.1f\t%s\t%s\t%s\t%s\t%s\t%s", kind, bound, $1, $2, launch, at, capture, need)
      }
    }
    $3 == "west" { keep("data_setup", $8, 1, $4, $5, $6, $7); keep("data_hold", $13, 0, $9, $10, $11, $12) }
    $3 == "east" { keep("credit_setup", -$8, 0, $4, $5, $6, $7); keep("credit_hold", -$13, 1, $9, $10, $11, $12) }
    END { print row["data_setup"]; print row["data_hold"]; print row["credit_setup"]; print row["credit_hold"] }' \
    "$out/$1/abutment.tsv"
}

bound() {
  abutment_bounds $1 | awk -F'\t' -v kind="$2" '$1 == kind { print $2 }'
}

lowest=$(for session in func_SS func_FF; do bound $session data_setup; bound $session credit_hold; done | sort -g | tail -1)
highest=$(for session in func_SS func_FF; do bound $session data_hold; bound $session credit_setup; done | sort -g | head -1)
if [[ -z $lowest || -z $highest ]]; then
  echo "flat_timing: no abutment bounds in $out/func_*/abutment.tsv" >&2
  exit 1
fi
tolerance=$(awk -v low="$lowest" -v high="$highest" 'BEGIN { printf "%.1f", (-low < high) ? -low : high }')
if ! awk -v low="$lowest" -v high="$highest" 'BEGIN { exit !(low <= 0 && high >= 0) }'; then
  failures+=("abutment: equal clock arrivals at two abutting clusters miss an edge (window $lowest to $highest ps)")
fi

# SUMMARY
rule() {
  local widths=("$@") line="" width
  for width in "${widths[@]}"; do
    line+="$(printf '%*s' "$width" '' | tr ' ' '=')  "
  done
  echo "${line%  }"
}

row() {
  local format=$1
  shift
  printf "$format\n" "$@" | sed 's/ *$//'
}

summary=$out/timing_summary.rst
{
  echo ".. Generated by scripts/flat_timing.sh (make timing-summary) from the routed layouts; edit the"
  echo "   scripts, not this file."
  echo
  echo "Timing summary of the neighbour paths"
  echo "====================================="
  echo
  echo "This file is generated by \`\`make timing-summary\`\` (scripts/flat_timing.sh and"
  echo "scripts/flat_timing.tcl) from flat timing of the routed cluster with all eight"
  echo "placements of the routed core."
  echo "Every session reads both levels' netlists and extracted parasitics, the"
  echo "cluster's constraints of its mode with propagated clocks, 5% OCV, and 32 ps"
  echo "setup and 8 ps hold uncertainty."
  if [[ -n $cluster_spef ]]; then
    echo "The cluster's parasitics are sign-off's extraction, the core's the flow's"
    echo "(the copy that the cluster was built on)."
  else
    echo "The parasitics of both levels are the flow's final extraction."
  fi
  echo "The constraints are those of \`\`$constraints\`\`, with a \`\`clk\`\` period of ${clk_period} ps in the"
  echo "functional mode."
  echo "The SRAM has a typical-only model, derated by 10%, so paths through it are"
  echo "estimates."
  echo
  echo "Layouts and run"
  echo "---------------"
  echo
  echo "Commit that built the layouts: $commit." | fold -s -w 78 | sed 's/ *$//'
  echo "The run was \`\`$invocation\`\` on $(date -u '+%Y-%m-%d %H:%M') UTC."
  echo "Its four sessions (two modes at SS and FF) ran at once with one thread each"
  echo "and took ${elapsed} s."
  echo
  width=$(printf '%s\n' file "${layouts[@]}" | awk '{ if (length($0) > width) width = length($0) } END { print width }')
  rule "$width" 16 16
  row "%-${width}s  %-16s  %-16s" file sha256 written
  rule "$width" 16 16
  for file in "${layouts[@]}"; do
    row "%-${width}s  %-16s  %-16s" "$file" "$(sha256sum "$file" | cut -c1-16)" "$(date -u -r "$file" '+%Y-%m-%d %H:%M')"
  done
  rule "$width" 16 16
  echo
  echo "Flat timing"
  echo "-----------"
  echo
  rule 5 6 9 9 8 8
  row '%-5s  %-6s  %9s  %9s  %8s  %8s' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
  rule 5 6 9 9 8 8
  for session in $sessions; do
    row '%-5s  %-6s  %9s  %9s  %8s  %8s' "${session%_*}" "${session#*_}" \
      "$(signed "$(figure $session setup_wns_ps)")" "$(figure $session setup_tns_ps)" \
      "$(signed "$(figure $session hold_wns_ps)")" "$(figure $session hold_tns_ps)"
  done
  rule 5 6 9 9 8 8
  echo
  echo "Slack is in ps."
  over=0
  for session in $sessions; do
    over=$(( over + $(figure $session port_pins_over) + $(figure $session port_pins_negative) ))
  done
  smallest=$(for session in $sessions; do
    printf '%s\t%s\t%s\n' "$(figure $session budget_margin_ps)" "$session" "$(figure $session budget_margin_pin)"
  done | sort -g | head -1)
  echo "Of the core port pins of all eight placements, $(figure func_SS port_pins_ok) are timed in every"
  echo "session and $(figure func_SS port_pins_unused) are unused (tied or unloaded); $over pin results lie outside"
  echo "their budget (*Core port budgets* in the specification) over the four sessions."
  echo "The smallest margin to a budget is $(signed "$(cut -f1 <<< "$smallest")") ps, at \`\`$(cut -f3 <<< "$smallest")\`\` in the"
  echo "$(cut -f2 <<< "$smallest" | sed 's/_/ mode at /') session."
  echo "An output's hold share is read at the core's pin, where the timer carries"
  echo "the requirement back from the loads outside."
  echo
  echo "Neighbour paths"
  echo "---------------"
  echo
  echo "Each row gives the worst path between the registers of two regions in the"
  echo "functional mode: a core, or the spine with the rest of the cluster's own"
  echo "flops."
  echo "Only paths from a register's clock pin to a register's data pin or a clock"
  echo "gate's enable count, so both ends of every path hang off different taps of"
  echo "the tree."
  echo "A cascade link is timed both ways, words east and credits west; cores 3 and"
  echo "7 send their cascade to the merge, which makes it a core to spine path."
  echo
  rule 20 8 8 8 8
  row '%-20s  %8s  %8s  %8s  %8s' link "setup SS" "hold SS" "setup FF" "hold FF"
  rule 20 8 8 8 8
  for class in cascade core_to_spine spine_to_core; do
    awk -F'\t' -v class="$class" '$1 == class && $3 == "setup" { print $2 }' "$out/func_SS/neighbours.tsv" |
    while read -r link; do
      row '%-20s  %8s  %8s  %8s  %8s' "$link" \
        "$(signed "$(neighbour func_SS "$link" setup)")" "$(signed "$(neighbour func_SS "$link" hold)")" \
        "$(signed "$(neighbour func_FF "$link" setup)")" "$(signed "$(neighbour func_FF "$link" hold)")"
    done
  done
  rule 20 8 8 8 8
  echo
  echo "The worst hold path of each kind at FF, with the clock arrival at its"
  echo "launching and capturing register (ps):"
  echo
  rule 13 7 6 7 56
  row '%-13s  %7s  %6s  %7s  %s' kind slack launch capture "launching and capturing register"
  rule 13 7 6 7 56
  for class in cascade core_to_spine spine_to_core; do
    IFS=$'\t' read -r _ _ _ slack start end launch capture <<< "$(worst_neighbour func_FF hold $class)"
    row '%-13s  %7s  %6s  %7s  %s' "${class//_/ }" "$(signed "$slack")" "$launch" "$capture" "\`\`${start%/*}\`\`"
    row '%-13s  %7s  %6s  %7s  %s' "" "" "" "" "\`\`${end%/*}\`\`"
  done
  rule 13 7 6 7 56
  echo
  worst_ss=$(worst_neighbour func_SS hold | cut -f4)
  worst_ff=$(worst_neighbour func_FF hold | cut -f4)
  if negative "$worst_ss" || negative "$worst_ff" || [[ $(figure func_SS stray_core_paths) != 0 ]]; then
    echo "Hold is **not met** on every core-to-core and spine-to-core path: worst $(signed "$worst_ss") ps"
    echo "at SS and $(signed "$worst_ff") ps at FF."
  else
    echo "Hold is met at both corners on every core-to-core and spine-to-core path:"
    echo "the worst is $(signed "$worst_ss") ps at SS and $(signed "$worst_ff") ps at FF."
  fi
  echo "No path joins two cores other than row neighbours."
  echo "In the shift mode the same links hold by $(signed "$(worst_neighbour shift_SS hold | cut -f4)") ps at SS and"
  echo "$(signed "$(worst_neighbour shift_FF hold | cut -f4)") ps at FF, because every scan chain stays inside one core"
  echo "or the spine."
  echo
  echo "Hold buffers"
  echo "------------"
  echo
  echo "The flow's repair names every buffer it inserts for hold hold<N>, and the"
  echo "cluster's port budget stage names its pads budget_pad<N>, so the buffers"
  echo "are counted by those names in the final netlist of each level and taken"
  echo "only while they are buffers and no more than the logs of that level report"
  echo "inserted."
  echo "Areas are Liberty cell areas of the standard cells, without fill, decap and"
  echo "tap cells and without the SRAM macros; the core is counted once."
  echo
  rule 7 12 16 11 11 6
  row '%-7s  %12s  %16s  %11s  %11s  %6s' level "hold buffers" "logged inserted" "area um2" "cells um2" share
  rule 7 12 16 11 11 6
  for level in core cluster; do
    row '%-7s  %12s  %16s  %11s  %11s  %6s' $level "$(figure func_SS hold_buffers $level)" "${logged[$level]}" \
      "$(figure func_SS hold_area_um2 $level)" "$(figure func_SS cell_area_um2 $level)" "${share[$level]}%"
  done
  rule 7 12 16 11 11 6
  echo
  echo "The specification allows under 8% at each level."
  echo
  echo "Clock"
  echo "-----"
  echo
  echo "Figures of \`\`clk\`\` in the functional mode, over the $(figure func_SS registers) registers of both levels (ps):"
  echo
  rule 6 9 6 10
  row '%-6s  %9s  %6s  %10s' corner insertion skew "tap spread"
  rule 6 9 6 10
  for session in func_SS func_FF; do
    row '%-6s  %9s  %6s  %10s' "${session#*_}" "$(figure $session insertion_ps)" "$(figure $session skew_ps)" \
      "$(figure $session tap_spread_ps)"
  done
  rule 6 9 6 10
  echo
  echo "Insertion delay is the latest arrival at a register, skew the cluster's skew"
  echo "as the specification defines it (the spread of the late arrivals at the"
  echo "registers of both levels, SRAMs and clock gates left out), and a tap's"
  echo "arrival is read at the first loads of the clock net inside each core."
  echo "The $(figure func_SS sram_clock_pins) SRAM clock pins of the same tree see late arrivals of"
  echo "$(figure func_SS sram_late_min_ps) to $(figure func_SS sram_late_max_ps) ps at SS; with them the spread is $(figure func_SS skew_with_srams_ps) ps."
  echo "The specification's limits at SS are 595 ps, 100 ps and 20 ps."
  echo "Taps at SS:"
  for core in u_core0 u_core1 u_core2 u_core3 u_core4 u_core5 u_core6 u_core7; do
    printf '%s %s ps' "$core" "$(figure func_SS tap_ps $core)"
    [[ $core == u_core7 ]] && echo "." || printf ', '
  done | fold -s -w 78 | sed 's/ *$//'
  echo
  echo "Abutment clock budget"
  echo "---------------------"
  echo
  echo "The fabric ports carry 430 ps of input and output delay, counted from the"
  echo "clock at a register near this cluster's mean arrival, so the SDC puts a"
  echo "neighbour's word at the west port at $(figure func_SS fabric_input_late_ps) ps at the latest and"
  echo "$(figure func_SS fabric_input_early_ps) ps at the earliest (SS, from the edge at the \`\`clk\`\` port)."
  echo "Each edge is thus timed as if the neighbour's registers had this cluster's"
  echo "own clock arrival, which for two equal clusters means the same arrival at"
  echo "both \`\`clk\`\` ports."
  echo "The output checks also credit the clock path that the launching register"
  echo "shares with that reference register, up to $(figure func_SS fabric_output_crpr_ps) ps at SS"
  echo "(\`\`$(figure func_SS fabric_output_crpr_port)\`\`), which a neighbour's clock does not share."
  echo "The bounds below take no such credit."
  echo
  echo "Let D be the arrival at the east cluster's \`\`clk\`\` port less the arrival at"
  echo "the west cluster's.  A word leaves the west cluster at its east port at A"
  echo "(launch clock plus flop to port), and the east cluster needs it at its west"
  echo "port by R for setup (capture clock plus period, less the port to flop path,"
  echo "setup time and 32 ps) and not before H for hold (capture clock, hold time"
  echo "and 8 ps, less the port to flop path).  Both clusters are the same layout,"
  echo "so A comes from the paths to each east output and R and H from the paths"
  echo "from each west input, all in the cluster's own time::"
  echo
  echo "    setup:  A_late  <= D + R   so  D >= A_late - R"
  echo "    hold:   A_early >= D + H   so  D <= A_early - H"
  echo
  echo "Credits leave on the west edge and are captured in the east, so their"
  echo "bounds change sign.  Each port is paired with the one it abuts"
  echo "(\`\`fout0_data[3]\`\` with \`\`fin0_data[3]\`\`, \`\`fin0_credit\`\` with"
  echo "\`\`fout0_credit\`\`), and the worst pair of each kind gives:"
  echo
  rule 6 13 11 29 6 6 7 6
  row '%-6s  %-13s  %11s  %-29s  %6s  %6s  %7s  %6s' corner check "bound on D" "output, input" launch A capture "R or H"
  rule 6 13 11 29 6 6 7 6
  for session in func_SS func_FF; do
    while IFS=$'\t' read -r kind value output input launch at capture need; do
      case $kind in
        data_setup) check="word, setup"; relation=">=" ;;
        data_hold) check="word, hold"; relation="<=" ;;
        credit_setup) check="credit, setup"; relation="<=" ;;
        credit_hold) check="credit, hold"; relation=">=" ;;
      esac
      row '%-6s  %-13s  %11s  %-29s  %6s  %6s  %7s  %6s' "${session#*_}" "$check" "D $relation $(signed "$value")" \
        "$output, $input" "$launch" "$at" "$capture" "$need"
    done < <(abutment_bounds $session)
  done
  rule 6 13 11 29 6 6 7 6
  echo
  echo "Times are in ps from the edge at the launching or capturing cluster's"
  echo "\`\`clk\`\` port, with its driving cell; launch and capture are the clock"
  echo "arrivals at the two registers (late and early for setup, early and late for"
  echo "hold)."
  echo "The input's driving cell in the SDC stands in for the neighbour's output"
  echo "stage and is counted for setup but not for hold, and the abutting pins have"
  echo "no wire between them."
  echo
  echo "Both edges meet setup and hold at SS and FF for $(signed "$lowest") ps <= D <= $(signed "$highest") ps,"
  echo "so the chip's clock distribution may deliver \`\`clk\`\` to two abutting clusters"
  echo "up to **${tolerance} ps** apart, either one first."
  echo
  echo "Result"
  echo "------"
  echo
  if (( ${#failures[@]} )); then
    echo "FAIL:"
    echo
    printf -- '* %s\n' "${failures[@]}"
  else
    echo "PASS: every session finished, no slack is negative, every core port pin is"
    echo "timed and within its budget, and the hold buffers stay under 8% at both"
    echo "levels."
  fi
} > "$summary"

if [[ -n $doc ]]; then
  cp "$summary" "$doc"
fi
cat "$summary"
(( ${#failures[@]} == 0 ))
