#!/bin/sh
set -e
stamp=$1
shift
next=$(mktemp)
trap 'rm -f "$next"' EXIT
printf '%s\n' "$SETTINGS" | sha256sum | sed 's/ -$/ settings/' > "$next"
# Paths count from the project's root, so a stamp holds in any checkout.
for file in "$@"; do
  hash=$(sha256sum < "$file" | cut -d ' ' -f 1)
  printf '%s  %s\n' "$hash" "${file#"$PWD"/}" >> "$next"
done
if ! cmp -s "$next" "$stamp"; then
  cp "$next" "$stamp"
fi
