#!/usr/bin/env bash
# usage: FLAT_TIMER="COMMAND" scripts/flat_timing.sh [OUT_DIR], from the project root,
# where COMMAND runs an OpenROAD Tcl script with one thread and exits
set -euo pipefail

if [[ -z ${FLAT_TIMER:-} ]]; then
  echo "flat_timing: FLAT_TIMER is not set" >&2
  exit 1
fi

out=${1:-build/flat}
cluster_results=build/cluster/results/asap7/cluster/base
# The core views that the cluster was built on.
core_results=build/cluster/core_views
export FLAT_CLUSTER_NETLIST=${FLAT_CLUSTER_NETLIST:-$cluster_results/6_final.v}
export FLAT_CLUSTER_SPEF=${FLAT_CLUSTER_SPEF:-$cluster_results/6_final.spef}
export FLAT_CORE_NETLIST=${FLAT_CORE_NETLIST:-$core_results/mti_core.v}
export FLAT_CORE_SPEF=${FLAT_CORE_SPEF:-$core_results/mti_core.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for file in "$FLAT_CLUSTER_NETLIST" "$FLAT_CLUSTER_SPEF" "$FLAT_CORE_NETLIST" "$FLAT_CORE_SPEF"; do
  if [[ ! -s $file ]]; then
    echo "flat_timing: $file is missing or empty" >&2
    exit 1
  fi
done

# SESSIONS
# One mode and one corner a session, four at a time, one thread each.
sessions="func_SS func_FF shift_SS shift_FF"
mkdir -p "$out"
rm -f "$out/summary.txt" "$out/neighbour_paths.rst"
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
printf '%s\n' $sessions | xargs -P 4 -I{} bash -c 'run_session {}'

failures=()
for session in $sessions; do
  if [[ ! -e $out/$session/finished || ! -s $out/$session/figures.tsv || ! -s $out/$session/neighbours.tsv ]]; then
    failures+=("session $session did not finish (see $out/$session/session.log)")
  fi
done
if (( ${#failures[@]} )); then
  printf 'flat_timing: %s\n' "${failures[@]}" >&2
  exit 1
fi

figure() {
  awk -F'\t' -v key="$2" '$1 == key && NF == 2 { print $2; found = 1 } END { exit !found }' "$out/$1/figures.tsv" \
    || { echo "flat_timing: no figure $2 in $out/$1/figures.tsv" >&2; exit 1; }
}

negative() {
  awk -v value="$1" 'BEGIN { exit !(value < 0) }'
}

for session in $sessions; do
  for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps registers insertion_ps skew_ps tap_spread_ps \
             port_pins_ok port_pins_over port_pins_negative port_pins_unused port_pins_untimed; do
    figure $session $key > /dev/null
  done
done

# The largest excess over a core's port budget, with its pin.
largest_excess() {
  awk -F'\t' 'NR > 1 && $9 == "over" {
      excess = $3 - $4; if ($6 - $5 > excess) excess = $6 - $5
      if (excess > worst) { worst = excess; pin = $1 }
    }
    END { if (pin != "") printf "%.1f ps at %s", worst, pin; else printf "none" }' "$out/$1/budgets.tsv"
}

# SUMMARY
{
  echo "Flat timing of mti_cluster with its eight mti_core copies"
  echo
  echo "cluster: $FLAT_CLUSTER_NETLIST, $FLAT_CLUSTER_SPEF"
  echo "core:    $FLAT_CORE_NETLIST, $FLAT_CORE_SPEF (read once for each copy)"
  for file in "$FLAT_CLUSTER_NETLIST" "$FLAT_CLUSTER_SPEF" "$FLAT_CORE_NETLIST" "$FLAT_CORE_SPEF"; do
    echo "  $(sha256sum "$file" | cut -c1-16)  $(date -u -r "$file" '+%Y-%m-%d %H:%M')  $file"
  done
  echo "constraints: constraints/cluster_MODE.sdc, propagated clocks, 5% OCV, SRAM arcs 10%"
  echo
  printf '%-6s %-6s %10s %10s %10s %10s %8s %8s %8s %8s %8s\n' mode corner "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" "ports ok" over negative unused untimed
  for session in $sessions; do
    printf '%-6s %-6s %10s %10s %10s %10s %8s %8s %8s %8s %8s\n' "${session%_*}" "${session#*_}" \
      "$(figure $session setup_wns_ps)" "$(figure $session setup_tns_ps)" \
      "$(figure $session hold_wns_ps)" "$(figure $session hold_tns_ps)" \
      "$(figure $session port_pins_ok)" "$(figure $session port_pins_over)" \
      "$(figure $session port_pins_negative)" "$(figure $session port_pins_unused)" \
      "$(figure $session port_pins_untimed)"
  done
  echo "(slack in ps; port pins of all eight cores, judged by flat slack and by the share of the"
  echo " cycle that the cluster takes outside each core against the core's input and output delays)"
  echo
  echo "port budgets (a pin over its share with positive flat slack is listed, and fails nothing):"
  for session in $sessions; do
    echo "  $session: $(figure $session port_pins_over) pins over, largest excess $(largest_excess $session)"
  done
  echo
  echo "clk at SS, func: insertion $(figure func_SS insertion_ps) ps over $(figure func_SS registers) registers," \
    "skew $(figure func_SS skew_ps) ps, tap spread $(figure func_SS tap_spread_ps) ps"
  echo
  echo "worst neighbour paths (slack in ps):"
  for session in $sessions; do
    awk -F'\t' -v session="$session" '
      { key = $1 " " $3; if (!(key in worst) || $4 + 0 < worst[key] + 0) { worst[key] = $4; link[key] = $2 } }
      END { for (key in worst) printf "  %-8s %-20s %8s  %s\n", session, key, worst[key], link[key] }' \
      "$out/$session/neighbours.tsv" | sort
  done
} > "$out/summary.txt"

for session in $sessions; do
  for key in setup_wns_ps hold_wns_ps; do
    if negative "$(figure $session $key)"; then
      failures+=("$session: $key $(figure $session $key)")
    fi
  done
  for key in port_pins_negative port_pins_untimed; do
    if [[ $(figure $session $key) != 0 ]]; then
      failures+=("$session: $key $(figure $session $key) (see $out/$session/budgets.tsv)")
    fi
  done
  if awk -F'\t' '$4 + 0 < 0 { found = 1 } END { exit !found }' "$out/$session/neighbours.tsv"; then
    failures+=("$session: a neighbour path has negative slack")
  fi
done

# NEIGHBOUR TABLE
neighbour_value() {
  awk -F'\t' -v link="$2" -v side="$3" '$2 == link && $3 == side { print $4 }' "$out/$1/neighbours.tsv"
}
{
  echo "Neighbour paths"
  echo "---------------"
  echo
  echo "Worst slack in ps of the paths between neighbours in the functional mode, from flat timing of"
  echo "the cluster with all eight cores (\`\`make flat-timing\`\` on $(basename "$FLAT_CLUSTER_NETLIST")"
  echo "and $(basename "$FLAT_CLUSTER_SPEF") of the cluster, and the core's own netlist and SPEF)."
  echo
  border="==================  =========================  ========  ========  ========  ========"
  echo "$border"
  printf '%-18s  %-25s  %8s  %8s  %8s  %8s\n' class link "setup SS" "hold SS" "setup FF" "hold FF"
  echo "$border"
  awk -F'\t' '{ print $1 "\t" $2 }' "$out/func_SS/neighbours.tsv" | sort -u -t$'\t' -k1,1 -k2,2 |
  while IFS=$'\t' read -r class link; do
    printf '%-18s  %-25s  %8s  %8s  %8s  %8s\n' "${class//_/ }" "$link" \
      "$(neighbour_value func_SS "$link" setup)" "$(neighbour_value func_SS "$link" hold)" \
      "$(neighbour_value func_FF "$link" setup)" "$(neighbour_value func_FF "$link" hold)"
  done
  echo "$border"
} > "$out/neighbour_paths.rst"

if (( ${#failures[@]} )); then
  printf '\nFAIL\n' >> "$out/summary.txt"
  printf '  %s\n' "${failures[@]}" >> "$out/summary.txt"
  cat "$out/summary.txt"
  exit 1
fi
printf '\nPASS\n' >> "$out/summary.txt"
cat "$out/summary.txt"
