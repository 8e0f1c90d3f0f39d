read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ROTATED MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "rotated [$inst getName]"
    break
  }
}

# OPEN SUPPLY PIN
set opened 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "GROUND" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
      set opened 1
      break
    }
  }
  if {$opened} {
    break
  }
}

# SOUTH PORT MOVED NORTH
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || ![string match {host*} [$bterm getName]] && ![string match {lane_*} [$bterm getName]]} {
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    continue
  }
  set layer [$box getTechLayer]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
  $moved setPlacementStatus PLACED
  puts "moved [$bterm getName] to the north edge"
  break
}

# BROKEN CHAIN
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    puts "opened [$inst getName]/SI"
    break
  }
}

write_db $::env(OUTPUT_DB)
