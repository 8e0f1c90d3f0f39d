set ::clock_tree_built 1
source flow/setup.tcl
load_stage route

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and this one reads its SPEF. ASAP7 has one
# extraction rule set, read for both corners.
set extract_script $out/eco.extract.tcl
set script [open $extract_script w]
puts $script "read_db $out/route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $out/route.spef"
close $script
exec openroad -no_init -threads 4 -exit $extract_script > $out/eco.extract.log 2>@1

# Nets that the repair builds or changes are timed on estimates, which start
# the resizer's own bookkeeping. Without them the new nets fell back to wire-load
# models, and a new buffer sized for no wire drove 63.3 fF on the stack's
# worst path (run r10). The estimates take M2's resistance, since the routed
# stack read 130 ps worse than its placement estimate.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/route.spef
}

proc worst_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

# The stage runs only where slack is under its margin at either corner, or on
# a slew or load miss, since every round costs a whole detailed route. The
# margins cover sign-off's setup, which read 3 to 6 ps under the flow's on the
# lane (runs r07 and r09), and the 4 to 6 ps by which hold inside a block reads
# worse in flat timing.
set setup_margin 5
set hold_margin 6
lassign [worst_slacks] setup_before hold_before
puts [format "Before ECO: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_before $hold_before]

# Slew and load are judged with scan_en free, since sign-off's shift mode
# switches the scan-enable tree that case analysis hides here.
unset_case_analysis [get_ports scan_en]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts "Before ECO: $electrical_before slew and capacitance misses"

# A clean block passes on as the routed database itself.
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $electrical_before == 0} {
  puts "No ECO needed"
  file copy -force $out/route.odb $out/eco.odb
  exit
}

# Each net's pins, with their cells' masters and places, so that the nets that
# the repair touches can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set block [ord::get_db_block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# GUIDES
# The repair rebuffers along each net's global route. On a routed block it
# segfaulted without an incremental route (run r11), and it stopped with
# GRT-0703 on pins that the routed block's own guides do not reach (r12). The
# global router also counts routed wires as blockages, so a session of its own
# routes a copy without wires, as the global route stage does, and its guides
# are read here. An incremental route then ends on those guides with GRT-0265,
# so the touched nets get their guides the same way after the repair. The
# detailed router keeps the wires that stay.
proc route_guides {name} {
  global out
  write_db $out/eco.$name.odb
  set script [open $out/eco.$name.tcl w]
  puts $script "source flow/setup.tcl"
  puts $script "read_db $out/eco.$name.odb"
  puts $script "prepare_design"
  puts $script "foreach net \[\[ord::get_db_block\] getNets\] {"
  puts $script "  if {\[\$net getWire\] != \"NULL\"} { odb::dbWire_destroy \[\$net getWire\] }"
  puts $script "}"
  puts $script "set_global_routing_layer_adjustment \$signal_layers 0.15"
  puts $script "global_route -congestion_iterations 100 -congestion_report_file $out/eco.$name.congestion.rpt -guide_file $out/eco.$name.guide"
  close $script
  exec openroad -no_init -threads 4 -exit $out/eco.$name.tcl > $out/eco.$name.log 2>@1
  read_guides $out/eco.$name.guide
  file delete $out/eco.$name.odb
}
route_guides repair
global_route -start_incremental

# REPAIR
if {$electrical_before > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
# The repair aims past the margin, since the estimates of the nets it changes
# read better than their routes will.
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin [expr {$setup_margin + 15}] -repair_tns 100
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# HOLD LEFTOVERS
# The hold repair can give up on a few endpoints (RSZ-0064): on the stack in
# run r11 one scan input stayed at -21.8 ps. Each endpoint still under the
# margin gets a delay cell ahead of its pin, if its setup slack can take it,
# and the rounds repeat on what is left.
set leftovers 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.5}]]
  if {$ends == {}} {
    break
  }
  # Path ends go stale once the netlist changes, so names are taken first.
  set pins [lmap end $ends { get_full_name [$end pin] }]
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_margin + 40} {
      puts [format "Hold leftover %s: setup slack %.1f ps leaves no room" $name $setup]
      continue
    }
    incr leftovers
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $name] \
      -buffer_name hold_leftover$leftovers -net_name hold_leftover_net$leftovers
    foreach changed [list $net hold_leftover_net$leftovers] {
      est::estimate_parasitic_net [sta::find_net $changed]
    }
  }
}
puts "ECO: $leftovers delay cells on hold leftovers"
set_dont_use [get_lib_cells {HB*}]

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move. Left free, the legalizer shifted about a third of the lane's
# cells by a site or two around 34 new buffers, and 7,933 nets lost their
# wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place"

# Only the wires of nets whose pins changed, moved or lost their cell are
# taken off and routed again.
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

# The router can stop on a pin without an access point (DRT-1231) among wires
# that stayed. Every wire then comes off, and the block is routed again on the
# kept guides.
if {[catch {detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "ECO route stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: every net to route again"
  detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
}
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
lassign [worst_slacks] setup_after hold_after
puts [format "After ECO: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_after $hold_after]
