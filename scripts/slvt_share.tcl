# TARGET
set limit_percent 35.0                   ; # SLVT cells at most this share of all cells
set level $::env(LEVEL)

# DATABASE
if {[info exists ::env(DB)]} {
  set path $::env(DB)
} elseif {[file exists build/$level/final.odb]} {
  set path build/$level/final.odb
} elseif {[file exists build/$level/place.odb]} {
  set path build/$level/place.odb
} else {
  puts "SLVT share of $level: no final.odb or place.odb in build/$level"
  puts "SLVT share of $level: FAIL, not measured"
  exit 1
}
puts "SLVT share of $level: reading $path"
read_db $path

# COUNT
# Taps, fill and decap are physical only and are not cells.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [lsearch {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} [$master getType]] >= 0} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT share of $level: FAIL, the database holds no standard cell"
  exit 1
}

# VERDICT
set percent [expr {100.0 * $slvt / $cells}]
if {$percent <= $limit_percent} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts [format "SLVT share of %s: %d of %d cells, %.1f%% against at most %.0f%%: %s" \
  $level $slvt $cells $percent $limit_percent $verdict]
if {$verdict == "FAIL"} {
  exit 1
}
