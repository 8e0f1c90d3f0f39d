# SCAN ORDER BY CLOCK ARRIVAL
# Chains are stitched by location before the tree exists, so neighbours on a
# chain often hang on different leaves, and a direct QN to SI link between an
# early leaf and a late one misses hold at FF. On the lane 823 of 958 hold
# buffer chains ended on an SI pin. Each chain keeps its flops and its ends,
# and its flops are put in order of falling clock arrival at FF, leaf by leaf,
# so that every link runs from a flop clocked no earlier than the next one.
# Shift runs at 100 MHz, so the longer wires cost nothing there.
# Scan inputs that a net reaches directly or through repair buffers
proc scan_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] != "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_chain_flops {first_net} {
  set flops {}
  set net $first_net
  while {1} {
    set next [scan_inputs $net]
    if {[llength $next] == 0} {
      return $flops
    }
    if {[llength $next] > 1} {
      fail "net [$net getName] reaches [llength $next] scan inputs"
    }
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 1000} {
      fail "scan chain from [$first_net getName] runs past 1,000 flops"
    }
  }
}

# True where a net leads through buffers that feed nothing else to a scan_out
# port.
proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  reaches_scan_out [[$inst findITerm Y] getNet]
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  set arrival [dict create]
  foreach clock [dict keys [::clock_arrival::latencies {}]] {
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] $clock] {
      dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
    }
  }

  set links 0
  for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] != "NULL"} {incr bit} {
    set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops [scan_chain_flops $port_net]
    if {[llength $flops] == 0} {
      fail "scan_in\[$bit\] reaches no scan flop"
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # What leads from the last flop to the scan_out port: the port itself or
    # a buffer that feeds nothing else
    set tail_net [[[lindex $flops end] findITerm QN] getNet]
    set tail_loads {}
    foreach iterm [$tail_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
          [reaches_scan_out [[$inst findITerm Y] getNet]]} {
        lappend tail_loads $iterm
      }
    }
    foreach bterm [$tail_net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend tail_loads $bterm
      }
    }
    if {[llength $tail_loads] != 1} {
      fail "chain of scan_in\[$bit\] does not end on one scan_out path"
    }

    # Leaves in order of falling mean arrival, flops in chain order inside
    set leaves [dict create]
    set index 0
    foreach flop $flops {
      set name [$flop getName]
      if {![dict exists $arrival $name]} {
        fail "scan flop $name has no clock arrival"
      }
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index [dict get $arrival $name] $flop]
      incr index
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
      lappend ranked [list $mean $members]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      foreach member [lsort -integer -index 0 [lindex $entry 1]] {
        lappend ordered [lindex $member 2]
      }
    }

    # Restitch
    set previous $head
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr links
    }
    set tail [lindex $tail_loads 0]
    $tail disconnect
    $tail connect $previous
    puts [format "Chain %d: %d flops on %d leaves" $bit [llength $ordered] [dict size $leaves]]
  }
  return $links
}
