#!/bin/sh
# lints the whole top and runs the history, capture and store benches
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/rtl_b/unit}
mkdir -p "$out"
status=0

rtl="rtl/upland_rx_pkg.sv $(ls rtl/*.sv | grep -v upland_rx_pkg.sv)"
if tools/sim.sh lint --dir "$out/lint" --top upland_rx --waivers tests/unit/upland_rx_waivers.vlt $rtl \
    tb/models/*.v tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv > "$out/lint.txt" 2>&1; then
  echo "LINT PASS upland_rx"
else
  head -n 20 "$out/lint.txt"
  echo "LINT FAIL upland_rx, see $out/lint/lint.log"
  status=1
fi

run_bench() {
  name=$1
  shift
  for seed in 1 2 3; do
    log=$out/$name.$seed.log
    tools/sim.sh run --dir "$out/$name" --top ${name}_tb --seed $seed --threads 4 --timeout 120 \
      rtl/upland_rx_pkg.sv "$@" tests/unit/${name}_tb.sv +seed=$seed > "$log" 2>&1
    result=$?
    if [ $result -ne 0 ] || [ "$(grep -c '^UNIT PASS' "$log")" != 1 ] || grep -qE '^UNIT FAIL|^ERROR|^FATAL' "$log"; then
      grep -E 'FAIL|^ERROR|^FATAL' "$log" | head -n 10
      [ -s "$log" ] || tail -n 5 "$out/$name/simulator_seed$seed.log"
      echo "UNIT FAIL $name seed $seed (exit $result), see $log and $out/$name/simulator_seed$seed.log"
      status=1
    else
      echo "UNIT PASS $name seed $seed"
    fi
  done
}

run_bench pkt_store rtl/pkt_store.sv rtl/store_ram.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
run_bench capture_path rtl/corr_engine.sv rtl/cap_ctrl.sv rtl/pkt_store.sv rtl/hist_ram.sv rtl/store_ram.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

exit $status
