# INPUTS
# SOURCE is lef (the abstract in LEF), block (DB is the level's own database)
# or master (DB is the top's, which places the level as a macro).
set level $::env(LEVEL)
set source $::env(SOURCE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

set lines {}
proc shape {pin io use box dx dy} {
  lappend ::lines [format "pin %s %s %s %s %s %s %s %s" $pin $io $use [[$box getTechLayer] getName] \
    [microns [expr {[$box xMin] - $dx}]] [microns [expr {[$box yMin] - $dy}]] \
    [microns [expr {[$box xMax] - $dx}]] [microns [expr {[$box yMax] - $dy}]]]
}

# MASTER PINS
# The top's database marks a partition's clock pin as CLOCK, where the LEF
# has USE SIGNAL, so the two are written alike.
proc master_pins {master} {
  lappend ::lines "size [microns [$master getWidth]] [microns [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    set use [string map {CLOCK SIGNAL} [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL"} {
          shape [$mterm getName] [$mterm getIoType] $use $box 0 0
        }
      }
    }
  }
}

switch $source {
  lef {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master == "NULL"} {
      fail "$::env(LEF) has no macro $level"
    }
    master_pins $master
  }
  master {
    read_db $::env(DB)
    set master [[ord::get_db] findMaster $level]
    if {$master == "NULL"} {
      fail "$::env(DB) has no master $level"
    }
    set instances [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] == $level ? $inst : [continue]}
    }]
    if {$instances == {}} {
      fail "$::env(DB) places no $level"
    }
    puts "[llength $instances] instances of $level in $::env(DB)"
    master_pins $master
  }
  block {
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {[$block getName] != $level} {
      fail "$::env(DB) holds [$block getName], not $level"
    }
    set die [$block getDieArea]
    lappend lines "size [microns [$die dx]] [microns [$die dy]]"
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          shape [$bterm getName] [$bterm getIoType] [$bterm getSigType] $box [$die xMin] [$die yMin]
        }
      }
    }
  }
  default {
    fail "SOURCE is $source, not lef, block or master"
  }
}

set file [open $::env(OUT) w]
puts $file [join [lsort $lines] \n]
close $file
puts "[expr {[llength $lines] - 1}] pin shapes of $level written to $::env(OUT)"
