#!/bin/bash
# copies the sources that the change touches into DEST and applies the patches of the series
set -eu
cd "$(dirname "$0")/../.."
dest=${1:?usage: eco/even_run/apply.sh DEST}

rm -rf "$dest"
mkdir -p "$dest"
cp -r design.json rtl tb model tests "$dest"/

while read -r name; do
  [ -n "$name" ] || continue
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "eco/even_run/$name"
done < eco/even_run/series

# the bench runs from the project's root, so the copy's design names its files from there
python3 - "$dest" <<'PYTHON'
import json
import sys

dest = sys.argv[1].rstrip("/")
path = f"{dest}/design.json"
design = json.load(open(path))
design["files"] = [f"{dest}/{name}" for name in design["files"]]
design["model"] = f"{dest}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{dest}/{name}" for name in bench["files"]]
bench["data"] = [f"{dest}/{name}" for name in bench["data"]]
bench["plusargs"] = [" ".join(f"+cases={dest}/{word[7:]}" if word.startswith("+cases=") and not word.startswith("+cases=/")
                              else word for word in entry.split()) for entry in bench["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
