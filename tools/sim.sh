#!/bin/bash
set -u

POPPY=${POPPY:-poppy}
VERILATOR=${VERILATOR:-verilator}

usage() {
  echo "usage: tools/sim.sh run --dir DIR --top TOP [--timescale UNIT/PRECISION] [--define NAME[=VALUE]] [--seed N]" >&2
  echo "         [--random-start MODULE] [--no-specify] [--threads N] [--timeout SECONDS] FILE... [+PLUSARG...]" >&2
  echo "       tools/sim.sh lint --dir DIR --top TOP [--waivers FILE] FILE..." >&2
  exit 2
}

# benches that stay in Verilator, for the reasons in tools/README.rst
VERILATOR_BENCHES=" pkt_store_tb "

[ $# -gt 0 ] || usage
command=$1
shift

dir=""
top=""
timescale=""
seed=1
threads=1
limit=0
no_specify=false
defines=()
random_modules=()
waivers=()
files=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --dir) dir=$2; shift ;;
    --top) top=$2; shift ;;
    --timescale) timescale=$2; shift ;;
    --define) defines+=("$2"); shift ;;
    --seed) seed=$2; shift ;;
    --random-start) random_modules+=("$2"); shift ;;
    --no-specify) no_specify=true ;;
    --threads) threads=$2; shift ;;
    --timeout) limit=$2; shift ;;
    --waivers) waivers+=("$2"); shift ;;
    +*) plusargs+=("$1") ;;
    -*) echo "tools/sim.sh: unknown option $1" >&2; usage ;;
    *) files+=("$1") ;;
  esac
  shift
done
[ -n "$dir" ] && [ -n "$top" ] && [ ${#files[@]} -gt 0 ] || usage
mkdir -p "$dir"
log=$dir/lint.log
[ "$command" = lint ] || log=$dir/simulator_seed$seed.log
: > "$log"

# the bench's lines go to stdout, and the simulator's reports of $error, $fatal and failed assertions
# become lines that start with ERROR or FATAL, while whatever else the simulator prints goes to the log
filter_poppy() {
  awk -v log_file="$log" '
    /^       Time: / { print >> log_file; next }
    { print; fflush() }
  '
}

filter_verilator() {
  awk -v log_file="$log" '
    /%Fatal/ { print >> log_file; sub(/^.*%Fatal[^:]*: /, ""); print "FATAL: " $0; fflush(); next }
    /%Error/ { print >> log_file; sub(/^.*%Error[^:]*: /, ""); print "ERROR: " $0; fflush(); next }
    /^%Warning/ || /^- / || /^Aborting\.\.\.$/ { print >> log_file; next }
    { print; fflush() }
  '
}

run_poppy() {
  local arguments=(sim --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads")
  [ -n "$timescale" ] && arguments+=(--timescale "$timescale")
  for define in "${defines[@]}"; do
    arguments+=("-D$define")
  done
  if [ ${#random_modules[@]} -gt 0 ]; then
    arguments+=("--two-state=random:$seed")
    for module in "${random_modules[@]}"; do
      arguments+=(--two-state-module "$module")
    done
  fi
  $no_specify && arguments+=(-nospecify)
  echo "$POPPY ${arguments[*]} ${files[*]} ${plusargs[*]}" >> "$log"

  timeout "$limit" "$POPPY" "${arguments[@]}" "${files[@]}" "${plusargs[@]}" 2>> "$log" | filter_poppy
  return "${PIPESTATUS[0]}"
}

# Verilator skips the translation while the sources and options are unchanged
run_verilator() {
  local build=$dir/obj
  local arguments=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module "$top"
                   --Mdir "$build" -o "$top")
  [ -n "$timescale" ] && arguments+=(--timescale "$timescale")
  for define in "${defines[@]}"; do
    arguments+=("-D$define")
  done
  echo "$VERILATOR ${arguments[*]} ${files[*]}" >> "$log"

  timeout "$limit" "$VERILATOR" "${arguments[@]}" "${files[@]}" >> "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] || return $status

  local run_arguments=("+verilator+seed+$seed")
  [ ${#random_modules[@]} -gt 0 ] && run_arguments+=(+verilator+rand+reset+2)
  timeout "$limit" "$build/$top" "${run_arguments[@]}" "${plusargs[@]}" 2>&1 | filter_verilator
  return "${PIPESTATUS[0]}"
}

# Verilator, since Poppy's lint has no rule for a signal flopped both as a synchronous and an asynchronous reset
lint() {
  "$VERILATOR" --lint-only -Wall --top-module "$top" "${waivers[@]}" "${files[@]}" > "$log" 2>&1
  local status=$?
  grep -E '^%' "$log"
  return $status
}

case $command in
  run)
    if [[ $VERILATOR_BENCHES == *" $top "* ]]; then
      run_verilator
    else
      run_poppy
    fi ;;
  lint)
    lint ;;
  *)
    usage ;;
esac
