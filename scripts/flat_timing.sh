#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/flat}
root=${BUILD_ROOT:-build}
rm -rf "$out"
mkdir -p "$out"
levels="fla_lane fla_stack fla_top"
corners="SS FF"

# A run that cannot finish exits with 2, one that finishes with misses with 1.
fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 2
}

for tool in openroad sta; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found"

# INPUTS
# Each level's final netlist and database, else its placed database. Every level must have one. BUILD_ROOT
# replaces build/ for a test case.
missing=""
declare -A database stage
for level in $levels; do
  if [ -f "$root/$level/final.v" ] && [ -f "$root/$level/final.odb" ]; then
    database[$level]=$root/$level/final.odb
    stage[$level]=final
  elif [ -f "$root/$level/place.odb" ]; then
    database[$level]=$root/$level/place.odb
    stage[$level]=place
  else
    missing="$missing $level"
  fi
done
for level in $levels; do
  echo "flat timing: $level: ${database[$level]:-no final.v with final.odb, and no place.odb}"
done
[ -z "$missing" ] || fail "no netlist for$missing, so the top cannot be linked flat"

# NETLISTS AND PARASITICS
# A level's own sign-off run extracts parasitics from its final database and writes the netlist that they name,
# so both are taken from it when all three files are newer than the database. Next come the final stage's own
# netlist and extracted parasitics, when both are newer than the database. Otherwise the netlist goes with
# parasitics estimated from the placement in the same database, and the run is marked as such. The sources file
# records each level's database, its checksum and where its netlist and parasitics came from.
estimated=""
: > "$out/sources"
for level in $levels; do
  run=$root/signoff/$level
  db=${database[$level]}
  digest=$(sha256sum < "$db" | cut -d ' ' -f 1)
  if [ "${stage[$level]}" = final ] && [ "$run/layout/final.v" -nt "$db" ] &&
      [ "$run/parasitics/SS.spef" -nt "$db" ] && [ "$run/parasitics/FF.spef" -nt "$db" ]; then
    cp "$run/layout/final.v" "$out/$level.v"
    for corner in $corners; do
      cp "$run/parasitics/$corner.spef" "$out/$level.$corner.spef"
    done
    echo "flat timing: $level: netlist and extracted parasitics from $run"
    printf '%s\t%s\t%s\t%s\t%s\n' "$level" "$db" "$digest" "$run" "extracted by that sign-off run" >> "$out/sources"
    continue
  fi

  if [ "${stage[$level]}" = final ] && [ "$root/$level/final.v" -nt "$db" ] &&
      [ "$root/$level/final.spef" -nt "$db" ]; then
    cp "$root/$level/final.v" "$out/$level.v"
    for corner in $corners; do
      cp "$root/$level/final.spef" "$out/$level.$corner.spef"
    done
    echo "flat timing: $level: netlist and extracted parasitics of the final stage in $root/$level"
    printf '%s\t%s\t%s\t%s\t%s\n' "$level" "$db" "$digest" "$root/$level/final.v" \
      "extracted by the final stage" >> "$out/sources"
    continue
  fi

  if [ "${stage[$level]}" = final ]; then
    cp "$root/$level/final.v" "$out/$level.v"
  else
    printf 'read_db %s\nwrite_verilog %s\n' "$db" "$out/$level.v" > "$out/$level.write.tcl"
    openroad -no_init -exit -threads 4 "$out/$level.write.tcl" > "$out/$level.write.log" 2>&1 ||
      fail "could not write the netlist of $db, see $out/$level.write.log"
  fi

  cat > "$out/$level.estimate.tcl" <<END
set platform \$::env(FLOW_HOME)/platforms/asap7
source \$platform/liberty_suppressions.tcl
foreach lib [glob \$platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_nldm_2?????.lib* \$platform/lib/NLDM/fake*_*x64.lib] {
  read_liberty \$lib
}
read_db $db
source \$platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$level.estimated.spef
END
  openroad -no_init -exit -threads 4 "$out/$level.estimate.tcl" > "$out/$level.estimate.log" 2>&1 ||
    fail "could not estimate the parasitics of $db, see $out/$level.estimate.log"
  for corner in $corners; do
    cp "$out/$level.estimated.spef" "$out/$level.$corner.spef"
  done
  echo "flat timing: $level: ESTIMATED parasitics from the placement in $db, the same at SS and FF"
  printf '%s\t%s\t%s\t%s\t%s\n' "$level" "$db" "$digest" "$db" "ESTIMATED from the placement" >> "$out/sources"
  estimated="$estimated $level"
done

# TIMING
# A run counts as finished only when its log ends on its verdict.
failed=""
broken=""
for mode in func shift; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    MODE=$mode CORNER=$corner FLAT_DIR=$out sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    echo "== $mode at $corner"
    sed -n '/^This program comes/,$p' "$log" | tail -n +2
    if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^FLAT TIMING $mode $corner: PASS$"; then
      continue
    elif [ "$status" -eq 1 ] && tail -n 1 "$log" | grep -q "^FLAT TIMING $mode $corner: FAIL, [0-9]* misses$"; then
      failed="$failed $mode/$corner"
    else
      broken="$broken $mode/$corner"
    fi
  done
done

# VERDICT
[ -z "$broken" ] || fail "no verdict from$broken (logs in $out)"
if [ -n "$failed" ]; then
  echo "FLAT TIMING FAIL: misses in$failed (figures above, logs in $out)"
  exit 1
fi
if [ -n "$estimated" ]; then
  echo "FLAT TIMING FAIL: every check met, but on estimated parasitics for$estimated"
  exit 1
fi
echo "FLAT TIMING PASS"
