#!/bin/bash
# usage: flow/floorplan_trial.sh FLOW_DIR "FLOORPLAN ARGS"   (from the repository root, or make floorplan-trial)
# A floorplan judged before any closure: the base's placement, clock tree and global route, the revision derived
# from the base's database after its clock tree by the revision flow and globally routed, the revision's
# congestion map, the channel budget and the classification of the nets across each cut from the base's global
# route, and the figures of flow/trial_summary.py in FLOW_DIR/trial.json. A revision whose global route stops
# short of tracks is a result of the trial, not a failure; any other failed step fails the trial.
set -u
folder=$1
args=$2
run() {
  make --no-print-directory FLOW_DIR="$folder" "FLOORPLAN_ARGS=$args" STRIP_SOURCE=base/4_cts BUDGET_FROM=grt "$@"
}
log=$folder/trial.log
mkdir -p "$folder"
: > "$log"
for step in grt report-3_place; do
  run $step >> "$log" 2>&1 || { echo "FAIL floorplan trial: $step, see $log"; exit 1; }
done
run strip-grt >> "$log" 2>&1
status=$?
if [ $status -ne 0 ] && ! grep -q "GRT-0116" "$folder/logs/sky130hd/upland_rx/strip/5_1_grt.log" 2>/dev/null; then
  echo "FAIL floorplan trial: the revision did not reach its global route, see $log"
  exit 1
fi
for step in strip-congestion-map channel-budget cut-classes; do
  run $step >> "$log" 2>&1 || { echo "FAIL floorplan trial: $step, see $log"; exit 1; }
done
# the revision's pins against the base's, supply shapes included; a difference is a result of the trial
run pin-report >> "$log" 2>&1
echo $? > "$folder/pins/exit"
python3 flow/trial_summary.py "$folder" > "$folder/trial.json" || { echo "FAIL floorplan trial: summary"; exit 1; }
python3 -c "
import json, sys
d = json.load(open(sys.argv[1]))
b, r = d['base_grt'], d['revision_grt']
print(f\"floorplan trial {sys.argv[2]}: base {b['first']} to {b['end']} edges short, revision {r['first']} to {r['end']}, \"
      f\"placed setup {d['placed_setup_ns']:+.3f} ns, bus tree {d['bus_tree_um'] / 1000:.2f} mm\")
" "$folder/trial.json" "$args"
