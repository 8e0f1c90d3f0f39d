#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
out=${OUT:-build/checks/scan/$level}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"

# NETLISTS
# The final netlist where it exists, else the placed database written out. DB replaces the level's own database,
# for a test case.
netlists=()
source_of() {
  local name=$1 db
  if [ "$name" = "$level" ] && [ -n "${DB:-}" ]; then
    db=$DB
  elif [ -f "build/$name/final.v" ] && [ -f "build/$name/final.odb" ]; then
    echo "scan shift of $level: $name from build/$name/final.v and final.odb"
    netlists+=("build/$name/final.v")
    export "DB_$name=build/$name/final.odb"
    return 0
  else
    db=build/$name/place.odb
  fi
  [ -f "$db" ] || fail "no final.v and no database $db for $name"
  echo "read_db $db" > "$out/$name.write.tcl"
  echo "write_verilog $out/$name.v" >> "$out/$name.write.tcl"
  openroad -no_init -exit -threads 4 "$out/$name.write.tcl" > "$out/$name.write.log" 2>&1 ||
    fail "could not write the netlist of $db, see $out/$name.write.log"
  echo "scan shift of $level: $name written from $db (no final netlist yet)"
  netlists+=("$out/$name.v")
  export "DB_$name=$db"
}

source_of "$level"
if [ "$level" = fla_top ]; then
  source_of fla_lane
  source_of fla_stack
fi
db_variable=DB_$level
export LEVEL=$level OUT=$out DB=${!db_variable}

# TRACE
# A failed trace is reported, and the chains are still shifted, so the simulation shows the fault as well.
trace_status=0
openroad -no_init -exit -threads 4 scripts/scan_chains.tcl > "$out/trace.log" 2>&1 || trace_status=$?
grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD-0030\])' "$out/trace.log"
[ -f "$out/chains.svh" ] || fail "the trace wrote no chain table, see $out/trace.log"

# CELL MODELS
# The kit ships RVT models only, so each Vt gets a renamed run-time copy with its own UDP names. A flop's output
# gets 50 ps of delay, since the zero-delay clock tree and clock gates would otherwise race the data.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in L SL; do
  for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v"; do
    [ -f "$file" ] || fail "no cell model file $file"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/\baltos_/altos_${vt}_/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' "$file"
  done
done > "$out/cells.v"
echo "scan shift of $level: cells from $models, zero delay but for clock to output (timing not simulated)"

# Functional inputs stay open. With SE at 1 a scan flop ignores D, so their X never reaches a chain.
if [ "$level" = fla_top ]; then
  ports=".ring_clk (clk), .ring_rst_n (1'b1), "
else
  ports=""
fi
echo "$level dut (.clk (clk), ${ports}.rst_n (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out));" \
  > "$out/dut.svh"

# SIMULATION
iverilog -g2012 -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.sv "${netlists[@]}" \
  "$out/cells.v" macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | head -n 20
  fail "iverilog could not compile the run, see $out/compile.log"
}

status=0
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/run.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
[ "$trace_status" -eq 0 ] || fail "the trace of the database failed"
grep -qx "SCAN SHIFT PASS" "$out/run.log" || exit 1
