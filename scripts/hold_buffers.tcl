# TARGET
set limit_percent 10.0                   ; # hold cells under this share of standard-cell area
set level $::env(LEVEL)

# DATABASE
# Hold is repaired in the clock-tree stage, so an earlier database cannot show the figure.
if {[info exists ::env(DB)]} {
  set path $::env(DB)
} else {
  set path ""
  foreach stage {final route cts} {
    if {[file exists build/$level/$stage.odb]} {
      set path build/$level/$stage.odb
      break
    }
  }
  if {$path == ""} {
    puts "hold buffers of $level: no database after hold repair (final, route or cts.odb in build/$level)"
    puts "hold buffers of $level: FAIL, not measured"
    exit 1
  }
}
puts "hold buffers of $level: reading $path"
read_db $path

# COUNT
# The resizer names each buffer that hold repair inserts hold<N> (RSZ-0032). The kit's delay cells (HB*) count
# under any name, since only hold repair places them. Taps, fill and decap are not cells.
set hold_buffers 0
set delay_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [lsearch {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} [$master getType]] >= 0} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_buffers
  } elseif {[string match HB* [$master getName]]} {
    incr delay_cells
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
if {$cell_area == 0.0} {
  puts "hold buffers of $level: FAIL, the database holds no standard cell"
  exit 1
}

# VERDICT
set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers of %s: %d hold<N> buffers and %d delay cells, %.1f of %.1f um2 of standard cells" \
  $level $hold_buffers $delay_cells $hold_area $cell_area]
if {$percent < $limit_percent} {
  puts [format "hold buffers of %s: %.2f%% of cell area, under %.0f%%: PASS" $level $percent $limit_percent]
} else {
  puts [format "hold buffers of %s: %.2f%% of cell area, not under %.0f%%: FAIL" $level $percent $limit_percent]
  exit 1
}
