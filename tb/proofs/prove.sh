#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${OUT:-build/proofs}
mkdir -p "$out"

for tool in sby yosys yosys-abc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROOF FAIL: $tool is not on PATH"
    exit 1
  fi
done

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for file in tb/proofs/*.sby; do
    names+=("$(basename "$file" .sby)")
  done
fi

status=0
for name in "${names[@]}"; do
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  if [ ! -f "tb/proofs/$name.sby" ]; then
    echo "PROOF FAIL $name: no tb/proofs/$name.sby"
    status=1
    continue
  fi

  # MUTANT
  # The patch names the RTL file it changes. Its module is renamed with a _mutant suffix, so that the
  # original and the mutant can stand side by side. PATCH replaces the patch of a single proof.
  patch_file=${PATCH:-tb/proofs/$name.patch}
  if [ -f "$patch_file" ]; then
    target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file" | head -n 1)
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$target" | head -n 1)
    if [ -z "$target" ] || [ -z "$module" ]; then
      echo "PROOF FAIL $name: $patch_file names no RTL module"
      status=1
      continue
    fi
    if ! patch -s -o - "$target" "$patch_file" > "$work/changed.sv"; then
      echo "PROOF FAIL $name: $patch_file does not apply to $target"
      status=1
      continue
    fi
    sed "s/^module $module\b/module ${module}_mutant/" "$work/changed.sv" > "$work/${module}_mutant.sv"
    echo "Mutant: $patch_file on $target"
  elif [ -n "${PATCH:-}" ]; then
    echo "PROOF FAIL $name: no file $PATCH"
    status=1
    continue
  fi

  # Files are named from the project's root, and the mutant from the work folder.
  awk -v root="$root" -v work="$root/$work" '
    /^\[/ { files = ($0 == "[files]") }
    files && /^(rtl|tb|scripts|macros)\// { print root "/" $0; next }
    files && /_mutant\.sv$/ { print work "/" $0; next }
    { print }
  ' "tb/proofs/$name.sby" > "$work/$name.sby"

  timeout 3600 sby -f "$work/$name.sby" > "$work/sby.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -n 1)
  if [ "$result" = PASS ]; then
    echo "PROOF PASS $name ($(grep -m 1 -o 'Elapsed clock time.*' "$work/sby.log"))"
  else
    echo "PROOF FAIL $name: sby ended with ${result:-no result}, see $work/sby.log"
    grep -E "failed assertion|Assert failed|ERROR" "$work/sby.log" | head -n 5
    status=1
  fi
done
exit $status
