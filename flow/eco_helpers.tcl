# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and this one reads its SPEF. ASAP7 has one
# extraction rule set, read for both corners.
#
# Nets that the repair builds or changes are timed on estimates, which start
# the resizer's own bookkeeping. Without them the new nets fell back to
# wire-load models, and a new buffer sized for no wire drove 63.3 fF on the
# stack's worst path (run r10). The estimates take M2's resistance, since the
# routed stack read 130 ps worse than its placement estimate.
#
# The constraints are read once the extracted parasitics are in, as sign-off
# reads them: their port delays count from the register nearest the mean
# clock arrival, picked when they are read. Read before, they picked another
# register, and a scan input that the flow read at +4.3 ps of hold at SS read
# -7.6 ps in sign-off (run r12). A port load set after the parasitics is timed
# wrongly until they are read again, so they are.
proc read_extracted {from to threads} {
  global out platform corners
  set script [open $out/$to.extract.tcl w]
  puts $script "read_db $out/$from.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $script "write_spef $out/$from.spef"
  close $script
  exec openroad -no_init -threads $threads -exit $out/$to.extract.tcl > $out/$to.extract.log 2>@1

  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out/$from.spef
  }

  read_constraints
  foreach corner $corners {
    read_spef -corner $corner $out/$from.spef
  }
}

# Slew and load are judged with scan_en free, since sign-off's shift mode
# switches the scan-enable tree that case analysis hides here.
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

# NETLIST BEFORE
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

# The pins of every signal net and the master of every cell, as two dicts.
proc netlist_before {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  list $pins $masters
}

# HOLD LEFTOVERS
# The hold repair can give up on a few endpoints (RSZ-0064): on the stack in
# run r11 one scan input stayed at -21.8 ps. Each endpoint still under the
# margin at either corner gets a delay cell ahead of its pin, if its setup
# slack can take it, and the rounds repeat on what is left. Returns the count
# of delay cells.
proc repair_hold_leftovers {hold_margin setup_margin} {
  set leftovers 0
  for {set round 1} {$round <= 4} {incr round} {
    # Path ends go stale once the netlist changes, so names are taken first.
    set pins {}
    foreach scene {slow fast} {
      foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.5}]] {
        lappend pins [get_full_name [$end pin]]
      }
    }
    set pins [lsort -unique $pins]
    if {$pins == {}} {
      break
    }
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
  return $leftovers
}

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move. Left free, the legalizer shifted about a third of the lane's
# cells by a site or two around 34 new buffers, and 7,933 nets lost their
# wires. Cells that move can be given padding sites on each side. Returns the
# count of locked cells.
proc legalize_changed {masters_before padding} {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] == "PLACED"} {
      lappend moving [string map {[ \\[ ] \\]} $name]
    }
  }
  if {$padding > 0 && $moving != {}} {
    set_placement_padding -instances [get_cells $moving] -left $padding -right $padding
  }
  detailed_placement
  if {$padding > 0 && $moving != {}} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  llength $locked
}
