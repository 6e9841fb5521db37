#!/bin/bash
# usage: tests/equiv/chan_unit.sh GOLDEN_SRC CANDIDATE_SRC OUT [TASK..]
set -uo pipefail
cd "$(dirname "$0")/../.."
golden=$1
candidate=$2
out=$3
shift 3
tasks=${*:-prove cover}

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out"/*

# both units are read with the candidate's package and clock gate, so the golden's must be the same
for file in upland_rx_pkg.sv clk_gate.sv; do
    if ! cmp -s "$golden/rtl/$file" "$candidate/rtl/$file"; then
        echo "chan_unit: FAIL, $file differs between $golden and $candidate" | tee "$out/summary.txt"
        exit 3
    fi
done

sed 's/^module chan_unit\b/module chan_unit_golden/' "$golden/rtl/chan_unit.sv" > "$out/chan_unit_golden.sv"

cat > "$out/chan_unit.sby" <<SBY
[tasks]
prove
cover
bmc

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 40
bmc: mode bmc
bmc: depth 24
multiclock on

[engines]
smtbmc yices

[script]
bmc: read_slang -D RESET_ONCE --top chan_unit_miter upland_rx_pkg.sv clk_gate.sv sdlclkp_model.v chan_unit_golden.sv chan_unit.sv chan_unit_miter.sv
~bmc: read_slang --top chan_unit_miter upland_rx_pkg.sv clk_gate.sv sdlclkp_model.v chan_unit_golden.sv chan_unit.sv chan_unit_miter.sv
prep -top chan_unit_miter

[files]
$(realpath "$candidate/rtl/upland_rx_pkg.sv")
$(realpath "$candidate/rtl/clk_gate.sv")
$(realpath tests/equiv/sdlclkp_model.v)
$out/chan_unit_golden.sv
$(realpath "$candidate/rtl/chan_unit.sv")
$(realpath tests/equiv/chan_unit_miter.sv)
SBY

# prove: k-induction; cover: the miter reaches a started symbol at all; bmc: a search for a difference
failed=0
for task in $tasks; do
    start=$(date +%s)
    status=0
    (cd "$out" && timeout 1800 sby -f chan_unit.sby $task > $task.log 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -o "DONE (.*)" "$out/$task.log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict, exit $status"
    [ "$verdict" = "DONE (PASS, rc=0)" ] || failed=1
    echo "chan_unit $task: $verdict after $seconds s, golden $golden, candidate $candidate" | tee -a "$out/summary.txt"
done
grep -h "failed assertion\|reached cover\|successful proof" $(printf "$out/%s.log " $tasks) | sed 's/^SBY *[0-9:]* //' >> "$out/summary.txt"
exit $failed
