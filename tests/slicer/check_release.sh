#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "usage: tests/slicer/check_release.sh RELEASE BUILD_DIR TEST..." >&2
  exit 2
fi
RELEASE=$1
BUILD_DIR=$2
shift 2
TESTS=("$@")
THREADS=4
TIMEOUT=300

stop() {
  echo "FAIL check_release $RELEASE: $1"
  exit 1
}

# each patch takes the slicer one release back, so an older release applies the newer ones first
case $RELEASE in
  2.2) patches=(tests/slicer/release22_slicer.patch) ;;
  2.1) patches=(tests/slicer/release22_slicer.patch tests/slicer/release21_slicer.patch) ;;
  2.0) patches=(tests/slicer/release22_slicer.patch tests/slicer/release21_slicer.patch tests/slicer/release20_slicer.patch) ;;
  1.3) patches=(tests/slicer/release22_slicer.patch tests/slicer/release21_slicer.patch tests/slicer/release20_slicer.patch
       tests/slicer/release13_slicer.patch) ;;
  *) stop "no patches for release $RELEASE" ;;
esac

# the release's slicer in a copy of the RTL, in a folder of its own
case $(realpath -m "$BUILD_DIR") in
  / | "$(pwd)" | "$(pwd)/rtl" | "$(pwd)/build")
    stop "$BUILD_DIR is not a folder of its own" ;;
esac
rm -rf "$BUILD_DIR"
mkdir -p "$BUILD_DIR"
cp -r rtl "$BUILD_DIR/rtl" || stop "cannot copy rtl/ to $BUILD_DIR"
for file in "${patches[@]}"; do
  patch -p1 --fuzz=0 --quiet -d "$BUILD_DIR" < "$file" || stop "$file does not apply"
done

# the bench's sources in the order of design.json, with the copy in place of rtl/
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/" + name if name.startswith("rtl/") else name)
for name in design["bench"]["files"]:
    print(name)
' "$BUILD_DIR")
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
sources+=(tb/models/*.v tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv)
[ ${#sources[@]} -gt 3 ] && [ -n "$timescale" ] || stop "no bench sources in design.json"
for file in "${sources[@]}"; do
  [ -f "$file" ] || stop "missing $file"
done

failing=0
for test in "${TESTS[@]}"; do
  log=$BUILD_DIR/$test.log
  start=$SECONDS
  tools/sim.sh run --dir "$BUILD_DIR/$test" --top upland_rx_tb --timescale "$timescale" --threads $THREADS \
    --timeout $TIMEOUT "${sources[@]}" +test=$test > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  # a run that never reached the bench's first line could not start
  if ! grep -q "^\[[0-9.]* ns\] test $test " "$log"; then
    tail -n 5 "$BUILD_DIR/$test/simulator_seed1.log" 2>/dev/null
    stop "$test did not start (exit $status), see $log"
  fi
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q -e "^ERROR" -e "^FATAL" "$log"; then
    echo "PASS $test on release $RELEASE's slicer ($seconds s), see $log"
    continue
  fi
  # the bits after a packet's last CRC bit differ between releases too, in the history words and in the last
  # word of each record, so only a record that differs in an earlier word counts
  wrong=$(awk '
    function close_record() { if (count > 1) for (word in differs) if (word + 0 < last) { print name; break } }
    / error: record [0-9]+ differs/ { close_record(); name = $0; count = 0; last = -1; delete differs; next }
    /^\[[0-9.]* ns\]   word [0-9]+: got / {
      word = $4; sub(":", "", word); word += 0; count++; if (word > last) last = word
      if ($6 != $8) differs[word] = 1; next
    }
    { close_record(); count = 0; delete differs }
    END { close_record() }
  ' "$log")
  if [ -z "$wrong" ]; then
    echo "PASS $test on release $RELEASE's slicer before each record's last word ($seconds s), see $log"
    grep -m 3 -e "error: " -e "^ERROR" "$log" | sed 's/^/    /'
    continue
  fi
  echo "FAIL $test on release $RELEASE's slicer, as it must ($seconds s):"
  echo "$wrong" | head -6 | sed 's/^/    /'
  echo "    $(echo "$wrong" | wc -l) records differ before their last word, see $log"
  failing=$((failing + 1))
done

echo "$failing of ${#TESTS[@]} tests fail on release $RELEASE's slicer"
[ $failing -eq ${#TESTS[@]} ]
