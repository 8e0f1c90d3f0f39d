proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SCAN ENABLE TREE
# Case analysis holds scan_en in both modes, so repair leaves it alone, and
# without this tree the port's net reached every flop (2,234 pins on the lane,
# about 3,500 on the top), which slowed the detailed router badly. Its loads
# get buffers in local groups of at most 24, then 16, in two levels. A general
# fanout limit for repair_design did that too, but also chained buffers on the
# lane's pick logic and cost 40 ps of setup. The upper nets still span the
# stack (1.2 ns of slew at SS in run r09), so the repair after the tree sees
# scan_en without its case analysis.
proc group_loads {net_name size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $size} {
    return 0
  }
  set die [$block getDieArea]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set bands [expr {max(1, int(sqrt($groups)))}]
  set band_height [expr {[$die dy] / $bands + 1}]
  set ordered {}
  foreach load [lsort -integer -index 1 $loads] {
    lassign $load x y
    set band [expr {[$die dy] > 0 ? ($y - [$die yMin]) / $band_height : 0}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key {*}$load]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set chunk [lrange $ordered $first [expr {$first + $size - 1}]]
    set pins [lmap load $chunk { sta_pin [lindex $load 4] }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 2 }]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 3 }]] / [llength $chunk]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_enable_buffer -net_name scan_enable
    incr count
  }
  return $count
}

proc scan_enable_tree {net_name} {
  set first_level [group_loads $net_name 24]
  estimate_parasitics -placement
  set second_level [group_loads $net_name 16]
  puts "Scan enable buffers: $first_level and $second_level"
  detailed_placement
  estimate_parasitics -placement
}

# UNGATED LEAVES
# Every net of the clk tree, through buffers only, that drives a scan flop,
# with the buffer that drives it. An SRAM's clock pins are hung near one of
# these, so that the SRAM sees about the latency of the flops around it.
proc ungated_leaves {} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $driver != "NULL"} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# The leaf whose buffer is nearest to x and y (dbu), the first of equals.
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net inst
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  return $best
}
