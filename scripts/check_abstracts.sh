#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/abstracts}
root=${BUILD_ROOT:-build}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "ABSTRACT CHECK FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's technology LEF cannot be found"

# INPUTS
# Arguments are LEVEL and LEF pairs. Without them each partition's own abstract is checked.
if [ $# -eq 0 ]; then
  set -- fla_lane "$root/fla_lane/fla_lane.lef" fla_stack "$root/fla_stack/fla_stack.lef"
fi
top=$root/fla_top/final.odb
[ -f "$top" ] || fail "$top does not exist"

dump() {
  local name=$1
  shift
  env "$@" OUT="$out/$name.pins" openroad -no_init -exit -threads 4 scripts/abstract_pins.tcl \
    > "$out/$name.log" 2>&1 || fail "could not read the pins for $name, see $out/$name.log"
  [ -s "$out/$name.pins" ] || fail "no pins written for $name, see $out/$name.log"
}

# COMPARISON
# The abstract must match, shape for shape, the pins of the partition's final database and the master that
# the top's database placed.
failed=""
while [ $# -gt 0 ]; do
  level=$1
  lef=$2
  shift 2
  [ -f "$lef" ] || fail "$lef does not exist"
  [ -f "$root/$level/final.odb" ] || fail "$root/$level/final.odb does not exist"
  dump "$level.abstract" LEVEL="$level" SOURCE=lef LEF="$lef"
  dump "$level.final" LEVEL="$level" SOURCE=block DB="$root/$level/final.odb"
  dump "$level.top" LEVEL="$level" SOURCE=master DB="$top"
  shapes=$(grep -c '^pin ' "$out/$level.abstract.pins")
  pins=$(grep '^pin ' "$out/$level.abstract.pins" | cut -d ' ' -f 2 | sort -u | wc -l)
  for other in final top; do
    case $other in
      final) what="$root/$level/final.odb" ;;
      top) what="the $level master in $top" ;;
    esac
    diff "$out/$level.abstract.pins" "$out/$level.$other.pins" > "$out/$level.$other.diff"
    status=$?
    [ $status -le 1 ] || fail "could not compare $out/$level.abstract.pins and $out/$level.$other.pins"
    differences=$(grep -c '^[<>]' "$out/$level.$other.diff")
    if [ "$differences" -eq 0 ]; then
      echo "$level: $lef, $pins pins in $shapes shapes, matches $what: PASS"
    else
      echo "$level: $lef, $pins pins in $shapes shapes, $differences lines differ from $what: FAIL"
      grep '^[<>]' "$out/$level.$other.diff" | head -n 10 | sed 's/^</  abstract:/; s/^>/  database:/'
      failed="$failed $level/$other"
    fi
  done
done

[ -z "$failed" ] || fail "abstracts differ in$failed (lists in $out)"
echo "ABSTRACT CHECK PASS"
