#!/bin/sh
set -e
golden=$1
candidate=$2
work=$3
cut=$4

mkdir -p "$work"
work=$(realpath "$work")
inputs="$work/in"
rm -rf "$inputs" "$work/report.json"
mkdir -p "$inputs"
libraries="$CELL_LIB $MACRO_LIB"

# NETLISTS
# Each register named in the cut list takes its D pin from an input port of its own, the same in both
# copies, so that its next state is left out of the proof.
python3 - "$cut" "$golden" "$inputs/golden.v" "$candidate" "$inputs/candidate.v" <<'PYTHON'
import re, sys
cut_list = sys.argv[1]
names = [line.strip() for line in open(cut_list) if line.strip()] if cut_list else []
for source, copy in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    head = re.search(r"module\s+\S+\s*\(", text)
    declarations = []
    for index, name in enumerate(names):
        instance = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not instance:
            sys.exit(f"{source}: no register {name}")
        pins, count = re.subn(r"\.D\s*\([^()]*\)", f".D(eco_cut_{index})", instance.group(1))
        if count != 1:
            sys.exit(f"{source}: register {name} has no D pin")
        text = text[:instance.start(1)] + pins + text[instance.end(1):]
        declarations.append(f"  input eco_cut_{index};\n")
    if names:
        text = text[:head.end()] + ", ".join(f"eco_cut_{index}" for index in range(len(names))) + ", " + text[head.end():]
        body = text.index(";", head.end()) + 1
        text = text[:body] + "\n" + "".join(declarations) + text[body:]
    open(copy, "w").write(text)
PYTHON

# JOB
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'bulldog_acp'
verilog_design2_top: 'bulldog_acp'
liberty_files: [${liberty%, }]
registers: paired
mode: strict
clock: ['clk', 'scan_clk']
control_rule: off
threads: $EQUIV_THREADS
budget_wall_s: 3600
max_reported_differences: 1000
report_json: report.json
log_file: equiv.log
JOB

# PROOF
# Every point that differs is listed, register points with the register's instance name.
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
python3 - report.json <<'PYTHON' > differences.txt
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report.get("comparison", {})
if comparison.get("differences_truncated"):
    sys.exit("the list of differences is cut short")
for difference in comparison.get("differences", []):
    print(difference["golden"].rsplit(":", 1)[0])
PYTHON
# Registers that only one netlist has, such as spare flops, are left out of the proof and counted. A
# proof without that count is no proof.
python3 - report.json <<'PYTHON' > registers.txt
import json, sys
registers = json.load(open(sys.argv[1])).get("registers") or {}
if len(registers.get("unpaired", [])) == 2:
    first, second = registers["unpaired"]
    print(f"registers: {registers['paired']} paired, {first} only in the first netlist, {second} only in the second")
PYTHON
cat registers.txt
if [ $status -eq 0 ] && [ ! -s registers.txt ]; then
  echo "equivalence: no proof, the report gives no count of paired registers"
  exit 2
fi
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: $(wc -l < differences.txt) points differ"; sed 's/^/differs: /' differences.txt; exit 1 ;;
  *) tail -5 run.log; echo "equivalence: no proof (exit $status)"; exit 2 ;;
esac
