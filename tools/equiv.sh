#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL, with scan held off and the scan outputs taken away
set -euo pipefail

top=$1
sources=$2
netlist=$3
synth_dir=$4
work=$5
libs=$6

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$synth_dir")/stages" "$work/in/stages"

gatesyn ref --top "$top" --remove-port scan_out \
  $(for lib in $libs; do echo --lib "$lib"; done) \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the netlist without its scan outputs
python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r'\s*,\s*scan_out\b|\bscan_out\s*,\s*', '', head, count=1)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body, count=1)
if count != 1:
    sys.exit('no scan_out port in the netlist')
open(sys.argv[2], 'w').write(head + sep + body)
PY

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['in/stages']
threads: 8
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: $top proved equal to the RTL" ;;
  *) echo "equivalence: $top not proved (eqcheck exit $status)"; exit 1 ;;
esac
