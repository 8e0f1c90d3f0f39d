# TARGETS
# The floorplan is drawn to the starting utilization, so it must land within a point of it.
set targets {fla_lane 54.0 fla_stack 52.0}
set tolerance 1.0
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  puts "start utilization of $level: FAIL, the level has no utilization target"
  exit 1
}
set target [dict get $targets $level]

# DATABASE
if {[info exists ::env(DB)]} {
  set path $::env(DB)
} else {
  set path build/$level/floorplan.odb
}
if {![file exists $path]} {
  puts "start utilization of $level: FAIL, no floorplan database $path"
  exit 1
}
puts "start utilization of $level: reading $path"
read_db $path

# AREAS
# Cells, taps and macros over the core, as the placement figures count them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] != "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area == 0.0 || $cell_area == 0.0} {
  puts "start utilization of $level: FAIL, no core or no cells in $path"
  exit 1
}

# VERDICT
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "start utilization of %s: cells and taps %.1f um2, macros %.1f um2, core %.2f x %.2f um" $level \
  $cell_area $macro_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
if {abs($percent - $target) <= $tolerance} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts [format "start utilization of %s: %.1f%% against %.0f%% within %.0f point: %s" \
  $level $percent $target $tolerance $verdict]
if {$verdict == "FAIL"} {
  exit 1
}
