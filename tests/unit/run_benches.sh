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

# apb_bridge_tb runs from several random start states of the bridge, the register file and their synchronizers
seeds_of() {
  case $1 in
    apb_bridge_tb)
      echo 1 2 3 4 ;;
    *)
      echo 1 ;;
  esac
}

random_start_of() {
  case $1 in
    apb_bridge_tb)
      echo apb_bridge regfile sync2 reset_sync ;;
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
  options=()
  for module in $(random_start_of "$bench"); do
    options+=(--random-start "$module")
  done
  for seed in $(seeds_of "$bench"); do
    log=$directory/seed$seed.log
    tools/sim.sh run --dir "$directory" --top "$bench" --timescale 1ns/10ps --seed $seed --threads $THREADS \
      --timeout $TIMEOUT "${options[@]}" $sources +seed=$seed > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $bench\$" "$log" && ! grep -q -e "^ERROR" -e "^FATAL" "$log"; then
      echo "PASS $bench seed $seed"
      passed=$((passed + 1))
    else
      grep -m 5 -e "^ERROR" -e "^FATAL" "$log" || tail -n 5 "$directory/simulator_seed$seed.log"
      echo "FAIL $bench seed $seed (exit $status), see $log and $directory/simulator_seed$seed.log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
