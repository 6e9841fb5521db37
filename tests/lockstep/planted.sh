#!/bin/bash
# usage: tests/lockstep/planted.sh GOLDEN FOLDER   (from the repository root)
# passes only when the lockstep finds the planted difference in the outputs and every run reached its end
set -u

golden=${1:?usage: tests/lockstep/planted.sh GOLDEN FOLDER}
folder=${2:?usage: tests/lockstep/planted.sh GOLDEN FOLDER}
copy=$folder/copy
summary=$folder/summary.txt

rm -rf "$folder"
mkdir -p "$copy"

fail() {
  { echo "planted difference in $copy"; echo "FAIL: $1"; } > "$summary"
  echo "FAIL lockstep_bad: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# the estimate loads on half_done, one cycle ahead of difference_done, and still clears on a restart
[ -f "$golden/design.json" ] || fail "no $golden/design.json"
cp -r "$golden/rtl" "$golden/design.json" "$copy"/ || fail "cannot copy $golden"
patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$copy" < tests/lockstep/planted.patch || fail "tests/lockstep/planted.patch does not apply"
cmp -s "$golden/rtl/chan_unit.sv" "$copy/rtl/chan_unit.sv" && fail "the patch left chan_unit.sv as it was"
python3 - "$golden" "$copy" <<'PYTHON' || fail "cannot point $copy/design.json at the copy"
import json
import os
import sys

golden, copy = (name.rstrip("/") for name in sys.argv[1:])
path = os.path.join(copy, "design.json")
design = json.load(open(path))
moved = []
for name in design["files"]:
    if not name.startswith(golden + "/"):
        sys.exit(f"{name} does not lie in {golden}")
    moved.append(copy + name[len(golden):])
design["files"] = moved
json.dump(design, open(path, "w"), indent=2)
PYTHON

tests/lockstep/run.sh "$golden" "$copy" "$folder/lockstep" > "$folder/lockstep.log" 2>&1
status=$?
table=$folder/lockstep/summary.txt
[ -f "$table" ] || fail "the lockstep left no summary, see $folder/lockstep.log"
found=$(awk '$2 == "DIFFER" { print $1 }' "$table")
stuck=$(awk '$2 == "BROKEN" || $2 == "TIMEOUT" { print $1 }' "$table")
{
  echo "planted difference in $copy (tests/lockstep/planted.patch)"
  echo
  cat "$table"
  echo
} > "$summary.new"
mv "$summary.new" "$summary"
if [ $status -eq 0 ]; then
  echo "FAIL: the lockstep passed on the planted difference" >> "$summary"
elif [ -n "$stuck" ]; then
  echo "FAIL: runs without an end: $(echo $stuck)" >> "$summary"
elif [ -z "$found" ]; then
  echo "FAIL: the lockstep failed, but no run found a difference in the outputs" >> "$summary"
else
  echo "PASS: the lockstep failed as it must, with differences in the outputs in $(echo "$found" | wc -l) runs: $(echo $found)" >> "$summary"
fi
cat "$summary"
if tail -1 "$summary" | grep -q '^PASS'; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
