#!/bin/bash
# Proves a slice netlist from layout equal to the RTL with eqcheck, scan held off.
# Usage: eqcheck.sh TOP NETLIST STAGES WORK THREADS RTL...  (EQUIV_LIBS names the Liberty files, macros last)
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
threads=$5
shift 5
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# eqcheck refuses links and inputs in its own folder, so the inputs are copies one folder down.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out --findings in/ref.findings \
  -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# The chains drive scan_out, which the RTL ties low: the copy has them as plain wires.
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + ";" + body)
PYTHON
cp -r "$stages" in/stages

x_policy=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  x_policy=dont_care
fi
libs=$(printf "'%s', " $EQUIV_LIBS)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $x_policy
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
JOB

eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
tail -3 eqcheck.log
