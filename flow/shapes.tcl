source flow/setup.tcl
read_db $out/$::env(STAGE).odb

# SHAPES FOR THE PICTURE
# Die, instances by kind, placement blockages, supply straps on M5 and above
# and signal pins, one rectangle a line in database units.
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
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] >= 5} {
        puts $shapes "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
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
