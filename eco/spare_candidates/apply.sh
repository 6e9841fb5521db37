#!/bin/bash
# a candidate's copy: release 1.1's copy first, then the patches of the candidate's own series
set -eu
cd "$(dirname "$0")/../.."
name=${1:?usage: eco/spare_candidates/apply.sh NAME DEST}
dest=${2:?usage: eco/spare_candidates/apply.sh NAME DEST}
folder=eco/spare_candidates/$name
[ -f "$folder/series" ] || { echo "eco/spare_candidates/apply.sh: no series in $folder" >&2; exit 1; }

eco/even_run/apply.sh "$dest"

while read -r patch_name; do
  [ -n "$patch_name" ] || continue
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "$folder/$patch_name"
done < "$folder/series"
