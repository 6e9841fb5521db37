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
  signoff run signoff/upland_rx.toml -j "$SIGNOFF_THREADS" $SIGNOFF_ARGS --out "$SIGNOFF_DIR/full" || return 1
  tail -1 "$LOG_DIR/signoff.log" | grep -q '^SIGNOFF PASS'
}

step signoff signoff_full
step scan env BUILD_DIR="$LOG_DIR/scan" tests/scan/run.sh "$FINAL_NETLIST"
step four_state env BUILD_DIR="$LOG_DIR/xprop" tools/xprop.sh
step latency env BUILD_DIR="$LOG_DIR/latency" tests/latency/run.sh
step floorplan make --no-print-directory check-floorplan

grep -E '^(PASS|FAIL) ' "$LOG_DIR/signoff.log" | sed 's/^/    /'
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
