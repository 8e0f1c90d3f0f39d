#!/bin/sh
set -e
stamp=$1
shift
next=$(mktemp)
trap 'rm -f "$next"' EXIT
printf '%s\n' "$SETTINGS" | sha256sum | sed 's/ -$/ settings/' > "$next"
for file in "$@"; do
  sha256sum "$file" >> "$next"
done
if ! cmp -s "$next" "$stamp"; then
  cp "$next" "$stamp"
fi
