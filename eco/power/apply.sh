#!/bin/bash
# release 1.4's copy: release 1.3's copy first, then the patches of this series
set -eu
cd "$(dirname "$0")/../.."
dest=${1:?usage: eco/power/apply.sh DEST}

eco/length_bound/apply.sh "$dest"

# the copy's design names its files from the project's root, and the patches from the copy's own root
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
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "eco/power/$name"
done < eco/power/series
design_paths rooted
