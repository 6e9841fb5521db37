#!/bin/bash
# a copy of release 1.3 with the first COUNT steps of the channel unit's change
set -eu
cd "$(dirname "$0")/../../.."
dest=${1:?usage: eco/power/steps/apply.sh DEST COUNT}
count=${2:?usage: eco/power/steps/apply.sh DEST COUNT}

eco/length_bound/apply.sh "$dest"

head -n "$count" eco/power/steps/series | while read -r name; do
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "eco/power/steps/$name"
done
