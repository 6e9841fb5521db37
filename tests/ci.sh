#!/bin/bash
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $CI_DIR/$name.log:"
    tail -15 "$CI_DIR/$name.log" | sed 's/^/    /'
  fi
}

# a partial verdict is the pass of --only; anything else fails
signoff_function() {
  signoff run signoff/upland_rx.toml -j 4 --only lock,design,bench,coverage,mutants --out "$CI_DIR/signoff_function" || return 1
}

verdict_partial() {
  tail -1 "$CI_DIR/$1.log" | grep -q '^SIGNOFF PARTIAL'
}

# the same checks on release 1.1's changed sources, the copy with the patches of eco/even_run
signoff_function_evenrun() {
  make --no-print-directory evenrun-src || return 1
  signoff run signoff/upland_rx_evenrun.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff_function_evenrun" || return 1
}

# the same checks on release 1.4's copy, built here so that the steps below find it made
signoff_function_power() {
  signoff run signoff/upland_rx_power.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out "$CI_DIR/signoff_function_power" || return 1
}

make --no-print-directory power-src > "$CI_DIR/power_sources_first.log" 2>&1

# sign-off's function checks run beside the flow, one configuration after the other
{
  signoff_function > "$CI_DIR/signoff_function.log" 2>&1
  signoff_function_evenrun > "$CI_DIR/signoff_function_evenrun.log" 2>&1
  signoff_function_power > "$CI_DIR/signoff_function_power.log" 2>&1
} &
function_pid=$!

step flow make ci-flow
step model_tests python3 tests/model/run_tests.py
step scenarios python3 -m model.check tests/cases/*.scn
step unit_benches env BUILD_DIR=$CI_DIR/unit tests/unit/run_benches.sh
step capture_path tests/unit/run_capture_path.sh $CI_DIR/capture
step latency env BUILD_DIR=$CI_DIR/latency tests/latency/run.sh
step four_state env BUILD_DIR=$CI_DIR/xprop tools/xprop.sh

# release 1.1's model, scenarios and own checks on the changed sources
step evenrun_sources make --no-print-directory evenrun-src
step evenrun_model_tests python3 build/evenrun/src/tests/model/run_tests.py
step evenrun_scenarios bash -c 'cd build/evenrun/src && python3 -m model.check tests/cases/*.scn'
step evenrun_latency env BUILD_DIR=$CI_DIR/latency_evenrun RTL_DIR=build/evenrun/src/rtl tests/latency/run.sh
step evenrun_four_state env BUILD_DIR=$CI_DIR/xprop_evenrun RTL_DIR=build/evenrun/src/rtl tools/xprop.sh
step spares_config signoff validate signoff/upland_rx_spares.toml

# release 1.3's rule in the model, its scenarios and own checks on the changed sources; the packet sweep is
# left to the record, as it takes 13 minutes on four processes
step lenbound_sources make --no-print-directory lenbound-src
step lenbound_model_tests bash -c 'cd build/lenbound/src && python3 tests/model/run_tests.py test_bound_is_the_clamp test_scenario_records'
step lenbound_scenarios bash -c 'cd build/lenbound/src && python3 -m model.check tests/cases/*.scn'
step lenbound_latency env BUILD_DIR=$CI_DIR/latency_lenbound RTL_DIR=build/lenbound/src/rtl tests/latency/run.sh
step lenbound_four_state env BUILD_DIR=$CI_DIR/xprop_lenbound RTL_DIR=build/lenbound/src/rtl tools/xprop.sh
step lenbound_config bash -c 'signoff validate signoff/upland_rx_lenbound.toml && signoff validate signoff/upland_rx_lenbound_strip.toml'

# release 1.4's copy: its model and scenarios, latency and four-state checks, the lockstep simulation against
# release 1.3's RTL, the power table against release 1.3's, and its configurations
step power_sources make --no-print-directory power-src
step power_model_tests bash -c 'cd build/power/src && python3 tests/model/run_tests.py test_bound_is_the_clamp test_scenario_records'
step power_scenarios bash -c 'cd build/power/src && python3 -m model.check tests/cases/*.scn'
step power_latency env BUILD_DIR=$CI_DIR/latency_power RTL_DIR=build/power/src/rtl tests/latency/run.sh
step power_four_state env BUILD_DIR=$CI_DIR/xprop_power RTL_DIR=build/power/src/rtl tools/xprop.sh
step power_equiv make --no-print-directory power-equiv
step power_equiv_bad make --no-print-directory power-equiv-bad
step lockstep_self make --no-print-directory lockstep-self
step lockstep_bad make --no-print-directory lockstep-bad
step lockstep make --no-print-directory lockstep
step power_table make --no-print-directory check-power-table check-power-table-bad
step power_config bash -c 'for config in signoff/upland_rx_power*.toml; do signoff validate $config || exit 1; done'

wait $function_pid
for name in signoff_function signoff_function_evenrun signoff_function_power; do
  if verdict_partial $name; then
    passed=$((passed + 1))
    echo "PASS $name (lock, design, bench, coverage, mutants)"
  else
    failed=$((failed + 1))
    failures+=($name)
    echo "FAIL $name, last lines of $CI_DIR/$name.log:"
    tail -25 "$CI_DIR/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL) ' "$CI_DIR/$name.log" | sed 's/^/    /'
done
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
