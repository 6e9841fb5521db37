#!/bin/bash
# usage: tests/long/store_fill.sh [folder] [sources]   (from the repository root, default build/long/store_fill)
# sources: a copy of design.json, rtl, tb and tests, such as a release's patched copy, in place of the repository's
set -eu

folder=${1:-build/long/store_fill}
sources_root=${2:-.}
threads=4
limit=900

for file in tests/cases/gen_cases.py tb/upland_rx_tb.sv tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv design.json; do
  if [ ! -f "$sources_root/$file" ]; then
    echo "FAIL store_fill: missing $file"
    exit 1
  fi
done
rm -rf "$folder/tests" "$folder/sim"
mkdir -p "$folder/tests/cases"

# the scenario keeps cap_ready low until the store has refused captures
if ! python3 "$sources_root/tests/cases/gen_cases.py" --store-fill --only store_full --out "$folder/tests/cases" > "$folder/cases.log" 2>&1; then
  echo "FAIL store_fill: case generation, see $folder/cases.log"
  exit 1
fi
counters=$(awk '$1 == "C" { print $4 }' "$folder/tests/cases/store_full.scn")
if [ -z "$counters" ] || [ "$counters" -eq 0 ]; then
  echo "FAIL store_fill: the scenario expects no DROP_FULL count"
  exit 1
fi

# the bench reads its tables and scenario from tests/cases of its working folder, so it runs there
root=$(pwd)
sources=()
# a copy's design.json names its files from the repository's root
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$sources_root/design.json"); do
  sources+=("$root/$file")
done
for file in "$sources_root"/tb/models/*.v "$sources_root/tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv" "$sources_root/tb/upland_rx_tb.sv"; do
  sources+=("$root/$file")
done
started=$(date +%s)
status=0
(cd "$folder" && "$root/tools/sim.sh" run --dir sim --top upland_rx_tb --timescale 1ns/1ps --threads $threads \
  --timeout $limit "${sources[@]}" +test=store_full +period_ns=10) > "$folder/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - started ))
last=$(tail -n 1 "$folder/run.log")
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL store_fill: exit $status, last line '$last' after $seconds s, see $folder/run.log and $folder/sim"
  exit 1
fi
grep -E "DROP_FULL|FIGURE cycles" "$folder/run.log"
echo "PASS store_fill: $counters captures refused for lack of room, $seconds s"
