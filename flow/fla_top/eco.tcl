set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_helpers.tcl
source flow/tree_helpers.tcl
read_db $out/route.odb
prepare_design

# Sessions of their own run with this one's thread count.
proc run_session {name lines} {
  global out
  set script [open $out/eco.$name.tcl w]
  puts $script [join $lines \n]
  close $script
  exec openroad -no_init -threads [thread_count] -exit $out/eco.$name.tcl > $out/eco.$name.log 2>@1
}

# EXTRACTED PARASITICS
read_extracted route eco [thread_count]

# Sign-off judges hold at every corner, so it is read at both.
proc worst_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

lassign [worst_slacks] setup_before slow_hold_before fast_hold_before
set electrical_before [electrical_misses]
puts [format "Before ECO: setup WNS %.1f ps at slow, hold WNS %.1f ps at slow and %.1f ps at fast, %d slew and capacitance misses" \
  $setup_before $slow_hold_before $fast_hold_before $electrical_before]

# NETLIST BEFORE
set block [ord::get_db_block]
lassign [netlist_before] pins_before masters_before

# SCAN ENABLE PORT
# Case analysis holds scan_en in both modes of the flow, so buffer_ports and
# the repair leave the port's net alone, and its ten tree buffers along 300 um
# read 1,625 ps of slew in shift mode (run r12). A buffer at the port takes
# the net ahead of the guides, and the repair, with scan_en free, splits its
# long wire.
set scan_port [$block findBTerm scan_en]
set port_box [[lindex [$scan_port getBPins] 0] getBBox]
set port_x [expr {max([ord::dbu_to_microns [$port_box xMin]], [ord::dbu_to_microns [[$block getCoreArea] xMin]]) + 1.0}]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$scan_port getNet] getName]] \
  -location [list $port_x $port_y] -buffer_name scan_enable_port -net_name scan_enable_port

# CLOCK BALANCE
# The tree stage balances on estimated wires, and on run r16's routed top the
# own registers came about 50 ps earlier than it had estimated (428.0 to
# 502.7 ps at SS in flat timing, against 480.5 to 550.8) while lanes 2 and 3
# came 14 to 16 ps later, which took lane 3's pin out of its window. On the
# extracted parasitics the register tree takes pads after the port buffer
# while its latest leaf stays within balance_own_tolerance ps of the middle of
# its window at SS, and each partition branch takes pads ahead of its pin driver, or gives up
# the pads that the tree stage put there, until its pin is within
# balance_tolerance ps of the middle of its window.
source flow/latency_budget.tcl
set balance_tolerance 10.0
set budgets [dict create fla_top [dict get [read_budget $::env(SDC_FILE)] own]]
foreach partition {fla_lane fla_stack} {
  dict set budgets $partition [dict get [read_budget constraints/$partition.func.sdc] delivered]
}

proc window_middle {level} {
  lassign [dict get $::budgets $level SS] low high
  expr {($low + $high) / 2.0}
}

proc slow_latency {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  expr {[dict get $found clk slow] * 1e12}
}

proc own_mean {} {
  sta::worst_slack_cmd max
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [expr {[dict get $corners slow] * 1e12}]
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# A pad goes between the net that drives the iterm and the iterm.
set balance_pads 0
proc balance_pad {iterm} {
  global block balance_pads
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_balance_pad_$balance_pads]
  incr balance_pads
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$inst getName]_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  estimate_nets [list $net $output]
  return $inst
}

# The pad ahead of a driver comes out when it drives nothing else.
proc unpad {driver} {
  set input [$driver findITerm A]
  set source [[$input getNet] getFirstOutput]
  if {$source == "NULL" || ![string match clk_pad_* [[$source getInst] getName]] ||
      [llength [[$input getNet] getITerms]] != 2} {
    return 0
  }
  set pad [$source getInst]
  set upper [[$pad findITerm A] getNet]
  set middle [$input getNet]
  $input disconnect
  $input connect $upper
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $middle
  estimate_nets [list $upper]
  return 1
}

set port_net [[[$block findInst clk_port_buffer] findITerm Y] getNet]
set register_root {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] == "INPUT" && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
    lappend register_root $iterm
  }
}
if {[llength $register_root] != 1} {
  fail "the clk port buffer drives [llength $register_root] register tree roots, not one"
}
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

proc clock_input {inst} {
  set input [$inst findITerm A]
  expr {$input == "NULL" ? [$inst findITerm CLK] : $input}
}

# The clock gate above a leaf, or an empty string for the ungated tree.
proc gate_of {inst} {
  while {$inst != "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    set inst [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
  }
  return ""
}

# Takes out the tree stage's pad that drives only this input.
proc unpad_input {input} {
  set source [[$input getNet] getFirstOutput]
  if {$source == "NULL" || ![string match clk_pad_* [[$source getInst] getName]] ||
      [llength [[$input getNet] getITerms]] != 2} {
    return 0
  }
  set pad [$source getInst]
  set upper [[$pad findITerm A] getNet]
  set middle [$input getNet]
  $input disconnect
  $input connect $upper
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $middle
  estimate_nets [list $upper]
  return 1
}

# Moves one group toward the target: returns the pads added less those taken out.
proc balance_group {inst latency} {
  global balance_target balance_pad_delay balance_own_tolerance
  set early [expr {$balance_target - $latency}]
  set changed 0
  if {$early > $balance_own_tolerance} {
    for {set index 0} {$index < max(1, round($early / $balance_pad_delay))} {incr index} {
      set inst [balance_pad [clock_input $inst]]
      incr changed
    }
  } elseif {-$early > $balance_own_tolerance} {
    for {set index 0} {$index < max(1, round(-$early / $balance_pad_delay))} {incr index} {
      if {![unpad_input [clock_input $inst]]} {
        break
      }
      incr changed -1
    }
  }
  return $changed
}

proc spread_line {label groups} {
  set values [concat {*}[dict values $groups]]
  format "%s: own registers %.1f to %.1f ps at SS, mean %.1f, over %d leaves" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [dict size $groups]
}

proc latest_leaf {} {
  tcl::mathfunc::max {*}[lmap values [dict values [own_by_leaf]] { mean $values }]
}

set balance_own_tolerance 12.0
set balance_pad_delay 22.0                ;# a BUFx4 pad at SS on the extracted tree
set own_before [own_mean]
set added 0
while {[latest_leaf] + $balance_pad_delay <= [window_middle fla_top] + $balance_own_tolerance && $added < 8} {
  set register_root [[balance_pad $register_root] findITerm A]
  incr added
}
puts [format "Clock balance: own registers' mean %.1f ps at SS, %.1f ps after %d pads (window middle %.1f ps)" \
  $own_before [own_mean] $added [window_middle fla_top]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fla_lane fla_stack}} {
    continue
  }
  set partition [[$inst getMaster] getName]
  set pin [sta::find_pin [$inst getName]/clk]
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver == "NULL"} {
    fail "[$inst getName]/clk has no driver"
  }
  set driver [$driver getInst]
  set before [slow_latency $pin]
  set removed 0
  while {[slow_latency $pin] - [window_middle $partition] > $balance_tolerance && [unpad $driver]} {
    incr removed
  }
  set added 0
  while {[window_middle $partition] - [slow_latency $pin] > $balance_tolerance && $added < 8} {
    balance_pad [$driver findITerm A]
    incr added
  }
  puts [format "Clock balance: %s/clk %.1f ps at SS, %.1f ps after %d pads out and %d in (window middle %.1f ps)" \
    [$inst getName] $before [slow_latency $pin] $removed $added [window_middle $partition]]
}

# OWN REGISTER BALANCE
# The tree stage balances the clock gates and the leaves of the own registers
# on estimated wires. Here each gate and then each leaf whose registers are
# early by more than balance_tolerance ps at SS takes pads ahead of it, and
# one that is late gives up the pads that the tree stage put there, toward
# the middle of the own window. The balance runs on the extracted tree, whose
# wires the reroute keeps.
set balance_target [window_middle fla_top]
set groups [own_by_leaf]
puts [spread_line "Clock balance before" $groups]

set gates [dict create]
dict for {leaf values} $groups {
  set gate [gate_of $leaf]
  if {$gate != ""} {
    dict lappend gates $gate {*}$values
  }
}
set gate_changes 0
dict for {gate values} $gates {
  incr gate_changes [balance_group $gate [mean $values]]
}
set leaf_changes 0
dict for {leaf values} [own_by_leaf] {
  incr leaf_changes [balance_group $leaf [mean $values]]
}
puts [format "Clock balance: clock gates %+d pads, leaves %+d pads" $gate_changes $leaf_changes]
puts [spread_line "Clock balance after" [own_by_leaf]]

# GUIDES
# The repair needs an incremental global route, and the routed block's own
# guides stopped it with GRT-0703 on the stack. The global router counts
# routed wires as blockages, so a copy without wires is routed in a session
# of its own, with the global route stage's layer adjustments, and its guides
# are read here. The detailed router takes every net with a
# guide up again, not only the changed ones: in r15, and in this stage's
# first run on r16's route, its first pass read 15,064 and 15,940 markers,
# like a whole route's 14,126. Without the global route stage's channel
# reserve these guides filled the channel under the stack to its capacity,
# and r15's reroute ended with 3,850 markers there, where the route with the
# reserve had left 133. So the guides keep that reserve
# (flow/fla_top/reserve.tcl). With the reserve and five rounds of global
# route, both sessions ended with congestion (GRT-0115) in r16, and the
# reroute went from 14,886 markers to 2,080 in eight passes, where the route,
# on the global route stage's thirty rounds without overflow, reached 88. So
# the sessions take thirty rounds too (20 minutes a session on r12's top).
proc route_guides {name} {
  global out
  write_db $out/eco.$name.odb
  run_session $name [list \
    "source flow/setup.tcl" \
    "source flow/fla_top/reserve.tcl" \
    "read_db $out/eco.$name.odb" \
    "prepare_design" \
    "foreach net \[\[ord::get_db_block\] getNets\] {" \
    "  if {\[\$net getWire\] != \"NULL\"} { odb::dbWire_destroy \[\$net getWire\] }" \
    "}" \
    "apply_routing_reserve" \
    "global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/eco.$name.congestion.rpt -guide_file $out/eco.$name.guide"]
  read_guides $out/eco.$name.guide
  file delete $out/eco.$name.odb
}
route_guides repair
global_route -start_incremental

# REPAIR
# Slew and load are repaired with a margin of 10%, since the nets that the
# repair changes are timed on estimates: in a scratch run of the top (r13)
# five pins read up to 13 ps over the 320 ps limit after the reroute, which
# the repair had left under it. The repair runs again after the hold repair,
# whose buffers load the nets they join.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
repair_electrical

# Setup is left alone. The flow's only setup misses on the routed top are the
# stack's scan outputs to the west edge, which sign-off read 17 ps better, and
# on the routed top of run r12 the resizer's incremental estimates read
# scan_out[23] at -120.3 ps against -6.2 ps without a single change.

# The hold margin covers the 4 to 6 ps by which hold across a partition's
# edge reads worse in flat timing.
set hold_margin 6
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# HOLD LEFTOVERS
set setup_margin 5
set leftovers [repair_hold_leftovers $hold_margin $setup_margin]
set_dont_use [get_lib_cells {HB*}]
repair_electrical
lassign [worst_slacks] setup_repair slow_hold_repair fast_hold_repair
puts [format "ECO repair: %d delay cells on hold leftovers, setup WNS %.1f ps, hold WNS %.1f ps at slow and %.1f ps at fast, %d slew and capacitance misses (estimates)" \
  $leftovers $setup_repair $slow_hold_repair $fast_hold_repair [electrical_misses]]

# LEGALIZE
# The moving cells get a free site on each side, as every cell had at the
# global route: packed in without it, run r15's 829 hold buffers left the
# reroute 3,850 markers of pin access and spacing in the channel under the
# stack.
set locked [legalize_changed $masters_before 1]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $locked held in place"

# REROUTE
# The guides of the session below come from a global route of the whole top
# on a copy without wires, so they no longer agree with the wires of the nets
# that the ECO left alone. Routing only the touched nets on them did not
# converge: 14,886 markers to 2,080 in eight passes on r16 (the route had left
# 88), and 28,651 to 9,510 in four on r17 (the route had left 494), while each
# pass took as long as one of the route's. So every signal wire comes off and
# the top is routed again on those guides, with as many passes as the route
# stage: the ECO then ends where a route of the changed top ends.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] == [net_pins $net]} {
    continue
  }
  incr touched
}
# The clock nets that the ECO left alone keep their wires. Rerouted, the own
# registers' leaves moved by up to 40 ps against the extracted tree that the
# balance and the hold repair had just read (r22: own registers 467 to 563 ps
# at SS in flat timing), and the scan hops missed hold by up to 26 ps.
set unrouted 0
set kept_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  set name [$net getName]
  if {[$net getSigType] == "CLOCK" && [dict exists $pins_before $name] &&
      [dict get $pins_before $name] == [net_pins $net]} {
    incr kept_clocks
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ECO: $touched nets changed, $unrouted nets' wires taken off for a reroute, $kept_clocks clock nets kept"
route_guides touched

# A stop on a pin without an access point is handled as in
# flow/eco_route.tcl; with no wire left it would be the route stage's own
# stop, so the stage then fails.
set eco_passes $route_passes
source flow/eco_route.tcl
eco_detailed_route $out/eco 0 -output_drc $out/eco.drc.rpt -droute_end_iter [expr {$eco_passes - 1}] -verbose 1 \
  -drc_report_iter_step 1
if {![design_is_routed]} {
  fail "nets are left unrouted after the ECO"
}
global_connect
check_placement -verbose

save_db eco

# CHECK
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
lassign [worst_slacks] setup_after slow_hold_after fast_hold_after
puts [format "After ECO: setup WNS %.1f ps at slow, hold WNS %.1f ps at slow and %.1f ps at fast, %d slew and capacitance misses" \
  $setup_after $slow_hold_after $fast_hold_after [electrical_misses]]
report_stage eco
