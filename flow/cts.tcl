source flow/setup.tcl
source flow/tree_helpers.tcl
load_stage place

set block [ord::get_db_block]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L

# SCAN ENABLE TREE
# The tree starts below the port's buffer, where there is one.
set scan_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
scan_enable_tree [$scan_net getName]

# SRAM CLOCK PINS OFF
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before the flops around them. Their clock pins are taken off the net
# here and hung on the nearest leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [regexp {clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK ROOTS
# Only gates with more than 16 registers get a tree of their own. The stack's
# link table has 512 gates of 9 registers each, and the two buffer levels that
# the builder put under each made every gated branch 60 ps longer, which it then
# matched with delay buffers on the whole register tree. A gate left without a
# tree drives its registers itself, so those gates become ICGx5. Their nets are
# marked as clock nets, or the router takes them as signal nets onto M2 and M3,
# where the stack's registers saw 240 ps of slew at TT (run r09).
set clock_roots [list [[[$block findBTerm clk] getNet] getName]]
set small_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] > 17} {
      lappend clock_roots [$gated getName]
    } else {
      replace_cell [get_cells [$inst getName]] ICGx5_ASAP7_75t_L
      $gated setSigType CLOCK
      incr small_gates
    }
  }
}
puts "Clock roots: [llength $clock_roots], gates without a tree: $small_gates"

# CLOCK TREE
# Clock wires are estimated on M5, set by prepare_design. The builder splits
# the root names at spaces and looks them up as they stand, so the list goes in
# as a plain string, escaped brackets and all.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_roots " "]

# CLOCK PORT BUFFER
# Without it the port's driving cell sees the whole wire to the root, which
# took 65 ps at SS on the stack. The largest buffer drives that wire.
set port_net [[[$block findBTerm clk] getNet] getName]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $port_net -location [list $port_x $port_y] \
  -buffer_name clk_port_buffer -net_name clk_port

# SRAM CLOCK PINS ON
# Each pin goes to the leaf of the ungated register tree whose buffer is
# nearest, so the SRAM sees about the latency of its neighbouring flops.
# The clock pins load 25 fF each, so every SRAM gets its own buffer, fed
# from the parent of the nearest leaf so that it stands in for a leaf buffer.
set leaves [ungated_leaves]
set srams [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm original
  dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $srams {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best [nearest_leaf $leaves $x $y]
  if {$best == ""} {
    fail "no leaf net for $name"
  }
  lassign $best leaf_net leaf_buffer
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  set buffer_name [string map {. _ / _ \\ "" \[ "" \] ""} $name]_clock
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$leaf_buffer findITerm A] getNet]
  puts "SRAM $name clocked by [$buffer getName] from the parent of [$leaf_net getName]"
}

# LEGALIZE TREE
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances the clock gates' branches from its own delay
# estimates, which left whole gated branches up to 40 ps late at SS. Each
# branch, and each SRAM buffer, is moved against the timer: a late one is moved
# up the tree to the ancestor net whose arrival best matches, an early one gets
# a buffer ahead of its clock pin. The reference is the mean of the ungated
# registers. Gates without a tree of their own are only padded, since moving
# hundreds of them up loaded the upper nets until their slew doubled.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc branch_latencies {} {
  set branches [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {[[$inst getMaster] isBlock]} {
      set source [[[$iterm getNet] getFirstOutput] getInst]
    } else {
      set source [clock_source $iterm]
    }
    dict lappend branches [expr {$source == "" ? "ungated" : [$source getName]}] \
      [expr {[dict get $corners slow] * 1e12}]
  }
  return $branches
}

proc pin_arrival {iterm} {
  expr {[get_property [sta_pin $iterm] arrival_max_rise] * 1.0}
}

# A pad buffer adds about 22 ps, so a branch within 12 ps is left alone.
set gate_tolerance 12

for {set round 0} {$round < 4} {incr round} {
  set branches [branch_latencies]
  set reference [mean [dict get $branches ungated]]
  set moves 0
  set late {}
  set early {}
  dict for {name values} $branches {
    if {$name == "ungated"} {
      continue
    }
    set offset [expr {[mean $values] - $reference}]
    set small [expr {[llength $values] > 1 && [llength $values] < 17}]
    if {abs($offset) <= $gate_tolerance || ($small && $offset > 0)} {
      continue
    }
    puts [format "Branch %s: %+.1f ps off its target, ungated mean %.1f ps" $name $offset $reference]
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin == "NULL"} {
      set clock_pin [$gate findITerm A]
    }
    if {$offset < 0} {
      lappend early $clock_pin
      continue
    }
    set arrival [pin_arrival $clock_pin]
    # An overshoot is taken too, since the next round pads early gates.
    set best ""
    set best_error [expr {abs($offset)}]
    set net [$clock_pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upstream [$net getFirstOutput]
      set earlier [expr {$upstream == "NULL" ? $arrival : $arrival - [pin_arrival $upstream]}]
      set error [expr {abs($offset - $earlier)}]
      if {$error < $best_error - 2 || ($best == "" && $offset - $earlier > -3 * $gate_tolerance)} {
        set best $net
        set best_error $error
      }
    }
    if {$best != ""} {
      lappend late [list $clock_pin $best]
    }
  }

  # The timer sees odb edits only once the parasitics are estimated again, and
  # a buffer inserted in between leaves them inconsistent (EST-0104).
  # A net takes at most three moved gates, so that its slew holds.
  set taken [dict create]
  foreach move $late {
    lassign $move clock_pin net
    if {[dict exists $taken $net] && [dict get $taken $net] >= 3} {
      continue
    }
    dict incr taken $net
    $clock_pin disconnect
    $clock_pin connect $net
    incr moves
  }
  estimate_parasitics -placement
  foreach clock_pin $early {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta_pin $clock_pin]] \
      -buffer_name clk_gate_pad -net_name clk_gate_pad_net
    incr moves
  }
  if {$moves == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# LATENCY BUDGET
# The window for the latency inside the block comes from the SDC. Sinks that
# arrive early are pulled into it by buffers between the clk port and the root.
proc sink_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

proc report_latency {} {
  global clock_latency_budget
  dict for {corner values} [sink_latencies] {
    set process [dict get {slow SS fast FF} $corner]
    lassign [dict get $clock_latency_budget inside $process] low high
    puts [format "clk latency at %s: min %.1f mean %.1f max %.1f ps over %d sinks, window %s to %s ps" \
      $corner [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
      [llength $values] $low $high]
  }
}

report_latency
lassign [dict get $clock_latency_budget inside SS] low high
set target [expr {($low + $high) / 2.0}]
for {set pads 0} {[mean [dict get [sink_latencies] slow]] < $target - 10 && $pads < 8} {incr pads} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port_net -location [list $port_x $port_y] \
    -buffer_name clk_root_pad -net_name clk_root_pad_net
  detailed_placement
  estimate_parasitics -placement
}
puts "Root padding: $pads buffers"
report_latency

# SCAN ORDER
source flow/scan_order.tcl
puts "Scan links restitched: [order_scan_chains]"
estimate_parasitics -placement

# INPUT DELAY CELLS
# Inputs are held only to the mean clock arrival, so every input flop on a late
# branch misses hold at FF by up to 25 ps. Where setup allows, the port's own
# buffer becomes an HB delay cell, which adds 5 to 19 ps at FF in place of one
# or two hold buffers in the crowded corners behind the pins.
set hold_margin 8
set delay_cells {HB2xp67_ASAP7_75t_L 5 HB3xp67_ASAP7_75t_L 11 HB4xp67_ASAP7_75t_L 19}
estimate_parasitics -placement
set swapped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getName] == "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [sta_pin [$inst findITerm Y]]
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }
    set deficit [expr {$hold_margin - $hold}]
    set choice ""
    dict for {cell added} $delay_cells {
      if {$choice == "" || $added <= $deficit} {
        if {$setup - 2.5 * $added > 100} {
          set choice $cell
        }
      }
    }
    if {$deficit > 0 && $choice != ""} {
      replace_cell [get_cells [$inst getName]] $choice
      incr swapped
    }
  }
}
puts "Input buffers made delay cells: $swapped"
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with a margin because flat timing of the assembled top reads
# block hold 4 to 6 ps worse than the block alone. Inputs are held only to the
# mean clock arrival, so each input flop on a late branch needs about 25 ps of
# delay at FF. The HB delay cells, which the platform bars with the other
# fractional drives, are freed for that, since BUFx2 alone took over 2,200
# buffers.
set setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use [get_lib_cells {HB*}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies 1

save_db cts

# REPORTS
estimate_parasitics -placement
report_latency
report_clock_skew -setup
report_clock_skew -hold
report_stage cts

# CLOCK SLEW AT TT
# A level that sets clock_slew_limit gets the slew at its register clock pins
# estimated at TT, in a session of its own that reads this stage's parasitics.
if {[info exists clock_slew_limit]} {
  estimate_parasitics -placement -spef_file $out/cts.estimate.spef
  exec env CORNERS=typical MACRO_LIBS_TYPICAL=$::env(MACRO_LIBS_SLOW) STAGE=cts \
    SPEF_FILE=$out/cts.estimate_slow.spef openroad -no_init -exit scripts/clock_slew.tcl >@ stdout 2>@ stderr
}
