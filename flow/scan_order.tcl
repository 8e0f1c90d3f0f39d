# SCAN ORDER BY CLOCK ARRIVAL
# Chains are stitched by location before the tree exists, so neighbours on a
# chain often hang on different leaves, and a direct QN to SI link between an
# early leaf and a late one misses hold at FF. On the lane 823 of 958 hold
# buffer chains ended on an SI pin. Each chain keeps its flops and its ends.
# Its flops are sorted into 2 ps bins of clock arrival at FF, latest bin
# first, and keep their location order inside a bin. A link then runs from a
# flop clocked no more than 2 ps before the next one, and each bin is one
# sweep over the chain's stretch. Sorting by arrival alone made the stack's
# chains jump between the hundreds of link table gates, and its global route
# then needed extra passes against overflow. Bins of 8 ps kept the lane's hold
# buffers, since OCV takes about 9 ps of a link's slack between leaves.
set arrival_bin 2e-12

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

    # The scan_out port's own buffer, or the port itself, moves to the new
    # last flop. Repair may have put a buffer with other loads between the
    # old last flop and that port buffer, so the buffer is found from the port.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tail $port
    set driver [[$port getNet] getFirstOutput]
    if {$driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set tail [[$driver getInst] findITerm A]
    }
    set source [[$tail getNet] getFirstOutput]
    while {$source != "NULL" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$source == "NULL" || [$source getInst] != [lindex $flops end]} {
      fail "scan_out\[$bit\] is not fed from the last flop of its chain"
    }

    # Bins of falling arrival, chain order inside a bin
    set binned {}
    set index 0
    set leaves [dict create]
    foreach flop $flops {
      set name [$flop getName]
      if {![dict exists $arrival $name]} {
        fail "scan flop $name has no clock arrival"
      }
      set bin [expr {int(floor([dict get $arrival $name] / $::arrival_bin))}]
      lappend binned [list $bin $index $flop]
      dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
      incr index
    }
    set ordered [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $binned]] {
      lindex $entry 2
    }]

    # Restitch
    set previous $head
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr links
    }
    $tail disconnect
    $tail connect $previous
    set bins [llength [lsort -unique [lmap entry $binned { lindex $entry 0 }]]]
    puts [format "Chain %d: %d flops on %d leaves in %d bins" $bit [llength $ordered] [dict size $leaves] $bins]
  }
  return $links
}
