#!/bin/bash
# usage: tools/power_equiv.sh UNIT GOLDEN_DESIGN CANDIDATE_DESIGN NETLIST|- OUT SLOW_LIB "MACRO_LIBS" THREADS WALL_S [NAME=VALUE..]
set -uo pipefail

unit=$1
golden_design=$2
candidate_design=$3
netlist=$4
out=$5
slow_lib=$6
macro_libs=$7
threads=$8
wall=$9
shift 9

# a module is proved with the parameters of its instances in the top
parameters=()
for assignment in "$@"; do
    parameters+=(-G "$assignment")
done

fail() {
    echo "power-equiv $unit: FAIL, $1"
    [ -d "$work" ] && printf 'unit: %s\nverdict: FAIL, %s\n' "$unit" "$1" > "$work/summary.txt"
    exit 3
}

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real output folder with its inputs one folder below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work"/*
mkdir -p "$work/in"

design_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
mapfile -t golden_files < <(design_files "$golden_design")
mapfile -t candidate_files < <(design_files "$candidate_design")
[ ${#golden_files[@]} -gt 0 ] && [ ${#candidate_files[@]} -gt 0 ] || fail "no RTL files in the designs"

libraries=(--lib "$slow_lib")
liberty="'$slow_lib'"
for lib in $macro_libs; do
    libraries+=(--lib "$lib")
    cp "$lib" "$work/in/"
    liberty="$liberty, 'in/$(basename "$lib")'"
done

# modules named in POWER_EQUIV_BOXES stay black boxes in both designs, compared at their pins
boxes=()
for box in ${POWER_EQUIV_BOXES:-}; do
    boxes+=(--blackbox "$box")
done

# golden: release 1.3's RTL as gatesyn's word-level reference
gatesyn ref --top "$unit" "${parameters[@]}" "${boxes[@]}" "${libraries[@]}" --findings "$work/in/golden.findings" -o "$work/in/golden.v" \
    "${golden_files[@]}" > "$work/golden_ref.log" 2>&1 || fail "no reference of the golden RTL (golden_ref.log)"

# candidate: the new RTL synthesized for the proof by tools/power_equiv_synth.tcl, or the given netlist
# eqcheck takes no word-level cells in the candidate, so the candidate is always a netlist of library cells
gatesyn ref --top "$unit" "${parameters[@]}" "${boxes[@]}" "${libraries[@]}" -o "$work/in/candidate_ref.v" \
    "${candidate_files[@]}" > "$work/candidate_ref.log" 2>&1 || fail "no reference of the candidate RTL (candidate_ref.log)"
hints=()
if [ "$netlist" = - ]; then
    candidate_form="the new RTL synthesized for this proof (gatesyn, tools/power_equiv_synth.tcl: every register kept, constant and equal ones too, same polarity, -provable, effort low)"
    SYNTH_SLOW_LIB=$slow_lib SYNTH_MACRO_LIBS=$macro_libs \
        gatesyn "$(dirname "$0")/power_equiv_synth.tcl" "$unit" "$work/in" "$threads" "$*" "${POWER_EQUIV_BOXES:-}" \
        "${candidate_files[@]}" > "$work/candidate_synth.log" 2>&1 \
        || fail "no synthesis of the candidate RTL (candidate_synth.log)"
    hints=("'in/stages'")
else
    candidate_form="the synthesized netlist $netlist"
    synth_dir=$(dirname "$(realpath "$netlist")")
    cp "$netlist" "$work/in/candidate.v"
    for folder in stages hints; do
        if [ -d "$synth_dir/$folder" ]; then
            cp -r "$synth_dir/$folder" "$work/in/$folder"
            hints+=("'in/$folder'")
        fi
    done
fi

# port 1 of each SRAM: release 1.3 clocks it from clk and release 1.4 ties the clock low, both deselect it
# the candidate's tie-off is checked here on its reference, and the clock pin is then cut in both designs,
# since a deselected port with its output unread carries no function
python3 - "$work/in/golden.v" "$work/in/candidate_ref.v" "$work/in/candidate.v" > "$work/port1.txt" <<'EOF' \
    || fail "SRAM port 1 is not tied off in the candidate ($(tail -1 "$work/port1.txt"))"
import re
import sys

golden, candidate_ref, candidate = sys.argv[1:4]
macro = re.compile(r"^\s*(sky130_sram_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def pin(body, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", body)
    return found.group(1).strip() if found else None


instances = macro.findall(open(candidate_ref).read())
faults = []
for cell, name, body in instances:
    ties = (pin(body, "clk1"), pin(body, "csb1"), pin(body, "addr1"))
    print(f"{name} {cell}: clk1 {ties[0]}, csb1 {ties[1]}, addr1 {ties[2]}")
    if ties[0] not in ("1'h0", "1'b0") or ties[1] not in ("1'h1", "1'b1") or not re.fullmatch(r"\d+'h0+", ties[2] or ""):
        faults.append(name)
print(f"{len(instances)} SRAMs, {len(faults)} with port 1 not tied off: {' '.join(faults)}")
if faults:
    sys.exit(1)

for path in (golden, candidate):
    text = open(path).read()
    cut = 0

    def drop_clock(match):
        global cut
        cut += 1
        return re.sub(r"\.clk1\([^()]*\)", ".clk1()", match.group(0))

    text = macro.sub(drop_clock, text)
    print(f"{path.split('/')[-1]}: port 1 clock cut at {cut} SRAMs")
    open(path, "w").write(text)
EOF

# scan_en is a new port of the engines, the store and the register file, so the golden gets it unread
candidate_ports=$(grep -m1 "^module" "$work/in/candidate_ref.v" | sed 's/^[^(]*(//; s/).*//' | tr -d ' \\' | tr ',' '\n')
golden_ports=$(grep -m1 "^module" "$work/in/golden.v" | sed 's/^[^(]*(//; s/).*//' | tr -d ' \\' | tr ',' '\n')
if grep -qx scan_en <<< "$candidate_ports" && ! grep -qx scan_en <<< "$golden_ports"; then
    sed -i -e '0,/^module [^(]*(/s//&scan_en, /' -e '0,/^  input /s//  input scan_en;\n&/' "$work/in/golden.v"
    echo "scan_en added to the golden as an input that nothing reads" > "$work/golden_ports.txt"
fi

# resets, clocks and test inputs of the unit
ports=$(grep -m1 "^module" "$work/in/golden.v" | sed 's/^[^(]*(//; s/).*//' | tr -d ' \\' | tr ',' '\n')
has_port() {
    grep -qx "$1" <<< "$ports"
}
reset=()
for name in rst_n presetn; do
    has_port "$name" && reset+=("$name: 0")
done
clocks=()
for name in clk pclk; do
    has_port "$name" && clocks+=("'$name'")
done
constants=()
# functional mode: scan_en opens every clock gate, and scan_mode takes the reset synchronizers out
has_port scan_en && constants+=("scan_en: 0")
has_port scan_mode && constants+=("scan_mode: 0")

# an x of the reference, as from a read past an array's end, may take any value, as in synthesis
# registers that no reset sets power up alike in both designs where eqcheck allows it (golden_x: free),
# and at fixed values otherwise
golden_x=free
unset_registers=coupled
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/golden.findings"; then
    golden_x=dont_care
    unset_registers=fixed
fi

{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: [$liberty]"
    if [ ${#reset[@]} -gt 0 ]; then
        echo "mode: reset"
        echo "reset: {$(IFS=,; echo "${reset[*]}" | sed 's/,/, /g')}"
        echo "reset_cycles: 2"
        echo "unset_registers: $unset_registers"
        # the core reset leaves its synchronizer on a clock edge, and the gates of registers with a reset take
        # its inverse as enable, so race: hold lets that edge find the reset still on, as the removal checks hold it
        echo "race: hold"
    else
        echo "mode: strict"
    fi
    echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
    [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
    [ ${#constants[@]} -gt 0 ] && echo "constants: {$(IFS=,; echo "${constants[*]}" | sed 's/,/, /g')}"
    echo "clock_gates: as_enables"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    [ ${#hints[@]} -gt 0 ] && echo "hints: [$(IFS=,; echo "${hints[*]}" | sed 's/,/, /g')]"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "trace_vcd: trace.vcd"
    echo "log_file: eqcheck.log"
} > "$work/in/job.yaml"

cd "$work"

# registers that no reset sets, in each design
# the golden's word cells and the candidate's flip-flops give the list, and in mode reset
# eqcheck's own, which also knows what the reset sets through logic, is kept beside it
if grep -q "^mode: reset" in/job.yaml; then
    for design in 1 2; do
        eqcheck resets --config in/job.yaml --design $design > "resets_$design.txt" 2>&1 || true
    done
fi
python3 - in/golden.v in/candidate.v > unset.txt <<'EOF'
import re
import sys

golden, candidate = sys.argv[1:3]


def golden_words():
    found = {}
    cells = re.findall(r"\\\$(\w+)\s+#\((.*?)\)\s*\S+\s*\((.*?)\);", open(golden).read(), re.S)
    for kind, parameters, body in cells:
        if kind not in ("dff", "dffe", "dlatch"):
            continue
        q = re.search(r"\.Q\(([^()]*)\)", body)
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
        if q:
            found[q.group(1).strip().lstrip("\\")] = int(width.group(1)) if width else 1
    return found


def candidate_words():
    found = {}
    cells = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", open(candidate).read(), re.S | re.M)
    for cell, name, body in cells:
        if ".CLK(" not in body or ".GCLK(" in body or "RESET_B" in body or "SET_B" in body:
            continue
        word = re.sub(r"(\[\d+\])?\$_.*$", "", name.lstrip("\\"))
        found[word] = found.get(word, 0) + 1
    return found


for title, words in (("golden", golden_words()), ("candidate", candidate_words())):
    print(f"{title}: {sum(words.values())} bits in {len(words)} registers without reset")
    for name in sorted(words):
        print(f"  {name} {words[name]}")
EOF

start=$(date +%s)
status=0
timeout $((wall + 300)) eqcheck --config in/job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict" eqcheck.out | tail -1 | sed 's/.*Verdict: //')
[ -n "$verdict" ] || verdict="no verdict line, exit $status"

{
    echo "unit: $unit $*"
    echo "verdict: $([ $status -eq 0 ] && echo PASS || echo FAIL), exit $status: $verdict"
    echo "time: $seconds s of a $wall s budget, $threads threads"
    echo "golden: gatesyn's reference of $golden_design"
    echo "candidate: $candidate_form, from $candidate_design"
    [ -n "${POWER_EQUIV_BOXES:-}" ] && echo "black boxes in both designs, compared at their pins: $POWER_EQUIV_BOXES"
    echo "settings:"
    sed -n '/^mode\|^reset\|^unset_registers\|^race\|^clock\|^control_rule\|^constants\|^golden_x\|^coarse_cells/p' in/job.yaml | sed 's/^/  /'
    [ -f golden_ports.txt ] && cat golden_ports.txt
    echo "SRAM port 1:"
    sed 's/^/  /' port1.txt
    cat unset.txt
} > summary.txt

echo "power-equiv $unit: exit $status after $seconds s: $verdict"
exit $status
