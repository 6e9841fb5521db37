#!/bin/bash
set -u

RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/ownchecks/xprop}
THREADS=4
RUN_TIMEOUT=600
BENCH=xprop_tb
SEEDS=(1 2 3 4 5 6 7 8)

fail() {
  echo "FAIL xprop: $1"
  echo "0 passed, ${#SEEDS[@]} failed"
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
          tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv tests/xprop/$BENCH.sv)

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$BUILD_DIR"
mkdir -p "$BUILD_DIR"
printf '%s\n' "${sources[@]}" > "$BUILD_DIR/files.f"

# poppy simulates in four states, so every register and SRAM word starts unknown
passed=0
failed=0
for seed in "${SEEDS[@]}"; do
  log=$BUILD_DIR/seed$seed.log
  timeout $RUN_TIMEOUT poppy sim -f "$BUILD_DIR/files.f" --top $BENCH --seed $seed \
    --threads $THREADS --build-threads $THREADS > "$log" 2>&1
  status=$?

  problems=0
  passes=0
  checked=""
  while IFS= read -r line; do
    case $line in
      "PASS $BENCH")
        passes=$((passes + 1)) ;;
      "CHECKED "*)
        checked=$line ;;
      "ERROR"* | "FAIL $BENCH:"* | "       Time: "*)
        echo "$line"
        problems=$((problems + 1)) ;;
      *": warning: "*)
        echo "$line" ;;
      *)
        echo "$line"
        echo "unparsed line in $log"
        problems=$((problems + 1)) ;;
    esac
  done < "$log"

  # every count must show that its part of the run took place
  if ! [[ $checked =~ ^CHECKED\ clk_cycles\ [1-9][0-9]*\ pclk_cycles\ [1-9][0-9]*\ reads\ [1-9][0-9]*\ writes\ [1-9][0-9]*\ windows\ [1-9][0-9]*\  ]]; then
    echo "no counts of checked cycles, reads, writes and windows in $log"
    problems=$((problems + 1))
  fi

  if [ $status -eq 124 ]; then
    echo "FAIL xprop seed $seed: timed out after $RUN_TIMEOUT s"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || [ $problems -ne 0 ] || [ $passes -ne 1 ]; then
    echo "FAIL xprop seed $seed (exit $status), see $log"
    failed=$((failed + 1))
  else
    echo "PASS xprop seed $seed: ${checked#CHECKED }"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
