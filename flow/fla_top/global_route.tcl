set ::clock_tree_built 1
source flow/setup.tcl
source flow/fla_top/reserve.tcl
load_stage cts

# BLOCK EDGES
set block [ord::get_db_block]
set lane_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "fla_lane" ? [$inst getBBox] : [continue]}
}]
set stack_box [[$block findInst u_stack] getBBox]
set channel_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]]
set channel_top [ord::dbu_to_microns [$stack_box yMin]]
set strip_top [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]]
set strip_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# STRIP REPEATERS
# About 1,100 nets cross every north-south cut of the channel under the
# stack, most of them segments of the fill, order and return buses with 350
# to 800 ps of setup slack. The strip under the lanes had about 600 free
# tracks that the global router never reached, since a path through it is
# 110 um longer. A buffer in the strip midway between a channel net's driver
# and its far sinks makes the path down over a lane on M7 and along the strip
# as short as the one through the channel, so the router takes whichever is
# free. Far sinks lie at least strip_span um from the driver, all on one side
# of it. The fill and order buses reach three lanes from one buffer each, so
# their west lanes' sinks go to the strip, a repeater under each lane, and
# lane 2's stay on the channel.
# Nets are taken longest first, up to strip_nets over any 5 um of the strip.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc pin_slack {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
}

estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set ys [list $driver_y]
  set far {}
  set far_x {}
  foreach iterm [$net getITerms] {
    if {$iterm == $driver} {
      continue
    }
    lassign [pin_location $iterm] x y
    lappend ys $y
    if {[$iterm getIoType] == "INPUT" && abs($x - $driver_x) >= $strip_span} {
      lappend far $iterm
      lappend far_x $x
    }
  }
  if {$far == {} || [tcl::mathfunc::min {*}$ys] < $channel_bottom - 0.5 ||
      [tcl::mathfunc::max {*}$ys] > $channel_top + 0.5} {
    continue
  }
  set west [expr {[tcl::mathfunc::max {*}$far_x] < $driver_x}]
  if {!$west && [tcl::mathfunc::min {*}$far_x] < $driver_x} {
    continue
  }
  if {[tcl::mathfunc::min {*}[lmap sink $far { pin_slack $sink }]] < $strip_slack} {
    continue
  }
  set farthest [expr {$west ? [tcl::mathfunc::min {*}$far_x] : [tcl::mathfunc::max {*}$far_x]}]
  set middle [expr {($driver_x + [tcl::mathop::+ {*}$far_x] / [llength $far_x]) / 2}]
  lappend candidates [list [expr {abs($farthest - $driver_x)}] $net $far $driver_x $farthest]
}

# The far sinks by the lane whose outline lies under them, west to east.
proc sinks_by_lane {sinks} {
  global lane_boxes
  set groups [dict create]
  foreach sink $sinks {
    lassign [pin_location $sink] x
    set best 0
    set best_distance 1e18
    foreach box $lane_boxes {
      set low [ord::dbu_to_microns [$box xMin]]
      set high [ord::dbu_to_microns [$box xMax]]
      set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$distance < $best_distance} {
        set best $low
        set best_distance $distance
      }
    }
    dict lappend groups $best $sink
  }
  lmap low [lsort -real [dict keys $groups]] { dict get $groups $low }
}

set bin 5.0
set load [dict create]
set strip_y [expr {($strip_top + $strip_bottom) / 2}]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
set taken 0
set refused 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate span net sinks driver_x farthest
  set bins {}
  set full 0
  for {set index [expr {int(min($driver_x, $farthest) / $bin)}]} {$index <= int(max($driver_x, $farthest) / $bin)} {incr index} {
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

  # Each lane's sinks get their own repeater under them, so that the net
  # rises over that lane. With one repeater for lanes 0 and 1, the fill and
  # order buses ran west along lane 0's north edge across its return pins,
  # and r22's route left 88 of its 92 markers there.
  set added {}
  foreach group [sinks_by_lane $sinks] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex [pin_location $sink] 0 }]] / [llength $group]}]
    set name strip_buffer_[expr {$count + [llength $added]}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip_y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType SIGNAL
    foreach sink $group {
      $sink disconnect
      $sink connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    est::estimate_parasitic_net [sta::find_net [$output getName]]
    lappend added [list $inst $output $group]
  }
  est::estimate_parasitic_net [sta::find_net [$net getName]]

  # The slack is read again with the repeaters in, since one path can cross
  # several channel nets: in run r15 three repeaters on the path from lane 0's
  # ret_valid took 350 ps of it and left -12.2 ps at sign-off. Repeaters that
  # leave their far sinks under strip_slack ps come out again.
  if {[tcl::mathfunc::min {*}[lmap sink $sinks { pin_slack $sink }]] < $strip_slack} {
    foreach entry $added {
      lassign $entry inst output group
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    foreach index $bins {
      dict incr load $index -1
    }
    incr refused
    continue
  }
  incr count [llength $added]
  incr taken
}
global_connect
puts "Strip repeaters: $count for $taken of [llength $candidates] channel nets with sinks over $strip_span um away, at most [tcl::mathfunc::max 0 {*}[dict values $load]] over any point of the strip; $refused taken out again on their sinks' slack"

# ROUTING RESOURCES
apply_routing_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers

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
# A route that ends with a few gcells one track over is accepted, since the
# detailed router absorbs them.
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/grt.congestion.rpt \
  -congestion_report_iter_step 10 -verbose

save_db grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt
