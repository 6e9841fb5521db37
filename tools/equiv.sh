#!/bin/bash
set -euo pipefail

top=$1
flow_dir=$2
netlist=$3
slow_lib=$4
macro_libs=$5
threads=$6
wall=$7
shift 7

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real flow folder with its inputs one folder below
work=$(realpath "$flow_dir")
rm -rf "$work/equiv"
mkdir -p "$work/equiv"

# reference without the scan outputs, which the rtl ties low and the stitched netlist drives
libraries=(--lib "$slow_lib")
for lib in $macro_libs; do
    libraries+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libraries[@]}" --remove-port scan_out --findings "$work/equiv/findings.txt" \
    -o "$work/equiv/reference.v" "$@" > "$work/equiv/reference.log" 2>&1 \
    || { tail -20 "$work/equiv/reference.log"; exit 1; }

# the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/equiv/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", header + text[header_end:], count=1, flags=re.M)
if count != 1 or header == text[:header_end]:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF

liberty="'$slow_lib'"
for lib in $macro_libs; do
    cp "$lib" "$work/equiv/"
    liberty="$liberty, 'equiv/$(basename "$lib")'"
done

# both clocks; x in the reference from out-of-range reads may take any value, as in synthesis
cat > "$work/equiv/job.yaml" <<EOF
input_paths:
  - ['equiv/reference.v', 'equiv/reference.v.boxes']
  - ['equiv/netlist.v', 'equiv/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages', 'synth/hints']
threads: $threads
budget_wall_s: $wall
report_json: equiv/report.json
log_file: equiv/eqcheck.log
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 || status=$?
grep -h "Verdict" equiv/eqcheck.out || tail -5 equiv/eqcheck.out
echo "equiv: exit $status after $(( $(date +%s) - start )) s"
exit $status
