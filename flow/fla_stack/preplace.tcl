# LINK TABLE ARRAY
# Each entry's clock gate and nine registers form one cluster of two rows, and
# the entries are tiled in slot order. A row of 16 entries, whose read tree the
# RTL keeps apart from the other rows, fills a tile of 2 by 8 entries, and the
# 32 tiles form an array of 4 by 8 against the east bank group. The cells stay
# FIRM through global placement, which places the read trees and the rest of
# the logic around them.
set block [ord::get_db_block]
set site_width 54
set row_height 270
set entry_pitch 170               ;# sites, a cluster of 145 and room for logic
set entry_rows 4                  ;# two rows of registers, two for logic
set tile_entries {2 8}
set array_tiles {4 8}
set east_gap 25                   ;# sites between the array and the bank halo
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

# ENTRIES
# Found by their gates. Each gate's own registers are the sinks of its net.
set entries [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_link_table\.g_entry\\?\[(\d+)\\?\]\.u_gate\.} [$inst getName] -> slot]} {
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] != 9} {
    fail "link-table gate [$inst getName] drives [llength $registers] registers, not 9"
  }
  set named [lsort -dictionary -index 0 [lmap register $registers { list [$register getName] $register }]]
  dict set entries $slot [list $inst [lmap pair $named { lindex $pair 1 }]]
}
if {[dict size $entries] != 512} {
  fail "found [dict size $entries] link-table entries, not 512"
}

# ROWS AND OBSTACLES
# Row segments by their y, and the taps and end caps in each, as site spans.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}

# ARRAY
# East end at the row segment that ends at the east bank group's halo, and
# centred vertically in the core.
set core [$block getCoreArea]
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set east_banks [lmap inst $banks { expr {[[$inst getBBox] xMin] > $centre_x ? [[$inst getBBox] xMin] : [continue]} }]
set bank_west [tcl::mathfunc::min {*}$east_banks]

lassign $array_tiles tiles_across tiles_up
lassign $tile_entries tile_across tile_up
set array_sites [expr {$tiles_across * $tile_across * $entry_pitch}]
set array_rows [expr {$tiles_up * $tile_up * $entry_rows}]
set core_rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set first_row [expr {($core_rows - $array_rows) / 2}]
set array_y [expr {[$core yMin] + $first_row * $row_height}]

set segment_end ""
foreach segment [dict get $segments $array_y] {
  lassign $segment x_min x_max
  if {$x_max <= $bank_west && ($segment_end == "" || $x_max > $segment_end)} {
    set segment_end $x_max
    set segment_start $x_min
  }
}
if {$segment_end == ""} {
  fail "no row segment west of the east bank group at y $array_y"
}
set array_x [expr {$segment_end - ($array_sites + $east_gap) * $site_width}]
if {$array_x < $segment_start} {
  fail "the link-table array does not fit west of the east bank group"
}

# Places cells west to east from x in the row at y, each with its padding on
# both sides and clear of taps. A reserved width holds a gate that the tree
# stage widens. Returns the x after the last cell.
proc place_in_row {x y cells} {
  global segments obstacles site_width padding_sites
  set orient ""
  foreach segment [dict get $segments $y] {
    lassign $segment x_min x_max row_orient
    if {$x >= $x_min && $x < $x_max} {
      set orient $row_orient
    }
  }
  if {$orient == ""} {
    fail "no row at ($x, $y) for the link table"
  }
  set pad [expr {$padding_sites * $site_width}]
  set blocked {}
  if {[dict exists $obstacles $y]} {
    set blocked [dict get $obstacles $y]
  }
  foreach cell $cells {
    lassign $cell inst width
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $blocked {
        lassign $span low high
        if {$x - $pad < $high && $x + $width + $pad > $low} {
          set x [expr {$high + $pad}]
          set moved 1
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend blocked [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + 2 * $pad}]
  }
  return $x
}

# Padding of the table's cells as the settings give it.
set padding_sites 0
foreach {pattern sites} $place_padding {
  if {[string match $pattern u_link_table.x]} {
    set padding_sites $sites
  }
}

set widest 0
dict for {slot entry} $entries {
  lassign $entry gate registers
  set tile [expr {$slot / ($tile_across * $tile_up)}]
  set index [expr {$slot % ($tile_across * $tile_up)}]
  set column [expr {($tile % $tiles_across) * $tile_across + $index % $tile_across}]
  set row [expr {($tile / $tiles_across) * $tile_up + $index / $tile_across}]
  set x [expr {$array_x + $column * $entry_pitch * $site_width}]
  set y [expr {$array_y + $row * $entry_rows * $row_height}]

  # Gate in the middle of the lower row, five registers in the upper one.
  set gate_width [expr {max([[$gate getMaster] getWidth], [$gate_master getWidth])}]
  set lower {}
  foreach register [lrange $registers 0 3] {
    lappend lower [list $register [[$register getMaster] getWidth]]
  }
  set lower [linsert $lower 2 [list $gate $gate_width]]
  set upper [lmap register [lrange $registers 4 8] { list $register [[$register getMaster] getWidth] }]
  set end [place_in_row $x $y $lower]
  set end [expr {max($end, [place_in_row $x [expr {$y + $row_height}] $upper])}]
  set widest [expr {max($widest, $end - $x)}]
}
if {$widest > $entry_pitch * $site_width} {
  fail "a link-table entry needs [expr {$widest / $site_width}] sites, over its pitch of $entry_pitch"
}

set preplaced [concat {*}[lmap {slot entry} $entries { concat {*}$entry }]]
puts [format "Link table: %d entries, %d cells FIRM in an array of %.2f x %.2f um at (%.2f, %.2f), widest entry %d sites" \
  [dict size $entries] [llength $preplaced] [expr {$array_sites * $site_width / 1000.0}] \
  [expr {$array_rows * $row_height / 1000.0}] [expr {$array_x / 1000.0}] [expr {$array_y / 1000.0}] \
  [expr {$widest / $site_width}]]
