#!/bin/bash
set -u

NETLIST=${1:-}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHAINS=16
THREADS=4
TIMEOUT=2400
BENCH=scan_tb

fail() {
  echo "FAIL scan: $1"
  echo "0 passed, $CHAINS failed"
  exit 1
}

[ -n "$NETLIST" ] || fail "usage: tests/scan/run.sh NETLIST"
name=$(basename "$NETLIST" .v)
BUILD_DIR=${BUILD_DIR:-build/scan/$name}

models=("$CELL_MODELS/sky130_fd_sc_hd.v" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
sources=("$CELL_MODELS/primitives.v" "${models[@]}" "$NETLIST" tests/scan/$BENCH.sv)
for file in "${sources[@]}" tests/scan/chains.py; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$BUILD_DIR"
mkdir -p "$BUILD_DIR"

# chain lengths from the netlist
model_options=()
for model in "${models[@]}"; do
  model_options+=(--model "$model")
done
python3 tests/scan/chains.py "$NETLIST" "${model_options[@]}" --chains $CHAINS > "$BUILD_DIR/chains.log" 2>&1
trace_status=$?
[ $trace_status -le 1 ] || { cat "$BUILD_DIR/chains.log"; fail "netlist not read (exit $trace_status)"; }

declare -A length
declare -A netlist_fault
general_faults=()
chain_faults=0
flop_count=""
while IFS= read -r line; do
  if [[ $line =~ ^CHAIN\ ([0-9]+)\ length\ ([0-9]+)\  ]]; then
    length[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  elif [[ $line =~ ^FAULT\ chain\ ([0-9]+):\ (.*)$ ]]; then
    chain=${BASH_REMATCH[1]}
    chain_faults=$((chain_faults + 1))
    netlist_fault[$chain]="${netlist_fault[$chain]:+${netlist_fault[$chain]}, }${BASH_REMATCH[2]}"
  elif [[ $line =~ ^FAULT\ (.*)$ ]]; then
    general_faults+=("${BASH_REMATCH[1]}")
  elif [[ $line =~ ^FLOPS\ ([0-9]+)\ on_chains\ ([0-9]+)$ ]]; then
    flop_count="${BASH_REMATCH[1]} scan flip-flops, ${BASH_REMATCH[2]} on the chains"
  else
    echo "$line"
    fail "unparsed line in $BUILD_DIR/chains.log"
  fi
done < "$BUILD_DIR/chains.log"
[ -n "$flop_count" ] || fail "no flip-flop count in $BUILD_DIR/chains.log"
faults=$((${#general_faults[@]} + chain_faults))
if [ $trace_status -eq 0 ] && [ $faults -gt 0 ]; then
  fail "the chain check lists faults and exits 0"
fi
if [ $trace_status -eq 1 ] && [ $faults -eq 0 ]; then
  fail "the chain check exits 1 and lists no fault"
fi

plusargs=()
for ((chain = 0; chain < CHAINS; chain++)); do
  [ -n "${length[$chain]:-}" ] || fail "no length for chain $chain in $BUILD_DIR/chains.log"
  plusargs+=("+length$chain=${length[$chain]}")
done

# the kit's functional models without delays, with every flip-flop unknown until the flush reaches it
tools/sim.sh run --dir "$BUILD_DIR" --top $BENCH --timescale 1ns/1ps --define FUNCTIONAL --define UNIT_DELAY= --no-specify \
  --threads $THREADS --timeout $TIMEOUT "${sources[@]}" "${plusargs[@]}" > "$BUILD_DIR/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after $TIMEOUT s"

declare -A result
done_line=""
while IFS= read -r line; do
  case $line in
    "PASS chain "* | "FAIL chain "*)
      chain=${line#* chain }
      chain=${chain%% *}
      [ -z "${result[$chain]:-}" ] || fail "chain $chain reported twice in $BUILD_DIR/run.log"
      result[$chain]=$line ;;
    "DONE $CHAINS chains")
      done_line=$line ;;
    "ERROR"* | "FATAL"*)
      echo "$line" ;;
    *)
      echo "$line"
      fail "unparsed line in $BUILD_DIR/run.log" ;;
  esac
done < "$BUILD_DIR/run.log"

[ $status -eq 0 ] || fail "bench exited with $status, see $BUILD_DIR/run.log and $BUILD_DIR/simulator_seed1.log"
[ -n "$done_line" ] || fail "bench did not finish, see $BUILD_DIR/run.log"

# a chain passes when the netlist and the simulation agree
passed=0
failed=0
for ((chain = 0; chain < CHAINS; chain++)); do
  line=${result[$chain]:-"FAIL chain $chain: no result in $BUILD_DIR/run.log"}
  if [ -n "${netlist_fault[$chain]:-}" ]; then
    line="FAIL chain $chain: ${netlist_fault[$chain]} (simulation: ${line#*: })"
  fi
  echo "$line"
  if [[ $line == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# a flip-flop on no chain fails the netlist as a whole
if [ ${#general_faults[@]} -gt 0 ]; then
  for fault in "${general_faults[@]}"; do
    echo "FAIL netlist: $fault"
  done
  failed=$((failed + 1))
fi
echo "$flop_count"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
