# SCAN CHAINS
# The scan flops of each clock domain are ordered along a serpentine over
# 10 um bands of the core, south to north, and cut into that domain's chains
# in turn, so each chain covers one compact stretch. A chain starts at its
# scan_in bit and ends on its scan_out bit, in place of the RTL's tie-off.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [ord::microns_to_dbu 10.0]
set longest_chain 1000

proc scan_port {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm == "NULL"} {
    fail "no scan port $name\[$index\]"
  }
  return $bterm
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the cells that only drove it.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] {}
  }
}

set report [open $out/scan_chains.rpt w]
puts $report [format "%-10s %-14s %-14s %6s  %s" domain scan_in scan_out flops "first and last flop"]
set stitched 0
dict for {clock bits} $scan_chains {
  if {$bits == "all"} {
    set bits {}
    while {[[ord::get_db_block] findBTerm "scan_in\[[llength $bits]\]"] != "NULL"} {
      lappend bits [llength $bits]
    }
  }

  # Flops of this domain in serpentine order
  set placed {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      continue
    }
    if {[dict get $scan_flops $name] != {}} {
      fail "scan flop $name is clocked by both [dict get $scan_flops $name] and $clock"
    }
    dict set scan_flops $name $clock
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]

  # Cut into chains and connect
  set count [llength $bits]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set length [expr {$last - $first + 1}]
    if {$length > $longest_chain} {
      fail "chain $chain of $clock holds $length flops, over $longest_chain"
    }
    if {$length < 1} {
      fail "chain $chain of $clock has no flop"
    }
    set bit [lindex $bits $chain]

    set scan_in [scan_port scan_in $bit]
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      incr stitched
    }

    set scan_out [scan_port scan_out $bit]
    set tie_off [$scan_out getNet]
    $scan_out disconnect
    if {$tie_off != "NULL"} {
      remove_dead_net $tie_off
    }
    $scan_out connect $previous

    puts $report [format "%-10s %-14s %-14s %6d  %s %s" $clock "scan_in\[$bit\]" "scan_out\[$bit\]" \
      $length [[lindex $ordered $first] getName] [[lindex $ordered $last] getName]]
  }
}
close $report

dict for {name clock} $scan_flops {
  if {$clock == {}} {
    fail "scan flop $name is in no chain's clock domain"
  }
}
puts "Scan chains: $stitched flops stitched, see $out/scan_chains.rpt"
