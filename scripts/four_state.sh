#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/four_state}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# SOURCES
# design.json's files in its order, each glob sorted
python3 - > "$out/design_files.txt" <<'EOF' || fail "design.json cannot be read"
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit(f"{pattern} matches no file")
    for name in matches:
        print(name)
EOF

: > "$out/files.txt"

# A file given on the command line stands in for the design file that defines the same module.
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
done
while read -r file; do
  module=$(sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z_0-9]*\).*/\2/p' "$file" | head -n 1)
  chosen=$file
  for replacement in "$@"; do
    if grep -qE "^\s*(module|package)\s+$module\b" "$replacement"; then
      chosen=$replacement
    fi
  done
  echo "$chosen" >> "$out/files.txt"
done < "$out/design_files.txt"
for replacement in "$@"; do
  grep -qx "$replacement" "$out/files.txt" || fail "$replacement replaces no design file"
done

echo "Read: $(wc -l < "$out/files.txt") design files from design.json, macros/*.sv, scripts/ICGx1_ASAP7_75t_L.v"
echo "Not read: the project's bench and any netlist, since this run is of the RTL alone"
for replacement in "$@"; do
  echo "Replaced: $replacement stands in for the design file of its module"
done

# ELABORATION
# Icarus cannot elaborate the RTL itself (enum ternaries, variable selects of packed 2-D arrays), so yosys-slang
# flattens fla_top into Verilog-2005 first. Only proc and bwmuxmap run, with no optimization, so every register
# keeps its reset as written. Most branches become ?: muxes, which pass an unknown select on as X where an if
# would take its else branch. The few parallel cases stay casez functions that fall to their default, as Icarus
# would do with the original case.
{
  echo "read_verilog -lib scripts/ICGx1_ASAP7_75t_L.v"
  echo "read_verilog -lib -sv macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv"
  echo "read_slang --top fla_top $(tr '\n' ' ' < "$out/files.txt")"
  echo "hierarchy -top fla_top"
  echo "proc"
  echo "bwmuxmap"
  echo "write_verilog -noattr $out/fla_top_rtl.v"
} > "$out/elaborate.ys"
yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 || {
  grep -iE "error" "$out/elaborate.log" | head -n 20
  fail "yosys could not elaborate fla_top, see $out/elaborate.log"
}

# SIMULATION
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "$out/fla_top_rtl.v" macros/fakeram_256x64.sv \
  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv scripts/ICGx1_ASAP7_75t_L.v scripts/four_state_tb.sv \
  > "$out/compile.log" 2>&1 || {
  head -n 20 "$out/compile.log"
  fail "iverilog could not compile the run, see $out/compile.log"
}

status=0
timeout 1200 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -qx "FOUR-STATE PASS" "$out/run.log" || exit 1
