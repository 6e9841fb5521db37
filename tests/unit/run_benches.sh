#!/bin/bash
set -u

BUILD_DIR=${BUILD_DIR:-build/unit}
THREADS=4
TIMEOUT=300

sources_of() {
  case $1 in
    front_end_tb)
      echo rtl/upland_rx_pkg.sv rtl/reset_sync.sv rtl/fe_input.sv rtl/fe_atan.sv rtl/fe_diff.sv tests/unit/front_end_tb.sv ;;
    chan_unit_tb)
      echo rtl/upland_rx_pkg.sv rtl/clk_gate.sv rtl/chan_unit.sv tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv tests/unit/chan_unit_tb.sv ;;
    apb_bridge_tb)
      echo rtl/upland_rx_pkg.sv rtl/sync2.sv rtl/reset_sync.sv rtl/apb_bridge.sv rtl/regfile.sv tests/unit/apb_bridge_tb.sv ;;
    *)
      return 1 ;;
  esac
}

# apb_bridge_tb runs from several random start states
runs_of() {
  case $1 in
    apb_bridge_tb)
      for seed in 1 2 3 4; do
        echo "+seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed"
      done ;;
    *)
      echo "+verilator+seed+1" ;;
  esac
}

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(front_end_tb chan_unit_tb apb_bridge_tb)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  if ! sources=$(sources_of "$bench"); then
    echo "FAIL $bench: unknown bench"
    failed=$((failed + 1))
    continue
  fi
  for file in $sources; do
    if [ ! -f "$file" ]; then
      echo "FAIL $bench: missing $file"
      failed=$((failed + 1))
      continue 2
    fi
  done
  directory=$BUILD_DIR/$bench
  mkdir -p "$directory"
  if ! verilator --binary --timing --timescale 1ns/10ps -j $THREADS -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$directory/obj" -o "$bench" $sources > "$directory/build.log" 2>&1; then
    echo "FAIL $bench: build, see $directory/build.log"
    failed=$((failed + 1))
    continue
  fi
  while read -r arguments; do
    log=$directory/run.log
    timeout $TIMEOUT "$directory/obj/$bench" $arguments > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $bench\$" "$log" && ! grep -q "^ERROR" "$log"; then
      echo "PASS $bench $arguments"
      passed=$((passed + 1))
    else
      grep -m 5 -e "^ERROR" -e "Error" -e "Fatal" "$log"
      echo "FAIL $bench $arguments (exit $status)"
      failed=$((failed + 1))
    fi
  done < <(runs_of "$bench")
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
