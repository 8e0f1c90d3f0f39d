# ROUTING RESOURCES
# M2 and M3 keep the partitions' 15% for the pins of the top's own cells, and
# M4 to M7 keep none, since the buses need every track that they can reach.
#
# The router fills the channel under the stack to its capacity, and the
# detailed router's markers lay there among the registers, which fill 55 to
# 75% of the rows. With the strip open, the channel and the top region north
# of the keep-out keep channel_reserve of their tracks on top of that. Every
# box stops a gcell short of the blocks and the keep-out, because a box over a
# blocked gcell underflows the router's capacity (GRT-0113). The global route
# stage and the ECO's guide sessions apply the reserve alike.
proc apply_routing_reserve {} {
  global channel_reserve
  set block [ord::get_db_block]
  set lane_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] == "fla_lane" ? [$inst getBBox] : [continue]}
  }]
  set stack_box [[$block findInst u_stack] getBBox]
  set keepout_box [[lindex [$block getObstructions] 0] getBBox]
  set channel_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]]
  set channel_top [ord::dbu_to_microns [$stack_box yMin]]
  set gcell 0.6
  set stack_left [ord::dbu_to_microns [$stack_box xMin]]
  set lane3_right [ord::dbu_to_microns [[[$block findInst u_lane3] getBBox] xMax]]
  set keepout_left [ord::dbu_to_microns [$keepout_box xMin]]
  set keepout_top [ord::dbu_to_microns [$keepout_box yMax]]
  set reserve_boxes [list \
    [list [expr {$stack_left + $gcell}] [expr {$channel_bottom + $gcell}] $lane3_right [expr {$channel_top - $gcell}]] \
    [list [expr {$keepout_left - 5.0}] [expr {$keepout_top + $gcell}] [expr {$stack_left - $gcell}] [expr {$keepout_top + 9.0}]]]
  set_global_routing_layer_adjustment M2-M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.0
  foreach box $reserve_boxes {
    foreach {layer adjustment} $channel_reserve {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
  }
  puts "Routing reserve: [llength $reserve_boxes] boxes, $channel_reserve"
}
