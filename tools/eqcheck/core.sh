#!/usr/bin/env bash
# tools/eqcheck/core.sh WORK_DIR NETLIST [STAGES_DIR], run from the project root
set -euo pipefail

root=$(pwd)
work=$(mkdir -p "$1" && realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "${3:-build/core/synth/stages}")

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with every input one level down.
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in L R SL; do
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram_256x64.lib")

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so
# the port leaves both sides.
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/core.json")
(cd "$root" && gatesyn ref --top mti_core --threads 4 --remove-port scan_out \
  $(printf -- '--lib %s ' "${libraries[@]}") --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# NETLIST COPY
python3 - "$netlist" in/net.v <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(');')
header, body = text[:header_end], text[header_end:]
header, removed = re.subn(r'\s*,\s*scan_out\b|\bscan_out\s*,\s*', '', header, count=1)
body, declared = re.subn(r'^(\s*)output(\s+\[[^\]]+\])?\s+scan_out;', r'\1wire\2 scan_out;',
                         body, count=1, flags=re.M)
if removed != 1 or declared != 1:
    sys.exit(f'{sys.argv[1]}: no scan_out port to take off')
open(sys.argv[2], 'w').write(header + body)
PY

# HINTS
cp -r "$stages" in/stages

# JOB
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mti_core'
verilog_design2_top: 'mti_core'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
# Exit 2 (no answer) can hide a real fault, so only 0 passes.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -20 run.log
exit $status
