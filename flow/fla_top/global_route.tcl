set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts

# BLOCK EDGES
set block [ord::get_db_block]
set lane_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "fla_lane" ? [$inst getBBox] : [continue]}
}]
set stack_box [[$block findInst u_stack] getBBox]
set keepout_box [[lindex [$block getObstructions] 0] getBBox]
set channel_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]]
set channel_top [ord::dbu_to_microns [$stack_box yMin]]
set strip_top [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]]
set strip_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# STRIP REPEATERS
# About 1,100 nets cross every north-south cut of the channel under the
# stack, most of them two-pin segments of the fill and return buses with 350
# to 800 ps of setup slack. The strip under the lanes had about 600 free
# tracks that the global router never reached, since a path through it is
# 110 um longer. A buffer in the strip at the middle of such a net makes the
# path down over a lane on M7 and along the strip as short as the one through
# the channel, so the router takes whichever is free. Nets are taken longest
# first, up to strip_nets over any 5 um of the strip.
estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 ||
      [llength [$net getITerms]] != 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set sink [lindex [lmap iterm [$net getITerms] { expr {$iterm == $driver ? [continue] : $iterm} }] 0]
  if {[$sink getIoType] != "INPUT"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$sink getAvgXY] found sink_x sink_y
  lassign [lmap value [list $driver_x $driver_y $sink_x $sink_y] { ord::dbu_to_microns $value }] \
    driver_x driver_y sink_x sink_y
  if {min($driver_y, $sink_y) < $channel_bottom - 0.5 || max($driver_y, $sink_y) > $channel_top + 0.5} {
    continue
  }
  set span [expr {abs($sink_x - $driver_x)}]
  if {$span < $strip_span} {
    continue
  }
  set slack [get_property [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slack_max]
  if {$slack < $strip_slack} {
    continue
  }
  lappend candidates [list $span $net $sink $driver_x $sink_x]
}

set bin 5.0
set load [dict create]
set strip_y [expr {($strip_top + $strip_bottom) / 2}]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate span net sink driver_x sink_x
  set bins {}
  set full 0
  for {set index [expr {int(min($driver_x, $sink_x) / $bin)}]} {$index <= int(max($driver_x, $sink_x) / $bin)} {incr index} {
    lappend bins $index
    if {[dict exists $load $index] && [dict get $load $index] >= $strip_nets} {
      set full 1
    }
  }
  if {$full} {
    continue
  }
  foreach index $bins {
    dict incr load $index
  }
  set name strip_buffer_$count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu [expr {($driver_x + $sink_x) / 2}]] [ord::microns_to_dbu $strip_y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  $sink disconnect
  $sink connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  incr count
}
global_connect
puts "Strip repeaters: $count of [llength $candidates] channel nets over $strip_span um, at most [tcl::mathfunc::max 0 {*}[dict values $load]] over any point of the strip"

# ROUTING RESOURCES
# M2 and M3 keep the partitions' 15% for the pins of the top's own cells, and
# M4 to M7 keep none, since the buses need every track that they can reach.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNEL RESERVE
# The router fills the channel under the stack to its capacity, and the
# detailed router's markers lay there among the registers, which fill 55 to
# 75% of the rows. With the strip open, the channel and the top region north
# of the keep-out keep a further reserve. Over the west end of lane 2 the
# router could not do without those tracks and still overflowed there after
# 30 rounds, so that stretch keeps only the global reserve. Every box stops
# a gcell short of the blocks and the keep-out, because a box over a blocked
# gcell underflows the router's capacity (GRT-0113).
set gcell 0.6
set stack_left [ord::dbu_to_microns [$stack_box xMin]]
set lane2_left [ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] xMin]]
set lane3_right [ord::dbu_to_microns [[[$block findInst u_lane3] getBBox] xMax]]
set keepout_left [ord::dbu_to_microns [$keepout_box xMin]]
set keepout_top [ord::dbu_to_microns [$keepout_box yMax]]
set reserve_boxes [list \
  [list [expr {$stack_left + $gcell}] [expr {$channel_bottom + $gcell}] [expr {$lane2_left - 3.0}] [expr {$channel_top - $gcell}]] \
  [list [expr {$lane2_left + 13.0}] [expr {$channel_bottom + $gcell}] $lane3_right [expr {$channel_top - $gcell}]] \
  [list [expr {$keepout_left - 5.0}] [expr {$keepout_top + $gcell}] [expr {$stack_left - $gcell}] [expr {$keepout_top + 9.0}]]]
foreach box $reserve_boxes {
  foreach {layer adjustment} $channel_reserve {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}

# CELL SPACING
# Every cell of the top is given a free site on each side and legalized
# again, so that neighbours' M1 pins leave room for their vias. This also
# legalizes the strip repeaters. The padding is not kept in the database, and
# the ECO stage's legalizer does not see it.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
set_placement_padding -global -left 0 -right 0

# M6 OVER THE LANES
# The router halves a layer wherever a macro blocks the layer below and the
# layer's default via is wider than 0.8 of its pitch. VIA67 is 0.054 um on M6
# against a 0.064 um pitch, so M6 counted 4 tracks a gcell over every lane
# instead of 8, although no via can land on M5 inside a lane. The other
# default vias are marked OR_DEFAULT, which leaves M6 without one in the
# router's view. The marks stay in the database for the ECO stage's
# incremental route. The detailed router does not read them, and its default
# vias (DRT-0167) are VIA23 to VIA89 with or without them.
foreach via [[ord::get_db_tech] getVias] {
  if {[[$via getBottomLayer] getName] != "M6" &&
      [odb::dbStringProperty_find $via OR_DEFAULT] == "NULL"} {
    odb::dbStringProperty_create $via OR_DEFAULT ""
  }
}

# GLOBAL ROUTE
# A few gcells at the west end of lane 2 keep an overflow of one track after
# 30 rounds (6 in all), which the detailed router absorbs, so the route is
# accepted with them.
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/grt.congestion.rpt \
  -congestion_report_iter_step 10 -verbose

save_db grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt
