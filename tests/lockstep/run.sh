#!/bin/bash
# usage: tests/lockstep/run.sh GOLDEN CANDIDATE FOLDER   (from the repository root)
# GOLDEN and CANDIDATE are copies with design.json and rtl/, such as build/lenbound/src
set -u

golden=${1:?usage: tests/lockstep/run.sh GOLDEN CANDIDATE FOLDER}
candidate=${2:?usage: tests/lockstep/run.sh GOLDEN CANDIDATE FOLDER}
folder=${3:?usage: tests/lockstep/run.sh GOLDEN CANDIDATE FOLDER}
jobs=4
limit=600
random_cycles=2000000
random_runs=("1 40" "2 40" "3 39.7" "4 41.3" "5 40.9" "6 39.3")

started=$SECONDS
rm -rf "$folder"
mkdir -p "$folder/runs"
summary=$folder/summary.txt

broken() {
  echo "FAIL lockstep: $1"
  { echo "lockstep of $candidate against $golden"; echo "FAIL: $1"; echo "0 passed, 1 failed"; } > "$summary"
  echo "0 passed, 1 failed"
  exit 1
}

for copy in "$golden" "$candidate"; do
  [ -f "$copy/design.json" ] || broken "no $copy/design.json"
done
python3 tests/lockstep/pair.py --golden "$golden" --candidate "$candidate" --out "$folder/sources" > "$folder/pair.log" 2>&1 \
  || broken "the pair could not be built, see $folder/pair.log"
mapfile -t design_files < "$folder/sources/files.txt"

# the golden copy's bench, with its runs as design.json lists them
bench_settings=$(python3 - "$golden/design.json" <<'PYTHON'
import json
import sys

bench = json.load(open(sys.argv[1]))["bench"]
print(bench["top"])
print(bench.get("timescale", "1ns/1ps"))
print(" ".join(bench["files"]))
for entry in bench["plusargs"]:
    print(entry)
PYTHON
) || broken "cannot read the bench of $golden/design.json"
mapfile -t bench_lines <<< "$bench_settings"
bench_top=${bench_lines[0]}
timescale=${bench_lines[1]}
read -r -a bench_files <<< "${bench_lines[2]}"
bench_runs=("${bench_lines[@]:3}")
[ ${#bench_runs[@]} -gt 0 ] || broken "the bench of $golden/design.json lists no runs"

# sram and clock-gate models are shared by both copies, the golden copy's first
models=("$golden"/tb/models/*.v)
declare -A cell_models=()
for model in "$golden"/tests/unit/sky130_fd_sc_hd__*.sv "$candidate"/tests/unit/sky130_fd_sc_hd__*.sv; do
  [ -f "$model" ] || continue
  name=$(basename "$model")
  [ -n "${cell_models[$name]:-}" ] || cell_models[$name]=$model
done
for name in "${!cell_models[@]}"; do
  models+=("${cell_models[$name]}")
done
for file in "${models[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || broken "missing $file"
done

names=()
commands=()
for entry in "${bench_runs[@]}"; do
  name=""
  for word in $entry; do
    case $word in
      +test=*) name=${word#+test=}${name} ;;
      +cases=*) ;;
      *) word=${word#+}; name=${name}_${word//=/-} ;;
    esac
  done
  names+=("$name")
  commands+=("$bench_top|${bench_files[*]}|$entry")
done
for run in "${random_runs[@]}"; do
  read -r seed pclk <<< "$run"
  names+=("random_seed${seed}")
  commands+=("lockstep_random_tb|tests/lockstep/random_tb.sv|+seed=$seed +cycles=$random_cycles +pclk_ns=$pclk +cases=$golden/tests/cases/")
done

simulate() {
  local name=$1
  local top files plusargs
  IFS='|' read -r top files plusargs <<< "$2"
  local run_folder=$folder/runs/$name
  mkdir -p "$run_folder"
  local begin=$SECONDS
  # shellcheck disable=SC2086
  tools/sim.sh run --dir "$run_folder" --top "$top" --timescale "$timescale" --threads 1 --timeout $limit \
    "${design_files[@]}" "${models[@]}" $files $plusargs > "$run_folder/run.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$run_folder/status"
}

running=0
for index in "${!names[@]}"; do
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  simulate "${names[$index]}" "${commands[$index]}" &
  running=$((running + 1))
done
wait

# a run passes only with its closing lines, no error and no difference
verdict() {
  local run_folder=$1
  local top=$2
  local log=$run_folder/run.log
  local status seconds
  read -r status seconds < "$run_folder/status"
  local totals
  totals=$(grep -E '^LOCKSTEP clk cycles [0-9]+' "$log" | tail -1)
  cycles=$(sed -E 's/^LOCKSTEP clk cycles ([0-9]+).*/\1/' <<< "$totals")
  differences=$(sed -E 's/.*differences ([0-9]+)$/\1/' <<< "$totals")
  elapsed=$seconds
  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
    note="no end after $limit s"
  elif [ -z "$totals" ]; then
    result=BROKEN
    note="no comparison totals, exit $status"
    cycles=-
    differences=-
  elif [ "$differences" -gt 0 ]; then
    result=DIFFER
    note=$(grep -E '^ERROR.*LOCKSTEP difference' "$log" | head -1 | sed -E 's/^.*LOCKSTEP difference at //')
  elif grep -qE '^(ERROR|FATAL)' "$log"; then
    result=FAIL
    note=$(grep -E '^(ERROR|FATAL)' "$log" | head -1 | cut -c1-160)
  else
    local closing
    if [ "$top" = lockstep_random_tb ]; then
      closing=$(grep -E '^RANDOM (PASS|FAIL)' "$log" | tail -1)
      [ "$closing" = "RANDOM PASS" ] && note=$(grep -E '^packets ' "$log" | cut -d, -f1-2)
    else
      closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      note=""
    fi
    if [ "$status" -ne 0 ]; then
      result=FAIL
      note="exit $status"
    elif [ "$closing" != "BENCH PASS" ] && [ "$closing" != "RANDOM PASS" ]; then
      result=FAIL
      note="closing line '${closing:-none}'"
    else
      result=PASS
    fi
  fi
}

passed=0
failed=0
{
  echo "lockstep of $candidate against $golden"
  echo "pair: $(tr '\n' ' ' < "$folder/pair.log")"
  echo "sha256 of rtl/*.sv: golden $(cat "$golden"/rtl/*.sv | sha256sum | cut -c1-16), candidate $(cat "$candidate"/rtl/*.sv | sha256sum | cut -c1-16)"
  echo
  printf '%-38s %-8s %10s %12s %8s  %s\n' run verdict "clk cycles" differences seconds note
} > "$summary"
for index in "${!names[@]}"; do
  name=${names[$index]}
  IFS='|' read -r top _ <<< "${commands[$index]}"
  verdict "$folder/runs/$name" "$top"
  printf '%-38s %-8s %10s %12s %8s  %s\n' "$name" "$result" "$cycles" "$differences" "$elapsed" "$note" >> "$summary"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
{
  echo
  echo "random runs: $random_cycles cycles each, seed and pclk period in ns: ${random_runs[*]}"
  echo "wall time $((SECONDS - started)) s with $jobs runs at a time"
  echo "$passed passed, $failed failed"
} >> "$summary"
cat "$summary"
[ $failed -eq 0 ]
