#!/usr/bin/env bash
# A build folder, given as $1, that holds the partitions' placed databases and nothing of the top.
set -euo pipefail
root=$1
rm -rf "$root"
for level in fla_lane fla_stack; do
  mkdir -p "$root/$level"
  ln -s "$(realpath "build/$level/place.odb")" "$root/$level/place.odb"
done
