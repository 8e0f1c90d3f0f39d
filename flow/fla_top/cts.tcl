source flow/setup.tcl
source flow/tree_helpers.tcl
source flow/latency_budget.tcl
source flow/fla_top/partition_views.tcl
load_stage place
check_partition_views

# CLOCK WIRE ESTIMATE
# The global route laid the top's clock nets out 1.2 to 1.4 times as long as
# their Steiner estimate, and the tree read 27 to 42 ps later there than at
# this stage. Clock wires take the platform's M5 values a quarter longer here,
# so that the balancing and the hold repair see about the routed latencies.
set clock_wire_scale 1.25
set_wire_rc -clock -resistance [expr {$clock_wire_scale * 1.93005e-2}] \
  -capacitance [expr {$clock_wire_scale * 1.71593e-1}]

set block [ord::get_db_block]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L

# HELPERS
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN ENABLE TREE
scan_enable_tree [[[$block findBTerm scan_en] getNet] getName]

# MACRO CLOCK PINS OFF
# The tree builder would put the partitions and the quota SRAM on one macro
# tree and balance them against each other, while each needs its own latency
# from the budget. Their clock pins come off the net here and are driven from
# the trunk and the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getName] == "clk"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREES
# Every clock gate of the top drives about 260 registers, so each gets a tree.
set clock_roots {clk ring_clk}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_roots " "]

# MONITOR KEEP-OUT
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  fail "expected the monitor keep-out as the only placement blockage, found [llength $blockages]"
}
set monitor_box [[lindex $blockages 0] getBBox]

# True when both L-shaped wires between two points cross the keep-out.
proc blocked {x0 y0 x1 y1} {
  global monitor_box
  set left [$monitor_box xMin]
  set right [$monitor_box xMax]
  set bottom [$monitor_box yMin]
  set top [$monitor_box yMax]
  set hits 0
  foreach {row column} [list $y0 $x1 $y1 $x0] {
    set across [expr {$row > $bottom && $row < $top && min($x0, $x1) < $right && max($x0, $x1) > $left}]
    set down [expr {$column > $left && $column < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
    incr hits [expr {$across || $down}]
  }
  expr {$hits == 2}
}

# LEAVES ACROSS THE KEEP-OUT
# The tree builder does not see the keep-out. It hung leaf buffers in the
# channel west of it from a parent 90 um east, whose wire the router takes
# around, and their registers came 55 ps after the rest. A leaf whose parent
# lies across the keep-out moves to the nearest parent of the same tree that
# it reaches without crossing it.
set parents [dict create]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  dict set parents $root [$driver getInst] 1
  lappend leaves [list $inst $root [$driver getInst]]
}
set moved 0
foreach leaf $leaves {
  lassign $leaf inst root parent
  lassign [$inst getLocation] x y
  lassign [$parent getLocation] px py
  if {![blocked $px $py $x $y]} {
    continue
  }
  set best ""
  set best_distance 1e18
  foreach candidate [dict keys [dict get $parents $root]] {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![blocked $cx $cy $x $y] && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best != ""} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    incr moved
  }
}
puts "Leaf buffers moved to a parent on their side of the keep-out: $moved"

# CLOCK BUFFERS BY HAND
# Buffers of the trunk, the padding and the macro branches are made here
# directly, so that each keeps a readable name and its place.
proc add_buffer {name master location input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# PORT BUFFERS
# The port's driving cell would otherwise see the whole wire to the root.
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
  add_buffer ${clock}_port_buffer BUFx24_ASAP7_75t_L [list [expr {$x + 2.0}] $y] $port_net [loads_of $port_net]
}
set port_net [[$block findBTerm clk] getNet]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y

# TRUNK
# The trunk runs from the clk port east, north of the monitor keep-out, down
# the gap between the keep-out and the stack into the channel, and east along
# the channel to the last lane. Repeaters stand every 70 um along it, since a
# BUFx12 takes about 35 ps at SS whatever its wire, and the stack's pin must be
# reached within 230 ps. Each partition clock pin gets its own driver on the
# channel side of the pin, fed from the nearest repeater.
set stack [$block findInst u_stack]
set stack_box [$stack getBBox]
set lanes [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "fla_lane" ? [$inst getName] : [continue]}
}]]
set lane_top [microns [[[$block findInst [lindex $lanes 0]] getBBox] yMax]]
set gap_x [expr {([microns [$monitor_box xMax]] + [microns [$stack_box xMin]]) / 2}]
set north_y [expr {[microns [$monitor_box yMax]] + 3.0}]
set channel_y [expr {($lane_top + [microns [$stack_box yMin]]) / 2}]

set drivers {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {![string match fla_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set y [expr {$y < $channel_y ? $y + 2.0 : $y - 2.0}]
  lappend drivers [list [$inst getName] $iterm $x $y]
}
set east_x [tcl::mathfunc::max {*}[lmap driver $drivers { lindex $driver 2 }]]

set corners [list [list [expr {$port_x + 4.0}] $port_y] [list [expr {$port_x + 4.0}] $north_y] \
  [list $gap_x $north_y] [list $gap_x $channel_y] [list [expr {$east_x - 20.0}] $channel_y]]
set spacing 70.0
set repeaters {}
set input [[[$block findInst clk_port_buffer] findITerm Y] getNet]
set travelled 0.0
set next_stop $spacing
for {set index 1} {$index < [llength $corners]} {incr index} {
  lassign [lindex $corners [expr {$index - 1}]] x0 y0
  lassign [lindex $corners $index] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop <= $travelled + $length + 1e-6} {
    set fraction [expr {($next_stop - $travelled) / $length}]
    set location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set inst [add_buffer clk_trunk_[llength $repeaters] BUFx12_ASAP7_75t_L $location $input {}]
    set input [[$inst findITerm Y] getNet]
    lappend repeaters [list $inst {*}$location]
    set next_stop [expr {$next_stop + $spacing}]
  }
  set travelled [expr {$travelled + $length}]
}
set trunk_head [lindex $repeaters 0 0]

# MACRO BRANCHES
# A branch west of the keep-out hangs from a repeater west of it. Hung from
# the repeater above the keep-out, whose net runs on east through the gap,
# lane 1's branch drew that net straight across the keep-out in the estimate,
# and the global route ran it 1.6 times as long around both sides.
set monitor_west [microns [$monitor_box xMin]]
set branch_drivers [dict create]
foreach driver $drivers {
  lassign $driver name iterm x y
  set best ""
  set best_distance 1e18
  foreach repeater $repeaters {
    lassign $repeater inst rx ry
    if {$x < $monitor_west && $rx > $monitor_west} {
      continue
    }
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set inst [add_buffer ${name}_clock BUFx24_ASAP7_75t_L [list $x $y] [[$best findITerm Y] getNet] [list $iterm]]
  dict set branch_drivers $name $inst
  puts [format "Partition %s clocked by %s at (%.1f, %.1f) from %s" $name [$inst getName] $x $y [$best getName]]
}
puts "Trunk repeaters: [llength $repeaters]"
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# LATENCY BUDGETS
set budgets [dict create fla_top [dict get [read_budget $::env(SDC_FILE)] own]]
foreach partition {fla_lane fla_stack} {
  dict set budgets $partition [dict get [read_budget constraints/$partition.func.sdc] delivered]
}

proc window_middle {level corner} {
  lassign [dict get $::budgets $level [dict get {slow SS fast FF} $corner]] low high
  expr {($low + $high) / 2.0}
}

# Latency in ps at each corner, midway between early and late arrival.
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  dict map {corner seconds} [dict get $found clk] { expr {$seconds * 1e12} }
}

# The top's own registers, partitions and SRAM left out.
proc own_latencies {{clock clk}} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

proc refresh {} {
  detailed_placement
  estimate_parasitics -placement
}

# A pad goes between the net and its listed loads.
set pad_count 0
proc pad {input loads location {master BUFx4_ASAP7_75t_L}} {
  global pad_count
  add_buffer clk_pad_[incr pad_count] $master $location $input $loads
}

# COMMON PADDING
# Pads between the clk port and its buffer delay the trunk and the register
# tree alike, which keeps the path they share long. The partition pin that is
# nearest its target stops it.
set tolerance 10.0
set pad_delay 25.0                       ;# a BUFx4 pad at SS, rounded up
set pad_location [list [expr {$port_x + 3.0}] $port_y]
proc partition_room {} {
  global branch_drivers block
  set room 1e18
  dict for {name driver} $branch_drivers {
    set level [[[$block findInst $name] getMaster] getName]
    set latency [dict get [pin_latency [sta::find_pin $name/clk]] slow]
    set room [expr {min($room, [window_middle $level slow] - $latency)}]
  }
  return $room
}

set common 0
while {[partition_room] > $pad_delay + $tolerance && $common < 16} {
  pad $port_net [loads_of $port_net] $pad_location
  refresh
  incr common
}
puts "Common padding: $common buffers"

# REGISTER PADDING
# The register tree then takes pads of its own, after the port buffer, while
# its latest leaf stays within balance_tolerance of the middle of the own
# window at SS, so that the balance below brings the early leaves up to the
# middle instead of leaving the late ones above it. The first pad drives the
# wire to the tree's roots and is the strongest.
proc own_by_leaf {} {
  set groups [dict create]
  sta::worst_slack_cmd max
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
      fail "no clock driver for [get_full_name $pin]"
    }
    dict lappend groups [$driver getInst] [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

# The clock gate above a leaf, or an empty string for the ungated tree.
proc gate_of {inst} {
  while {$inst != "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    set inst [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
  }
  return ""
}

proc spread_line {label groups} {
  set values [concat {*}[dict values $groups]]
  format "%s: own registers %.1f to %.1f ps at SS, mean %.1f, over %d leaves" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [dict size $groups]
}

proc latest_leaf {} {
  tcl::mathfunc::max {*}[lmap values [dict values [own_by_leaf]] { mean $values }]
}

set balance_tolerance 12.0
set port_buffer_net [[[$block findInst clk_port_buffer] findITerm Y] getNet]
set register_roots [lmap iterm [loads_of $port_buffer_net] {
  expr {[$iterm getInst] == $trunk_head ? [continue] : $iterm}
}]
set registers 0
set master BUFx12_ASAP7_75t_L
while {[latest_leaf] + $pad_delay <= [window_middle fla_top slow] + $balance_tolerance && $registers < 16} {
  set inst [pad $port_buffer_net $register_roots $pad_location $master]
  set register_roots [list [$inst findITerm A]]
  set master BUFx4_ASAP7_75t_L
  refresh
  incr registers
}
puts "Register padding: $registers buffers"

# QUOTA SRAM
# Its clock pins go to the leaf of the ungated register tree nearest to it, in
# place of a leaf buffer, so that it sees about the latency of the flops around it.
set sram_pins {}
foreach iterm $macro_clock_pins {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
    lappend sram_pins $iterm
  }
}
set sram_buffers {}
if {[llength $sram_pins] > 0} {
  lassign [[lindex $sram_pins 0] getAvgXY] found x y
  set best [lindex [nearest_leaf [ungated_leaves] $x $y] 1]
  set sram [[lindex $sram_pins 0] getInst]
  set location [list [microns $x] [microns $y]]
  set inst [add_buffer quota_sram_clock BUFx8_ASAP7_75t_L $location [[$best findITerm A] getNet] $sram_pins]
  lappend sram_buffers $inst
  puts "Quota SRAM [$sram getName] clocked by [$inst getName] from the parent of [$best getName]"
  refresh
}

# OWN REGISTER BALANCE
# The tree builder balances each clock gate's tree and the ungated tree on
# their own, and the gates hang at different depths of the clk tree. On the
# r22 partitions the gates' registers came at 486 to 542 ps at SS and the
# ungated leaves at 481 to 538 ps here, and r22's flat timing read the own
# registers at 473.5 to 576.5 ps once routed (skew 103.1 ps). Each gate whose
# registers are late moves up the clk tree, each early gate takes pads ahead
# of its clock pin, and then each early leaf takes pads ahead of its input,
# toward the middle of the own window at SS. A move or a gate's pad that
# leaves the gate farther from the middle is taken back.
set balance_target [window_middle fla_top slow]
set groups [own_by_leaf]
puts [spread_line "Before balance" $groups]

set gates {}
dict for {leaf values} $groups {
  set gate [gate_of $leaf]
  if {$gate != "" && $gate ni $gates} {
    lappend gates $gate
  }
}

# Mean latency at SS of the registers under a clock gate.
proc gate_mean {gate} {
  set values {}
  dict for {leaf latencies} [own_by_leaf] {
    if {[gate_of $leaf] == $gate} {
      lappend values {*}$latencies
    }
  }
  mean $values
}

set gate_moves 0
set gate_pads 0
foreach gate $gates {
  set clock_input [$gate findITerm CLK]
  set before [gate_mean $gate]
  set late [expr {$before - $balance_target}]
  while {$late > $balance_tolerance} {
    set net [$clock_input getNet]
    set parent [$net getFirstOutput]
    if {$parent == "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} {
      break
    }
    $clock_input disconnect
    $clock_input connect [[[$parent getInst] findITerm A] getNet]
    refresh
    set now [expr {[gate_mean $gate] - $balance_target}]
    if {abs($now) >= abs($late)} {
      $clock_input disconnect
      $clock_input connect $net
      refresh
      break
    }
    set late $now
    incr gate_moves
  }
  for {set added 0} {$added < 4 && -$late > $balance_tolerance} {incr added} {
    set net [$clock_input getNet]
    lassign [$gate getLocation] x y
    set inst [pad $net [list $clock_input] [list [microns $x] [microns $y]]]
    refresh
    set now [expr {[gate_mean $gate] - $balance_target}]
    if {abs($now) >= abs($late)} {
      set middle [$clock_input getNet]
      $clock_input disconnect
      $clock_input connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $middle
      refresh
      break
    }
    set late $now
    incr gate_pads
  }
  puts [format "Clock gate %s: registers at %.1f ps, now %.1f ps at SS" [$gate getName] $before \
    [expr {$late + $balance_target}]]
}
puts "Clock gates: $gate_moves moves up the clk tree, $gate_pads pads"

set leaf_pads 0
dict for {leaf values} [own_by_leaf] {
  set early [expr {$balance_target - [mean $values]}]
  if {$early <= $balance_tolerance || [$leaf findITerm A] == "NULL"} {
    continue
  }
  set count [expr {max(1, round($early / $pad_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    set leaf [pad [$input getNet] [list $input] [list [microns $x] [microns $y]]]
    incr leaf_pads
  }
}
refresh
puts "Leaves: $leaf_pads pads"
puts [spread_line "After balance" [own_by_leaf]]

# PARTITION AND SRAM PADDING
# Each branch that is still early gets pads ahead of its own driver, placed at
# the driver, up to the middle of its window at SS.
proc pad_branch {driver pin target} {
  global tolerance
  set added 0
  while {$target - [dict get [pin_latency $pin] slow] > $tolerance && $added < 16} {
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    set inst [pad [$input getNet] [list $input] [list [microns $x] [microns $y]]]
    set driver $inst
    refresh
    incr added
  }
  return $added
}

# A late branch moves its driver's input one buffer up the tree at a time,
# the partitions' along the trunk and the SRAM's along the register tree.
proc move_up {driver pin target pattern} {
  global tolerance
  set input [$driver findITerm A]
  for {set moves 0} {$moves < 3} {incr moves} {
    set parent [[$input getNet] getFirstOutput]
    if {[dict get [pin_latency $pin] slow] - $target <= $tolerance || $parent == "NULL" ||
        ![string match $pattern [[$parent getInst] getName]]} {
      break
    }
    set upper [[[$parent getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    refresh
  }
  return $moves
}

dict for {name driver} $branch_drivers {
  set partition [[[$block findInst $name] getMaster] getName]
  set pin [sta::find_pin $name/clk]
  set moves [move_up $driver $pin [window_middle $partition slow] clk_trunk_*]
  set added [pad_branch $driver $pin [window_middle $partition slow]]
  puts "Partition $name: moved up $moves repeaters, $added pads"
}
foreach driver $sram_buffers {
  set pin [sta_pin [lindex $sram_pins 0]]
  set moves [move_up $driver $pin [mean [dict get [own_latencies] slow]] *]
  set added [pad_branch $driver $pin [mean [dict get [own_latencies] slow]]]
  puts "Quota SRAM: moved up $moves levels, $added pads"
}

# LATENCY REPORT
proc report_latency {} {
  global branch_drivers block sram_pins budgets
  set lines {}
  foreach corner {slow fast} {
    set process [dict get {slow SS fast FF} $corner]
    set values [dict get [own_latencies] $corner]
    lassign [dict get $budgets fla_top $process] low high
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    lappend lines [format "clk %s own registers: min %.1f mean %.1f max %.1f ps over %d, window %s to %s%s" \
      $corner $minimum [mean $values] $maximum [llength $values] $low $high \
      [expr {$minimum < $low || $maximum > $high ? " OUTSIDE" : ""}]]
    set pins [lmap iterm $sram_pins { get_full_name [sta_pin $iterm] }]
    foreach name [concat [lsort [dict keys $branch_drivers]] $pins] {
      if {[dict exists $branch_drivers $name]} {
        set level [[[$block findInst $name] getMaster] getName]
        set pin [sta::find_pin $name/clk]
      } else {
        set level fla_top
        set pin [sta::find_pin $name]
      }
      set latency [dict get [pin_latency $pin] $corner]
      lassign [dict get $budgets $level $process] low high
      lappend lines [format "clk %s %s: %.1f ps, window %s to %s%s" $corner [get_full_name $pin] $latency $low $high \
        [expr {$latency < $low || $latency > $high ? " OUTSIDE" : ""}]]
    }
    set values [dict get [own_latencies ring_clk] $corner]
    lappend lines [format "ring_clk %s registers: min %.1f mean %.1f max %.1f ps over %d" $corner \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  foreach line $lines {
    puts $line
  }
  return [join $lines \n]
}

set latency_report [report_latency]

# TIMING REPAIR
# Hold keeps a margin for the routed parasitics. The HB delay cells, which the
# platform bars with the other fractional drives, are freed for it.
set setup_margin 70                      ;# scan_out ports lost 63 ps to the global route
set hold_margin 8
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold into a partition's pins read 11 to 39 ps worse on the routed top's
# extracted parasitics than at the global route in run r15 (lane 0 to lane 3,
# the stack 29 ps): the trunk's wires to the partitions' clock pins are slower
# once extracted, and the register that the port budgets count from moves.
# The route then left 738 endpoints under the ECO's margin at the fast corner,
# and the ECO's 829 hold buffers, packed into the channel, broke its reroute
# (3,850 markers). So the partitions' clock pins get partition_hold_allowance
# ps of hold uncertainty on top of the SDC's for this repair, whose cells are
# then legalized and routed with the rest. The ECO repairs what is left on the
# extracted parasitics.
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fla_lane || ref_name == fla_stack"] \
  -filter "name == clk"]
if {[llength $partition_clock_pins] != 5} {
  fail "expected five partition clock pins, found [llength $partition_clock_pins]"
}
set sdc_text [read [open $::env(SDC_FILE)]]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc_text -> sdc_hold_uncertainty]} {
  fail "no hold uncertainty for all clocks in $::env(SDC_FILE)"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $partition_hold_allowance}] $partition_clock_pins
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# On the partitions of r22 the scan hops between the own registers' leaves
# took 2,323 hold buffers and reached the stock cap of 10% of the cells with
# -14.6 ps left (RSZ-0060). The share of hold cells in the area is judged
# after routing by its own check.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
set_dont_use [get_lib_cells {HB*}]
unset_clock_uncertainty -hold $partition_clock_pins

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies 1

save_db cts

# REPORTS
estimate_parasitics -placement
set latency_report [report_latency]
report_clock_skew -setup
report_clock_skew -hold
report_stage cts
set summary [open $out/cts.summary a]
puts $summary $latency_report
close $summary
