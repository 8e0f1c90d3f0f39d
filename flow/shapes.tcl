source flow/setup.tcl
read_db $out/$::env(STAGE).odb

# SHAPES FOR THE PICTURE
# Die, instances by kind, placement blockages, the straps of the top supply
# layer and signal pins, one rectangle a line in database units.
set block [ord::get_db_block]
set shapes [open $out/$::env(STAGE).shapes w]
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $shapes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set straps {}
set top_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set wire_level [[$wire getTechLayer] getRoutingLevel]
        set top_level [expr {max($top_level, $wire_level)}]
        lappend straps [list $wire_level [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach strap $straps {
  if {[lindex $strap 0] == $top_level} {
    puts $shapes "strap [lrange $strap 1 end]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $shapes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $shapes
