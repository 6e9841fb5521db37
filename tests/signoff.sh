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

evenrun_strip_signoff() {
  [ -s build/flow/results/sky130hd/upland_rx/strip_evenrun_eco/6_final.def ] || { echo "the revision has no routed layout"; return 1; }
  signoff_full upland_rx_evenrun_strip
}

# the earlier releases' final DEFs and netlists against the hashes of their release runs
layouts_identical() {
  make --no-print-directory evenrun-final spares-final lenbound-final || return 1
  grep -v '^#' runs/release_layouts.sha256 | sha256sum --check --strict
}

# every release when SIGNOFF_RELEASES is all, else the newest with the earlier ones shown unchanged
SIGNOFF_RELEASES=${SIGNOFF_RELEASES:-newest}

if [ "$SIGNOFF_RELEASES" = all ]; then
  step signoff_upland_rx signoff_full upland_rx
  step scan_base env BUILD_DIR="$LOG_DIR/scan_base" tests/scan/run.sh "$FINAL_NETLIST"
  step floorplan_base make --no-print-directory check-floorplan
  step four_state env BUILD_DIR="$LOG_DIR/xprop" tools/xprop.sh
  step latency env BUILD_DIR="$LOG_DIR/latency" tests/latency/run.sh

  step strip_layout make --no-print-directory strip-final
  step strip_pins make --no-print-directory pin-report
  step strip_floorplan make --no-print-directory check-floorplan-strip
  step strip_scan make --no-print-directory strip-scan
  step strip_equiv make --no-print-directory strip-equiv
  step signoff_upland_rx_strip strip_signoff

  # release 1.1: the even-run rule as an ECO on the base's final layout, judged on the changed sources
  EVENRUN_RESULTS=build/flow/results/sky130hd/upland_rx/evenrun
  EVENRUN_STRIP=(STRIP_VARIANT=strip_evenrun STRIP_SOURCE=evenrun/6_final)

  step evenrun_layout make --no-print-directory evenrun-final
  step signoff_upland_rx_evenrun signoff_full upland_rx_evenrun
  step scan_evenrun env BUILD_DIR="$LOG_DIR/scan_evenrun" tests/scan/run.sh "$EVENRUN_RESULTS/6_final.v"
  step four_state_evenrun env BUILD_DIR="$LOG_DIR/xprop_evenrun" RTL_DIR=build/evenrun/src/rtl tools/xprop.sh
  step latency_evenrun env BUILD_DIR="$LOG_DIR/latency_evenrun" RTL_DIR=build/evenrun/src/rtl tests/latency/run.sh

  # its revision, from the ECO's final layout; the logic items run on the layout with the clock tree

  step evenrun_strip_layout make --no-print-directory strip-cts "${EVENRUN_STRIP[@]}"
  step evenrun_strip_logic strip_logic upland_rx_evenrun_strip strip_evenrun
  step evenrun_strip_pins make --no-print-directory pin-report "${EVENRUN_STRIP[@]}" PIN_REPORT=build/flow/pins/compare_evenrun.txt
  step evenrun_strip_abstract make --no-print-directory strip-abstract "${EVENRUN_STRIP[@]}"
  step evenrun_strip_final make --no-print-directory strip-final "${EVENRUN_STRIP[@]}"
  step signoff_upland_rx_evenrun_strip evenrun_strip_signoff

  # release 1.1's views and its store-full run on the patched copy
  step views_evenrun make --no-print-directory views-one VIEW_VARIANT=evenrun HANDOFF_NAME=evenrun
  step store_fill_evenrun tests/long/store_fill.sh "$LOG_DIR/store_fill_evenrun" build/evenrun/src

  # release 1.2: spare cells on release 1.1's final layout; releases 1.0 and 1.1 must rebuild unchanged, which
  # the release runs' DEFs and GDS show when this run is compared with theirs (flow/gds_compare.py)
  SPARES_RESULTS=build/flow/results/sky130hd/upland_rx/spares

  step spares_layout make --no-print-directory spares-final
  step signoff_upland_rx_spares signoff_full upland_rx_spares
  step scan_spares env BUILD_DIR="$LOG_DIR/scan_spares" tests/scan/run.sh "$SPARES_RESULTS/6_final.v"
  step four_state_spares env BUILD_DIR="$LOG_DIR/xprop_spares" RTL_DIR=build/evenrun/src/rtl tools/xprop.sh
  step latency_spares env BUILD_DIR="$LOG_DIR/latency_spares" RTL_DIR=build/evenrun/src/rtl tests/latency/run.sh
  step floorplan_spares make --no-print-directory check-floorplan-spares
  step spares_fit make --no-print-directory spares-fit
  step views_spares make --no-print-directory views-one VIEW_VARIANT=spares HANDOFF_NAME=spares

  # its revision, from the spares base's final layout, with the spares of the ceded rows moved by script
  SPARES_STRIP=(STRIP_VARIANT=strip_spares STRIP_SOURCE=spares/6_final STRIP_FLOORPLAN_AFTER=flow/strip_spares.tcl)

  step spares_strip_layout make --no-print-directory strip-cts "${SPARES_STRIP[@]}"
  step spares_strip_logic strip_logic upland_rx_spares_strip strip_spares
  step spares_strip_pins make --no-print-directory pin-report "${SPARES_STRIP[@]}" PIN_REPORT=build/flow/pins/compare_spares.txt
  step spares_strip_abstract make --no-print-directory strip-abstract "${SPARES_STRIP[@]}"
else
  # the earlier releases' final layouts must be byte for byte those of their release runs, whose clean runs
  # signed them off (runs/release.rst); release 1.3's revision reads release 1.2's revision floorplan
  step earlier_layouts layouts_identical
  step spares_strip_floorplan make --no-print-directory strip-floorplan STRIP_VARIANT=strip_spares \
    STRIP_SOURCE=spares/6_final STRIP_FLOORPLAN_AFTER=flow/strip_spares.tcl
fi


# release 1.3: the capture-length bound as a metal-only change on release 1.2's spares, judged on the changed sources
LENBOUND_RESULTS=build/flow/results/sky130hd/upland_rx/lenbound

step lenbound_layout make --no-print-directory lenbound-final
step lenbound_sources make --no-print-directory lenbound-synth
step signoff_upland_rx_lenbound signoff_full upland_rx_lenbound
step scan_lenbound env BUILD_DIR="$LOG_DIR/scan_lenbound" tests/scan/run.sh "$LENBOUND_RESULTS/6_final.v"
step four_state_lenbound env BUILD_DIR="$LOG_DIR/xprop_lenbound" RTL_DIR=build/lenbound/src/rtl tools/xprop.sh
step latency_lenbound env BUILD_DIR="$LOG_DIR/latency_lenbound" RTL_DIR=build/lenbound/src/rtl tests/latency/run.sh
step store_fill_lenbound tests/long/store_fill.sh "$LOG_DIR/store_fill_lenbound" build/lenbound/src
step views_lenbound make --no-print-directory views-one VIEW_VARIANT=lenbound HANDOFF_NAME=lenbound

# the misread-length scenario must fail on release 1.2's RTL and netlists, and the masks may differ on met1 to
# met4 and their vias only
step lenbound_release12 make --no-print-directory lenbound-release12-check
step masks_lenbound make --no-print-directory masks-lenbound

# its revision, with the unused spares where release 1.2's revision put them and the used ones placed as logic
LENBOUND_STRIP=(STRIP_VARIANT=strip_lenbound STRIP_SOURCE=lenbound/6_final STRIP_FLOORPLAN_AFTER=flow/strip_lenbound.tcl
                STRIP_CHANGE_PLAN=build/lenbound/stage/plan.json
                "STRIP_FLOORPLAN_READS=flow/strip_spares.tcl build/flow/results/sky130hd/upland_rx/strip_spares/2_floorplan.def")

step lenbound_strip_layout make --no-print-directory strip-cts "${LENBOUND_STRIP[@]}"
step lenbound_strip_logic strip_logic upland_rx_lenbound_strip strip_lenbound
step lenbound_strip_pins make --no-print-directory pin-report "${LENBOUND_STRIP[@]}" PIN_REPORT=build/flow/pins/compare_lenbound.txt
step lenbound_strip_abstract make --no-print-directory strip-abstract "${LENBOUND_STRIP[@]}"

# release 1.4: release 1.3's function at lower power, the power variant from synthesis through its repair and
# the spares stage, judged on the copy of eco/power
POWER_RESULTS=build/power/flow/results/sky130hd/upland_rx

# the spares stage keeps its own frozen table and goals
power_spares_goals() {
  signoff run signoff/upland_rx_power_spares.toml -j "$SIGNOFF_THREADS" --only frozen,goals \
    --out "$SIGNOFF_DIR/upland_rx_power_spares" || return 1
  tail -1 "$LOG_DIR/power_spares_goals.log" | grep -q '^SIGNOFF PARTIAL'
}

step power_layout make --no-print-directory power-spares-final
step signoff_upland_rx_power signoff_full upland_rx_power
step power_spares_goals power_spares_goals
step scan_power env BUILD_DIR="$LOG_DIR/scan_power" tests/scan/run.sh "$POWER_RESULTS/spares/6_final.v"
step four_state_power env BUILD_DIR="$LOG_DIR/xprop_power" RTL_DIR=build/power/src/rtl tools/xprop.sh
step latency_power env BUILD_DIR="$LOG_DIR/latency_power" RTL_DIR=build/power/src/rtl tests/latency/run.sh
step store_fill_power tests/long/store_fill.sh "$LOG_DIR/store_fill_power" build/power/src
step floorplan_power make --no-print-directory check-floorplan-power POWER_CHECK_DEF=$POWER_RESULTS/spares/6_final.def
step macros_power make --no-print-directory compare-floorplan-power POWER_CHECK_DEF=$POWER_RESULTS/spares/6_final.def
step power_table make --no-print-directory check-power-table
step views_power make --no-print-directory power-views

# its revision, from release 1.4's final layout in the power variant's folder, with the spares of the ceded rows
# moved by script
step power_strip_layout make --no-print-directory power-strip-cts
step power_strip_logic strip_logic upland_rx_power_strip strip_power
step power_strip_pins make --no-print-directory power-strip-pins
step power_strip_abstract make --no-print-directory power-strip-abstract

for name in upland_rx upland_rx_strip upland_rx_evenrun upland_rx_evenrun_strip upland_rx_spares upland_rx_lenbound upland_rx_power; do
  echo "$name:"
  grep -E '^(PASS|FAIL) ' "$LOG_DIR/signoff_$name.log" 2>/dev/null | sed 's/^/    /'
done
for name in strip_pins evenrun_strip_pins spares_strip_pins lenbound_strip_pins; do
  [ -f "$LOG_DIR/$name.log" ] && grep -E '^(PASS|FAIL) ' "$LOG_DIR/$name.log" | sed 's/^/    /'
done
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
