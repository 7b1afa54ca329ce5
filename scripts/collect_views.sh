#!/usr/bin/env bash
# usage: scripts/collect_views.sh [OUT_DIR], from the project root
# CORE_RESULTS and CLUSTER_RESULTS name other results folders, VIEWS_COMMIT
# the commit that the layouts were built from (default: HEAD), and
# MTI_CONSTRAINTS the speed grade's constraints (default: constraints).
set -euo pipefail

out=${1:-build/views}
core_results=${CORE_RESULTS:-build/core/results/asap7/core/base}
cluster_results=${CLUSTER_RESULTS:-build/cluster/results/asap7/cluster/base}
constraints=${MTI_CONSTRAINTS:-constraints}
corners="slow typical fast"
modes="func shift"
jobs=${VIEWS_JOBS:-2}
# the Liberty folder and the SPEF of each level's timing views
liberty_dir() { local results=${1}_results; echo "${!results}"; }
spef_of() { local results=${1}_results; echo "${!results}/mti_$1.spef"; }

commit=${VIEWS_COMMIT:-$(git rev-parse --short HEAD)}
if [[ -z ${VIEWS_COMMIT:-} && -n $(git status --porcelain -- rtl constraints signoff flow designs tools) ]]; then
  commit="$commit with uncommitted changes"
fi

# INPUTS
# Every input is looked at before anything is copied, so a missing view
# leaves the old folder as it was.
needed=()
for level in core cluster; do
  results=${level}_results
  design=mti_$level
  needed+=("${!results}/6_final.gds" "${!results}/6_final.v" "${!results}/$design.lef" "${!results}/$design.v")
  for corner in $corners; do
    needed+=("$(liberty_dir $level)/${design}_$corner.lib" "$(spef_of $level $corner)")
  done
  for mode in $modes; do
    needed+=("$constraints/${level}_$mode.sdc")
  done
done
for file in "${needed[@]}"; do
  if [[ ! -s $file ]]; then
    echo "collect_views: $file is missing or empty" >&2
    exit 1
  fi
done

if [[ -z $out || $out == / ]]; then
  echo "collect_views: no output folder" >&2
  exit 1
fi
rm -rf -- "$out"
mkdir -p "$out/sdc" "$out/logs"
manifest=$out/manifest.tsv
printf 'file\tlevel\tview\tmade by\tfrom\tcommit\tsha256\tnote\n' > "$manifest"

add() {
  local file=$1 level=$2 view=$3 step=$4 source=$5 note=${6:-}
  local sum
  sum=$(sha256sum "$out/$file" | cut -c1-16)
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "$view" "$step" "$source" "$commit" "$sum" "$note" \
    >> "$manifest"
}

# LAYOUT VIEWS
# Every Liberty view times the SRAMs from the typical-only fakeram_256x64
# model. ASAP7's extraction rules hold one process corner, so each corner's
# SPEF is the same extraction under the corner's name.
sram_note="SRAM arcs from the typical-only fakeram_256x64 model: an estimate"
for level in core cluster; do
  results=${level}_results
  results=${!results}
  design=mti_$level

  gds_note="fakeram_256x64 cells are empty"
  if [[ $level == cluster ]]; then
    gds_note="eight mti_core cells merged from the core's GDS; $gds_note"
  fi
  cp "$results/6_final.gds" "$out/$design.gds"
  add "$design.gds" "$level" GDS "final stage, GDS merge (the sign-off GDS, kit layers only)" \
    "$results/6_final.gds" "$gds_note"

  cp "$results/$design.lef" "$out/"
  add "$design.lef" "$level" LEF abstract "$results/$design.lef"

  # LIBERTY AREA
  # The abstract gives the area of the cells inside. A floorplan reserves
  # the outline, so the views give the LEF's SIZE instead.
  area=$(awk '$1 == "SIZE" && $3 == "BY" { printf "%.3f", $2 * $4; found = 1; exit } END { exit !found }' \
    "$out/$design.lef") || { echo "collect_views: no SIZE in $out/$design.lef" >&2; exit 1; }
  liberty=$(liberty_dir $level)
  liberty_step="abstract; area set to the outline"
  for corner in $corners; do
    if ! awk -v cell="$design" -v area="$area" '
        $0 ~ "^[[:space:]]*cell[[:space:]]*\\([[:space:]]*\"?" cell "\"?[[:space:]]*\\)" { inside = 1 }
        inside && /^[[:space:]]*area[[:space:]]*:/ { sub(/:.*/, ": " area ";"); inside = 0; changed++ }
        { print }
        END { exit changed != 1 }' "$liberty/${design}_$corner.lib" > "$out/${design}_$corner.lib"; then
      echo "collect_views: no area of $design in $liberty/${design}_$corner.lib" >&2
      exit 1
    fi
    add "${design}_$corner.lib" "$level" "Liberty $corner" "$liberty_step" \
      "$liberty/${design}_$corner.lib" "area $area um2 (LEF SIZE); $sram_note"
  done

  cp "$results/$design.v" "$out/"
  add "$design.v" "$level" netlist abstract "$results/$design.v" "with tap, fill and decap cells"

  spef_step="final stage, extraction"
  for corner in $corners; do
    cp "$(spef_of $level $corner)" "$out/${design}_$corner.spef"
    add "${design}_$corner.spef" "$level" "SPEF $corner" "$spef_step" "$(spef_of $level $corner)" \
      "one extraction for every corner"
  done

  sdc_note="sources /opt/signoff/sdc.tcl"
  if [[ -e $constraints/${level}_common.tcl ]]; then
    sdc_note="$sdc_note and $constraints/${level}_common.tcl"
  fi
  for mode in $modes; do
    cp "$constraints/${level}_$mode.sdc" "$out/sdc/"
    add "sdc/${level}_$mode.sdc" "$level" "SDC $mode, source" committed "$constraints/${level}_$mode.sdc" "$sdc_note"
  done
  if [[ -e $constraints/${level}_common.tcl ]]; then
    cp "$constraints/${level}_common.tcl" "$out/sdc/"
    add "sdc/${level}_common.tcl" "$level" "SDC, shared part" committed "$constraints/${level}_common.tcl"
  fi
done

# RESOLVED CONSTRAINTS
# The timer reads each mode's SDC on the routed netlist with the clock tree
# built and writes it out again, so that every port delay names its
# reference register and nothing is sourced from outside.
out_path=$(cd "$out" && pwd)
library_list() {
  local level=$1
  MAKEFLAGS= make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$out_path/flow" \
    CORE_LIB_SLOW="$out_path/mti_core_slow.lib" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'
}
core_libraries=$(library_list core)
cluster_libraries=$(library_list cluster)
rm -rf "$out_path/flow"
if [[ -z $core_libraries || -z $cluster_libraries ]]; then
  echo "collect_views: the flow gave no slow-corner library list" >&2
  exit 1
fi

resolve() {
  local level=$1 mode=$2
  local results=${level}_results
  local log=$out/logs/mti_${level}_$mode.sdc.log
  local libraries=${level}_libraries
  VIEW_LIBRARIES=${!libraries} VIEW_DESIGN=mti_$level VIEW_NETLIST=${!results}/6_final.v \
  VIEW_SPEF=$(spef_of $level slow) VIEW_SDC=$constraints/${level}_$mode.sdc \
  VIEW_OUT=$out/mti_${level}_$mode.sdc \
    sta -no_init -no_splash -threads 1 -exit <(cat <<'TCL'
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "written $::env(VIEW_OUT)"
TCL
) > "$log" 2>&1
}
export -f resolve spef_of
export out constraints core_results cluster_results core_libraries cluster_libraries
# each session's log shows below whether it wrote its file
for level in core cluster; do
  for mode in $modes; do
    echo "$level $mode"
  done
done | xargs -P "$jobs" -L 1 bash -c 'resolve "$0" "$1"' || true

for level in core cluster; do
  for mode in $modes; do
    file=mti_${level}_$mode.sdc
    if ! grep -q "^written $out/$file" "$out/logs/$file.log" || [[ ! -s $out/$file ]]; then
      echo "collect_views: the timer did not write $file (see $out/logs/$file.log)" >&2
      exit 1
    fi
    step="timer on the routed netlist"
    add "$file" "$level" "SDC $mode, resolved" "$step" "$constraints/${level}_$mode.sdc"
  done
done

column -t -s $'\t' "$manifest"
