# TARGET
set limit 12.0                           ; # widest channel between partitions, um
set partition_masters {fla_lane fla_stack}

# DATABASE
if {[info exists ::env(DB)]} {
  set path $::env(DB)
} elseif {[file exists build/fla_top/final.odb]} {
  set path build/fla_top/final.odb
} elseif {[file exists build/fla_top/place.odb]} {
  set path build/fla_top/place.odb
} else {
  puts "channels of fla_top: no final.odb or place.odb in build/fla_top"
  puts "channels of fla_top: FAIL, not measured"
  exit 1
}
puts "channels of fla_top: reading $path"
read_db $path

# PARTITIONS
set boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch $partition_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}
if {[dict size $boxes] < 2} {
  puts "channels of fla_top: FAIL, [dict size $boxes] partitions found, masters $partition_masters"
  exit 1
}

# CHANNELS
# A channel lies between two partitions whose facing edges overlap over a band, with no other partition in
# between. Its width is the gap between those edges, and abutted partitions have one of 0 um. Each pair is tried
# both ways round, in x and in y.
proc blocked {boxes skip axis low high band_low band_high} {
  dict for {name box} $boxes {
    if {[lsearch $skip $name] >= 0} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$axis == "y"} {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    } else {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    }
    if {$along0 < $high && $along1 > $low && $across0 < $band_high && $across1 > $band_low} {
      return 1
    }
  }
  return 0
}

set widest 0.0
set channels 0
set misses 0
dict for {first box_a} $boxes {
  dict for {second box_b} $boxes {
    if {$first == $second} {
      continue
    }
    lassign $box_a ax0 ay0 ax1 ay1
    lassign $box_b bx0 by0 bx1 by1
    foreach {axis gap band_low band_high} [list \
        y [expr {$by0 - $ay1}] [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}] \
        x [expr {$bx0 - $ax1}] [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]] {
      if {$gap < -1e-3 || $band_high - $band_low < 1e-3} {
        continue
      }
      if {$axis == "y"} {
        set low $ay1
        set high $by0
      } else {
        set low $ax1
        set high $bx0
      }
      if {[blocked $boxes [list $first $second] $axis $low $high $band_low $band_high]} {
        continue
      }
      incr channels
      set widest [expr {max($widest, $gap)}]
      set direction [dict get {y north x east} $axis]
      if {$gap > $limit + 1e-3} {
        incr misses
        set mark "over $limit um"
      } else {
        set mark ok
      }
      puts [format "  %-8s to %-8s %-5s %6.2f um over %6.2f um of edge  %s" $first $second $direction $gap \
        [expr {$band_high - $band_low}] $mark]
    }
  }
}

# VERDICT
if {$channels == 0} {
  puts "channels of fla_top: FAIL, no two partitions face each other"
  exit 1
}
if {$misses == 0} {
  puts [format "channels of fla_top: %d channels, widest %.2f um against at most %.0f um: PASS" \
    $channels $widest $limit]
} else {
  puts [format "channels of fla_top: %d of %d channels over %.0f um, widest %.2f um: FAIL" \
    $misses $channels $limit $widest]
  exit 1
}
