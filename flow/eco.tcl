set ::clock_tree_built 1
source flow/setup.tcl
source flow/tree_helpers.tcl
source flow/eco_helpers.tcl

# ROUNDS
# The stage runs in two rounds, each a session of its own. The second starts
# from the first one's routed result, so its repair reads extracted parasitics
# on the nets that the first one changed, which its estimates had read 62 ps
# too well on the stack (run r12).
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $out/$from.odb
prepare_design

# EXTRACTED PARASITICS
read_extracted $from $to 4

# Hold is judged at both corners, since sign-off reads it at each. Repaired at
# the fast corner alone, a scan input missed by 7.6 ps at SS (run r12).
proc worst_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], \
      [sta::worst_slack_scene [sta::find_scene fast] min])}]
}

# The stage runs only where slack is under its margin at either corner, or on
# a slew or load miss, since every round costs a whole detailed route. The
# margins cover sign-off's setup, which read 3 to 6 ps under the flow's on the
# lane (runs r07 and r09), and the 4 to 6 ps by which hold inside a block reads
# worse in flat timing.
set setup_margin 5
set hold_margin 6
lassign [worst_slacks] setup_before hold_before
puts [format "Before ECO round %s: setup WNS %.1f ps at slow, hold WNS %.1f ps" $to $setup_before $hold_before]

set electrical_before [electrical_misses]
puts "Before ECO: $electrical_before slew and capacitance misses"

# SPREAD CLOCK GATES
# A gate without a tree of its own drives its registers over one net. The
# stack's link-table gates each clock an entry's nine registers, which the
# placer spreads over up to 60 by 55 um with the read logic of their bits, and
# those nets gave 218.3 ps of slew at TT against 60 ps (run r12). On the levels
# named in gate_spread, the registers of such a gate are split by bisection
# into groups of at most gate_group, or of a span under gate_span um, and each
# group gets a buffer at its centre; a pad buffer ahead of the gate, which the
# tree step put there to delay an early branch, comes out in exchange. On the
# routed stack (run r13, span 30 um, groups of three) that made 1,813 buffers
# and 3,495 nets to route again, and the router's markers went from 86,123
# after its first pass to 38,373 after its fourth (1 h 10 min with eight
# threads), against 38,007 and 1,618 for the whole block's first route. The
# run was stopped, and no level is named until the split is made where the
# router can absorb it.
set gate_spread {}
set spread_level [dict exists $gate_spread $level]
if {$spread_level} {
  lassign [dict get $gate_spread $level] gate_span gate_group
}

proc register_groups {loads} {
  global gate_span gate_group
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= [ord::microns_to_dbu $gate_span] || [llength $loads] <= $gate_group} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [register_groups [lrange $sorted $half end]]
}

set block [ord::get_db_block]
set spread_gates {}
foreach inst [$block getInsts] {
  if {!$spread_level || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] > 0 && [llength [register_groups $loads]] > 1} {
    lappend spread_gates [list $inst $loads]
  }
}
puts "Before ECO: [llength $spread_gates] clock gates drive spread registers"

# TIES
# One tie cell drove the inputs of 30 port buffers along 75 um of the stack's
# north edge, at 384 ps of slew at SS (run r12). Each load gets a tie of its own.
set tie_ports {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set shared_ties 0
foreach inst [$block getInsts] {
  if {[dict exists $tie_ports [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 2} {
        incr shared_ties
      }
    }
  }
}
puts "Before ECO: $shared_ties tie cells with more than one load"

# A clean block passes on as the routed database itself.
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $electrical_before == 0 &&
    [llength $spread_gates] == 0 && $shared_ties == 0} {
  puts "No ECO needed"
  file copy -force $out/$from.odb $out/$to.odb
  exit
}

# NETLIST BEFORE
lassign [netlist_before] pins_before masters_before

# The gates' new buffers and the ties go in ahead of the guides, so that the
# repair finds routes for their nets.
set gate_buffers 0
set pads 0
foreach gate $spread_gates {
  lassign $gate inst loads
  foreach group [register_groups $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    incr gate_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap load $group { sta_pin [lindex $load 2] }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_gate_split$gate_buffers -net_name clk_gate_split_net$gate_buffers
  }
  set clock_pin [$inst findITerm CLK]
  set pad_net [$clock_pin getNet]
  set driver [$pad_net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set pad [$driver getInst]
  if {[string match clk_gate_pad* [$pad getName]] && [llength [$pad_net getITerms]] == 2} {
    set leaf_net [[$pad findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr pads
  }
}
puts "ECO: $gate_buffers buffers under [llength $spread_gates] clock gates, $pads pad buffers taken out"

if {$shared_ties > 0} {
  dict for {cell port} $tie_ports {
    repair_tie_fanout -separation 0.5 $cell/$port
  }
}

# The resizer needs fresh estimates after odb edits (EST-0104). Nets whose
# pins changed keep them, the others take their extracted parasitics again.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$from.spef
}
set changed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
      [dict get $pins_before [$net getName]] != [net_pins $net])} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr changed
  }
}
lassign [worst_slacks] setup_split hold_split
puts [format "ECO: %d nets on estimates, setup WNS %.1f ps, hold WNS %.1f ps" $changed $setup_split $hold_split]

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
  global out to
  write_db $out/$to.$name.odb
  set script [open $out/$to.$name.tcl w]
  puts $script "source flow/setup.tcl"
  puts $script "source flow/reserve.tcl"
  puts $script "read_db $out/$to.$name.odb"
  puts $script "prepare_design"
  puts $script "foreach net \[\[ord::get_db_block\] getNets\] {"
  puts $script "  if {\[\$net getWire\] != \"NULL\"} { odb::dbWire_destroy \[\$net getWire\] }"
  puts $script "}"
  puts $script "apply_routing_reserve"
  puts $script "global_route -congestion_iterations 100 -congestion_report_file $out/$to.$name.congestion.rpt -guide_file $out/$to.$name.guide"
  close $script
  exec openroad -no_init -threads 4 -exit $out/$to.$name.tcl > $out/$to.$name.log 2>@1
  read_guides $out/$to.$name.guide
  file delete $out/$to.$name.odb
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
set leftovers [repair_hold_leftovers $hold_margin $setup_margin]
puts "ECO: $leftovers delay cells on hold leftovers"
set_dont_use [get_lib_cells {HB*}]

# LEGALIZE
puts "ECO: [legalize_changed $masters_before 0] cells held in place"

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

# A stop on a pin without an access point is handled as in flow/eco_route.tcl,
# with every wire off as the last resort.
source flow/eco_route.tcl
eco_detailed_route $out/$to 1 -output_drc $out/$to.drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  fail "nets are left unrouted after the ECO"
}
global_connect
check_placement -verbose

save_db $to

# CHECK
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$to.spef
foreach corner $corners {
  read_spef -corner $corner $out/$to.spef
}
lassign [worst_slacks] setup_after hold_after
puts [format "After ECO round %s: setup WNS %.1f ps at slow, hold WNS %.1f ps" $to $setup_after $hold_after]
