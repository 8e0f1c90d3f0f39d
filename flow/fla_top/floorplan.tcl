source flow/setup.tcl

load_netlist

# BLOCK SIZES
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    fail "no view of $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Span of a master's signal pins whose names match, in x, from its origin.
proc pin_span {name pattern} {
  set low 1e9
  set high -1e9
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  list $low $high
}

lassign [master_size fla_lane] lane_width lane_height
lassign [master_size fla_stack] stack_width stack_height
lassign [master_size fakeregfile_64x64] quota_width quota_height

# OUTLINE
# Lanes 0 to 3 sit west to east along the south edge with 10.8 um channels.
# The monitor keep-out sits on the middle of lane 1's north edge, where the
# lane has no pins, and reaches 25 um up through the channel. The stack sits
# north of the lanes over a channel of at most 12 um. Its west edge stands
# 11.66 um east of the keep-out, the widest gap on the site grid within 12 um,
# because every net from the top's region to the channel comes down that gap,
# the clock trunk among them. At 4.32 um the gap had about 270 vertical tracks
# for about 1,000 such nets, and global route overflowed there. The top's own
# region is what lies west of the stack and north of lanes 0 and 1. Block
# corners snap to 0.432 um in x (sites, M3 and M5 tracks) and 0.192 um in y
# (M4 and M6 tracks), so every block pin is on a top track.
set edge_x 4.32
set edge_y 4.608
set lane_channel 10.8
set monitor 25.0
set monitor_clearance 11.664

# About 1,100 nets of the fill, order and return buses cross every north-south
# cut over lanes 2 and 3, and over a lane only M6 is free. With the lanes
# 4.6 um above the south edge the channel, M6 over the lanes and the strip
# under them held about 1,000 tracks in the global router's count, and
# overflow stayed near 80 after 30 rounds. The strip is 5.76 um deeper, which
# adds about 300 horizontal tracks under the lanes.
set south_margin 10.368
set lane_y $south_margin
set lane_top [expr {$lane_y + $lane_height}]
set stack_y [expr {ceil(($lane_top + 11.52) / 0.192 - 1e-6) * 0.192}]
set stack_channel [expr {$stack_y - $lane_top}]
if {$stack_channel > 12.0} {
  fail [format "the channel under the stack is %.3f um, over 12 um" $stack_channel]
}
set lane_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend lane_x [expr {$edge_x + $index * ($lane_width + $lane_channel)}]
}
set monitor_x [snap [expr {[lindex $lane_x 1] + ($lane_width - $monitor) / 2}] 0.432]
set monitor_y $lane_top
set stack_x [snap [expr {$monitor_x + $monitor + $monitor_clearance}] 0.432]

set die_width [snap [expr {max([lindex $lane_x 3] + $lane_width, $stack_x + $stack_width) + $edge_x}] 0.432]
set die_height [snap [expr {$stack_y + $stack_height + $edge_y}] 2.16]
set margin 1.08
puts [format "Outline: die %.3f x %.3f um, lanes %.3f x %.3f, stack %.3f x %.3f at (%.3f, %.3f), channel %.3f um" \
  $die_width $die_height $lane_width $lane_height $stack_width $stack_height $stack_x $stack_y $stack_channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
prepare_design

# RETURN CHAIN
# The return multiplexer's stages must stay apart in the netlist (see the
# arbiter), and a kept net alone need not keep them: each stage's 262 output
# bits must drive a cell.
foreach stage {1 2} {
  set driving 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "u_stack_arbiter.ret_chain$stage*" [$net getName]] && [$net getITermCount] > 1} {
      incr driving
    }
  }
  if {$driving != 262} {
    fail "return chain stage $stage: $driving of 262 output bits drive a cell"
  }
}
puts "Return chain: both stages' 262 output bits drive a cell"

# PARTITIONS
set lanes [get_cells -filter "ref_name == fla_lane"]
if {[llength $lanes] != 4} {
  fail "expected four lanes, found [llength $lanes]"
}
foreach lane $lanes {
  set name [[sta::sta_to_db_inst $lane] getName]
  if {![regexp {u_lane(\d)$} $name -> index]} {
    fail "lane $name has no index"
  }
  place_macro -macro_name $name -location [list [lindex $lane_x $index] $lane_y] -orientation R0
}
set stack [get_cells -filter "ref_name == fla_stack"]
place_macro -macro_name [[sta::sta_to_db_inst $stack] getName] -location [list $stack_x $stack_y] -orientation R0

# QUOTA MEMORY
# In the top's own region, mirrored so its pins face east into the quota
# logic, with the ring node and reset synchronizers free to sit west of it.
set region_bottom [expr {$stack_y}]
set quota_x [snap [expr {$edge_x + 10.8}] 0.432]
set quota_y [expr {ceil(($region_bottom + ($die_height - $edge_y - $region_bottom - $quota_height) / 2) / 0.192) * 0.192}]
set quota [get_cells -filter "ref_name == fakeregfile_64x64"]
place_macro -macro_name [[sta::sta_to_db_inst $quota] getName] -location [list $quota_x $quota_y] -orientation MY

# MONITOR KEEP-OUT
# Hard placement blockage and routing obstructions on M1 to M7. M8 and M9
# carry the supply mesh over it. Rows through the keep-out are split around
# it, so that no tap or filler lands inside.
set block [ord::get_db_block]
set box [lmap value [list $monitor_x $monitor_y [expr {$monitor_x + $monitor}] [expr {$monitor_y + $monitor}]] {
  ord::microns_to_dbu $value
}]
lassign $box keepout_left keepout_bottom keepout_right keepout_top
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# A row whose edge lies within a rail width of the keep-out is split too,
# because the M1 obstruction cuts the rail along that edge and a tap on it
# would be left off the grid.
set rail [ord::microns_to_dbu 0.018]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keepout_bottom - $rail || [$row_box yMin] >= $keepout_top + $rail ||
      [$row_box xMax] <= $keepout_left || [$row_box xMin] >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  set west_sites [expr {($keepout_left - [$row_box xMin]) / $site_width}]
  set east_start [expr {[$row_box xMin] + (($keepout_right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$row_box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$row_box xMin] $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

check_macros

# ROWS AND TAPS
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/fla_top/pins.tcl

save_db floorplan
