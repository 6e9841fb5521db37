#!/bin/bash
# release 1.3's copy: release 1.1's copy first, then the patches of this series
set -eu
cd "$(dirname "$0")/../.."
dest=${1:?usage: eco/length_bound/apply.sh DEST}

eco/even_run/apply.sh "$dest"

# release 1.1's script roots the design's paths at the copy, and the patches name them from the copy's own root
design_paths() {
  python3 - "$1" "$dest" <<'PYTHON'
import json
import sys

mode, dest = sys.argv[1], sys.argv[2].rstrip("/")
path = f"{dest}/design.json"
design = json.load(open(path))


def move(name):
    if mode == "relative":
        return name[len(dest) + 1:] if name.startswith(dest + "/") else name
    return f"{dest}/{name}" if not name.startswith("/") else name


def move_word(word):
    if word.startswith("+cases="):
        return "+cases=" + move(word[7:])
    return word


design["files"] = [move(name) for name in design["files"]]
design["model"] = move(design["model"])
bench = design["bench"]
bench["files"] = [move(name) for name in bench["files"]]
bench["data"] = [move(name) for name in bench["data"]]
bench["plusargs"] = [" ".join(move_word(word) for word in entry.split()) for entry in bench["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
}

design_paths relative
while read -r name; do
  [ -n "$name" ] || continue
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "eco/length_bound/$name"
done < eco/length_bound/series
design_paths rooted
