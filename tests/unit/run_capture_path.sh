#!/bin/sh
# lints the whole top and runs the history, capture and store benches
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/rtl_b/unit}
mkdir -p "$out"
status=0

rtl="rtl/upland_rx_pkg.sv $(ls rtl/*.sv | grep -v upland_rx_pkg.sv)"
if verilator --lint-only -Wall --top-module upland_rx tests/unit/upland_rx_waivers.vlt $rtl \
    tb/models/*.v tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv > "$out/lint.log" 2>&1; then
  echo "LINT PASS upland_rx"
else
  grep -E '^%' "$out/lint.log" | head -n 20
  echo "LINT FAIL upland_rx"
  status=1
fi

run_bench() {
  name=$1
  shift
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ${name}_tb \
      -Mdir "$out/$name" rtl/upland_rx_pkg.sv "$@" tests/unit/${name}_tb.sv > "$out/$name.build.log" 2>&1; then
    grep -E '^%Error' "$out/$name.build.log" | head -n 20
    echo "UNIT FAIL $name (build)"
    status=1
    return
  fi
  for seed in 1 2 3; do
    timeout 120 "$out/$name/V${name}_tb" +seed=$seed > "$out/$name.$seed.log" 2>&1
    result=$?
    if [ $result -ne 0 ] || [ "$(grep -c '^UNIT PASS' "$out/$name.$seed.log")" != 1 ] \
        || grep -qE '^UNIT FAIL|Assertion failed|%Error' "$out/$name.$seed.log"; then
      grep -E 'FAIL|Assertion|%Error' "$out/$name.$seed.log" | head -n 10
      echo "UNIT FAIL $name seed $seed (exit $result)"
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
