source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
read_spef $::env(SPEF_FILE)

# REGISTER CLOCK PINS
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
  fail "no register clock pins"
}
set slews {}
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews { expr {[lindex $entry 0] > $clock_slew_limit ? 1 : [continue]} }]]

set report [open $out/$::env(STAGE).clock_slew.rpt w]
set summary [format "%s: clock slew at TT %.1f ps worst, %d of %d register clock pins over %.0f ps" \
  $::env(STAGE) [lindex $slews 0 0] $over [llength $slews] $clock_slew_limit]
puts $report $summary
foreach entry [lrange $slews 0 19] {
  puts $report [format "  %7.1f ps  %s" {*}$entry]
}

# SMALL GATED NETS
# Gates that the tree stage leaves without a tree of their own, with the
# half-perimeter of the box around each gate and its registers.
set spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL" || [llength [$net getITerms]] > 17} {
    continue
  }
  set box [$inst getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [$box yMin]
  set y_max [$box yMax]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend spans [ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]]
}
if {[llength $spans] > 0} {
  set spans [lsort -real $spans]
  append summary [format "\n%s: %d small gated nets, half-perimeter median %.1f um, largest %.1f um" \
    $::env(STAGE) [llength $spans] [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]
  puts $report [lindex [split $summary "\n"] end]
}
close $report

puts $summary
if {$over > 0} {
  puts "Warning: $over register clock pins over the $clock_slew_limit ps clock slew limit at TT (estimate)"
}
