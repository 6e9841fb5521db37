#!/bin/bash
set -u

RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/ownchecks/latency}
THREADS=4
TIMEOUT=1500
BENCH=latency_tb

fail() {
  echo "FAIL latency: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# the package comes first
sources=("$RTL_DIR/upland_rx_pkg.sv")
for file in "$RTL_DIR"/*.sv; do
  if [ "$file" != "$RTL_DIR/upland_rx_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
          tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv tests/latency/latency_tb.sv)

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$BUILD_DIR"
mkdir -p "$BUILD_DIR"

tools/sim.sh run --dir "$BUILD_DIR" --top $BENCH --timescale 1ns/1ps --threads $THREADS --timeout $TIMEOUT "${sources[@]}" \
  > "$BUILD_DIR/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after $TIMEOUT s"

passes=0
figure=""
while IFS= read -r line; do
  case $line in
    "PASS $BENCH:"*)
      passes=$((passes + 1)) ;;
    "FIGURE latency_cycles "*)
      figure=$line ;;
    "ERROR"* | "FATAL"* | "FAIL $BENCH:"*)
      echo "$line" ;;
    *)
      echo "$line"
      fail "unparsed line in $BUILD_DIR/run.log" ;;
  esac
done < "$BUILD_DIR/run.log"

[ -n "$figure" ] && echo "$figure"
[ $status -eq 0 ] || fail "bench exited with $status, see $BUILD_DIR/run.log and $BUILD_DIR/simulator_seed1.log"
grep -q -e "^ERROR" -e "^FATAL" -e "^FAIL " "$BUILD_DIR/run.log" && fail "see $BUILD_DIR/run.log"
[ $passes -eq 1 ] || fail "no pass line in $BUILD_DIR/run.log"
[ -n "$figure" ] || fail "no latency figure in $BUILD_DIR/run.log"

grep "^PASS $BENCH:" "$BUILD_DIR/run.log"
echo "1 passed, 0 failed"
