#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
bench=$2
plusargs=$3
shift 3

fail() {
  echo "RUN FAIL: $*"
  exit 1
}

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
done
rm -rf "$out"
mkdir -p "$out"

# SOURCES
# The top's design and bench files from design.json, or the stack's from its own design file with its port
# bench, in their order and each glob sorted.
case $bench in
  fla_tb | fla_stack_tb) ;;
  *) fail "no bench $bench" ;;
esac
BENCH=$bench python3 - > "$out/listed.txt" <<'EOF' || fail "design.json cannot be read"
import glob, json, os
if os.environ["BENCH"] == "fla_stack_tb":
    design = json.load(open("designs/fla_stack.json"))
    patterns = design["files"] + ["tb/fla_stack_tb.sv"]
else:
    design = json.load(open("design.json"))
    patterns = design["files"] + design["bench"]["files"]
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit(f"{pattern} matches no file")
    for name in matches:
        print(name)
EOF

# A file given on the command line stands in for the listed file that defines the same module.
: > "$out/files.txt"
while read -r file; do
  unit=$(sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z_0-9]*\).*/\2/p' "$file" | head -n 1)
  chosen=$file
  for replacement in "$@"; do
    if grep -qE "^\s*(module|package)\s+$unit\b" "$replacement"; then
      chosen=$replacement
    fi
  done
  echo "$chosen" >> "$out/files.txt"
done < "$out/listed.txt"
for replacement in "$@"; do
  grep -qx "$replacement" "$out/files.txt" || fail "$replacement replaces no listed file"
  echo "Replaced: $replacement stands in for the listed file of its module"
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -j 4 --top-module "$bench" --Mdir "$out/obj" -o bench -Irtl -Itb -Imodel \
  macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv scripts/ICGx1_ASAP7_75t_L.v \
  $(tr '\n' ' ' < "$out/files.txt") > "$out/build.log" 2>&1 || {
  grep -m 20 -i "error" "$out/build.log" || true
  fail "verilator could not build $bench, see $out/build.log"
}

# RUN
# The bench prints BENCH PASS or BENCH FAIL last; the exit status is that of the simulator.
status=0
read -r -a arguments <<< "$plusargs"
timeout 300 "$out/obj/bench" "${arguments[@]}" +period_ns=1.111 > "$out/run.log" 2>&1 || status=$?
grep -E "^(BENCH|NOTE)" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "the simulator ended with status $status"
grep -q "^BENCH FAIL" "$out/run.log" && exit 1
grep -qx "BENCH PASS" "$out/run.log" || fail "no BENCH PASS line"
