#!/bin/bash
set -u
cd "$(dirname "$0")/.."

SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-8}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
FINAL_NETLIST=${FINAL_NETLIST:?the final netlist is set by make signoff}
LOG_DIR=$SIGNOFF_DIR/own
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
    tail -15 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
}

# only a full pass counts
signoff_full() {
  local name=$1
  signoff run "signoff/$name.toml" -j "$SIGNOFF_THREADS" $SIGNOFF_ARGS --out "$SIGNOFF_DIR/$name" || return 1
  tail -1 "$LOG_DIR/signoff_$name.log" | grep -q '^SIGNOFF PASS'
}

# the revision is built from the base's final layout; its checks below read its latest layout,
# the final one once it is routed, else the one with its clock tree
strip_signoff() {
  [ -s build/flow/results/sky130hd/upland_rx/strip_eco/6_final.def ] || { echo "the revision has no routed layout"; return 1; }
  signoff_full upland_rx_strip
}

strip_logic() {
  local name=$1 variant=$2
  local out=$SIGNOFF_DIR/${name}_logic
  # the verdict is FAIL by the pending rows' own items, so the items below are judged from the report
  signoff run "signoff/$name.toml" -j "$SIGNOFF_THREADS" --only equiv,rtl,frozen \
    -D layout="$variant/4_cts" --out "$out"
  [ -s "$out/report.json" ] || { echo "no report in $out"; return 1; }
  python3 - "$out/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
checks = report["checks"]
failed = []

# the pending rows name these checks for the full run, which lacks a routed layout, so here sign-off adds an
# item that finds nothing under them; every other item must pass
for name in ("equiv", "rtl"):
    items = [item for item in checks.get(name, {}).get("items", []) if not item["name"].startswith("pending/")]
    if not items or any(item["status"] != "pass" for item in items):
        failed.append(name)
items = {item["name"]: item for item in checks.get("frozen", {}).get("items", [])}
if items.get("logic", {}).get("status") != "pass":
    failed.append("frozen:logic")
print("logic items of the revision:", "failed " + ", ".join(failed) if failed else "equiv, rtl and frozen:logic passed")
sys.exit(1 if failed else 0)
PYTHON
}

# every check of the release when SIGNOFF_RELEASES is all, the revision's routed layout and full sign-off
# included, which fail while it has none
SIGNOFF_RELEASES=${SIGNOFF_RELEASES:-newest}

step signoff_upland_rx signoff_full upland_rx
step scan_base env BUILD_DIR="$LOG_DIR/scan_base" tests/scan/run.sh "$FINAL_NETLIST"
step floorplan_base make --no-print-directory check-floorplan
step four_state env BUILD_DIR="$LOG_DIR/xprop" tools/xprop.sh
step latency env BUILD_DIR="$LOG_DIR/latency" tests/latency/run.sh
step store_fill tests/long/store_fill.sh "$LOG_DIR/store_fill"
step views_base make --no-print-directory views-one VIEW_VARIANT=eco HANDOFF_NAME=base

# the clean-packet scenario must fail on the slicers of releases 1.3, 2.0, 2.1 and 2.2
step slicer_release13 env BUILD_DIR="$LOG_DIR/slicer_release13" tests/slicer/release13_check.sh
step slicer_release20 env BUILD_DIR="$LOG_DIR/slicer_release20" tests/slicer/release20_check.sh
step slicer_release21 env BUILD_DIR="$LOG_DIR/slicer_release21" tests/slicer/release21_check.sh
step slicer_release22 env BUILD_DIR="$LOG_DIR/slicer_release22" tests/slicer/release22_check.sh

# the revision, from the base's final layout to its clock tree, with its logic items, pins and abstract
step strip_layout make --no-print-directory strip-cts
step strip_logic strip_logic upland_rx_strip strip
step strip_pins make --no-print-directory pin-report
step strip_abstract make --no-print-directory strip-abstract

if [ "$SIGNOFF_RELEASES" = all ]; then
  step strip_final make --no-print-directory strip-final
  step strip_floorplan make --no-print-directory check-floorplan-strip
  step strip_scan make --no-print-directory strip-scan
  step strip_equiv make --no-print-directory strip-equiv
  step signoff_upland_rx_strip strip_signoff
fi

for name in upland_rx upland_rx_strip; do
  [ -f "$LOG_DIR/signoff_$name.log" ] || continue
  echo "$name:"
  grep -E '^(PASS|FAIL) ' "$LOG_DIR/signoff_$name.log" | sed 's/^/    /'
done
[ -f "$LOG_DIR/strip_pins.log" ] && grep -E '^(PASS|FAIL) ' "$LOG_DIR/strip_pins.log" | sed 's/^/    /'
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
