#!/bin/sh
set -e
top=$1
netlist=$2
stages=$3
work=$4
shift 4

mkdir -p "$work"
work=$(realpath "$work")
inputs="$work/in"
rm -rf "$inputs"
mkdir -p "$inputs"
sources=$(for file in "$@"; do realpath "$file"; done)
libraries="$CELL_LIB $MACRO_LIB"

# REFERENCE
lib_flags=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)
$SYNTH ref --top "$top" $lib_flags --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# The scan outputs become inner wires of the copy, as they are taken off the reference.
python3 - "$netlist" "$inputs/net.v" "$top" <<'PYTHON'
import re, sys
source, copy, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module " + re.escape(top) + r" \((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() and port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(copy, "w").write(text)
PYTHON
cp -r "$(realpath "$stages")" "$inputs/stages"

# JOB
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
JOB

# PROOF
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the netlist differs from the RTL"; exit 1 ;;
  *) echo "equivalence: no proof (exit $status)"; exit 1 ;;
esac
