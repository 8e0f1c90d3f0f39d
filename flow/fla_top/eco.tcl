set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_helpers.tcl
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
# Only the wires of nets whose pins changed, moved or lost their cell come
# off. The global router ends its incremental route on the guides read above
# with GRT-0265, so the touched nets take guides from a wire-free copy again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] == [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route again"
route_guides touched

# Every pass visits the whole top and also works on the markers that the
# route left, so the reroute stops after eco_passes passes, as many as the
# route's own. With three, a scratch run of the top on the stack's route-stage
# views (r13) rerouted 1,750 nets from 13,701 markers to 5,925 and 5,221, while
# the route had dropped from 2,073 to 168 in its fourth pass. A stop on a pin
# without an access point is handled as in flow/eco_route.tcl; a whole
# reroute of the top is no last resort, so the stage then fails.
set eco_passes $route_passes
source flow/eco_route.tcl
eco_detailed_route $out/eco 0 -output_drc $out/eco.drc.rpt -droute_end_iter [expr {$eco_passes - 1}] -verbose 1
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
