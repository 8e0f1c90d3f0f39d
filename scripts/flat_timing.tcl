# INPUTS
# FLAT_DIR holds LEVEL.v and LEVEL.CORNER.spef of every level.
set mode $::env(MODE)
set corner $::env(CORNER)
set flat $::env(FLAT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 595.0
set skew_limit 100.0
set partitions {fla_lane fla_stack}
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set misses 0

proc fail {message} {
  puts "FLAT TIMING $::mode $::corner: FAIL, $message"
  exit 1
}

proc miss {message} {
  puts "  MISS $message"
  incr ::misses
}

# LIBRARIES
# The SRAMs have a typical view only, which stands at both corners.
suppress_msg 1212
foreach vt {L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_2?????.lib*]
    if {[llength $found] != 1} {
      fail "no single $family ${vt}VT Liberty file at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# Taps and fill have no Liberty cell and stand as empty black boxes. Paths between clk and ring_clk carry
# set_max_delay, so the warning that the two have no common period is left out.
suppress_msg 198 1010
foreach level [concat $partitions fla_top] {
  read_verilog $flat/$level.v
}
link_design fla_top

set instances [dict create]
foreach level $partitions {
  set cells [get_cells -quiet -filter "ref_name == $level"]
  if {[llength $cells] == 0} {
    fail "fla_top instantiates no $level"
  }
  foreach cell $cells {
    dict set instances [get_full_name $cell] $level
  }
}

proc read_parasitics {} {
  read_spef $::flat/fla_top.$::corner.spef
  dict for {instance level} $::instances {
    read_spef -path $instance $::flat/$level.$::corner.spef
  }
}
read_parasitics

# CONSTRAINTS
# The SDC reads the mean clock arrival, so parasitics come first. They are read again after it, since a load
# that the SDC sets after them is otherwise timed wrongly. The partitions' SRAMs carry the same 10% as in their
# own SDCs, because only a typical view exists.
set ::clock_tree_built 1
read_sdc constraints/fla_top.$mode.sdc
read_parasitics
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# SHIFT MODE CLOCK GATES
# OpenSTA passes no clock edge through a gate whose SE is held at 1, which leaves most registers without a clock
# in shift mode. The SDC's constant is moved from the scan_en port to the scan flops' SE pins, its only other
# loads, so every flop still shifts and the gates pass the clock as they do on silicon.
if {$mode == "shift"} {
  set scan_enables {}
  foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE"] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "shift mode: scan_en held at 1 on [llength $scan_enables] scan flop SE pins instead of its port"
}

# BUDGETS
source flow/latency_budget.tcl

set budgets [dict create fla_top [read_budget constraints/fla_top.func.sdc]]
foreach level $partitions {
  dict set budgets $level [read_budget constraints/$level.func.sdc]
}
puts "budgets read from the func SDCs of fla_top and [join $partitions { and }]"

# SUMMARY AND WORST PATHS
puts [format "worst setup slack %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "worst hold slack %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
set paths $flat/$mode.$corner.paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst == ""} {
    fail "no constrained $check path"
  }
  puts [format "worst %s path %.1f ps: %s -> %s" $check [expr {[$worst slack] * 1e12}] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}
puts "paths in $paths"

# BOUNDARIES
# Every path into and out of each partition, through the partition's pins but its clock. In shift mode scan_en
# is left out too: it reaches the clock gates' SE pins only when the tester changes mode, which it holds for many
# cycles. Hold out of a partition is judged at the top's own registers, since every port is registered on both
# sides. Each line gives the worst slack, and for a miss the endpoints under zero and their total.
puts "boundary paths:"
set skipped [list clk]
if {$mode == "shift"} {
  lappend skipped scan_en
}

proc owner {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::instances $first]} {
    return $first
  }
  return fla_top
}

set top_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[owner $pin] == "fla_top"} {
    lappend top_data_pins $pin
  }
}
if {$top_data_pins == {}} {
  fail "the top has no register data pins"
}

proc boundary {instance direction check side pins args} {
  set label [format "%-8s %-6s %-5s" $instance $direction $check]
  set worst [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack \
    {*}$args] 0]
  if {$worst == ""} {
    miss "$label: no constrained path"
    return
  }
  set slack [expr {[$worst slack] * 1e12}]
  set line [format "%s %8.1f ps  %s -> %s" $label $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [$worst pin]]]
  if {$slack >= 0} {
    puts "  ok   $line"
    return
  }
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -slack_max 0 {*}$args]
  set total [expr {1e12 * [tcl::mathop::+ 0.0 {*}[lmap end $ends { $end slack }]]}]
  miss [format "%s, %d endpoints under 0, total %.1f ps" $line [llength $ends] $total]
}

dict for {instance level} $instances {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -quiet $instance/* -filter "direction == $direction"] {
      if {[lsearch -exact $skipped [get_property $pin lib_pin_name]] < 0} {
        lappend pins $pin
      }
    }
    if {$pins == {}} {
      fail "$instance has no $direction pins"
    }
    boundary $instance $direction setup max $pins
    if {$direction == "input"} {
      boundary $instance $direction hold min $pins
    } else {
      boundary $instance $direction hold min $pins -to $top_data_pins
    }
  }
}

# CLOCK SINKS
# Sinks are register and SRAM clock pins, clock gates left out. all_registers gives an SRAM's read clock only,
# so every clock pin of the SRAMs is added. Each sink belongs to the partition whose instance path it starts
# with, or to the top. A partition's delivered latency is the arrival at the first cells inside it on its clk
# net.
set macro_clock_pins {}
foreach macro $macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
if {$macro_clock_pins == {}} {
  fail "no SRAM clock pin found"
}

# An empty string for a pin that no clock edge reaches
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc sink_latencies {} {
  set ::unreached [dict create]
  set found [dict create]
  foreach clock [all_clocks] {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set pins [get_full_name $pin] $pin
    }
    foreach pin $::macro_clock_pins {
      if {[lsearch -exact [lmap arriving [get_property $pin clocks] { get_name $arriving }] [get_name $clock]] >= 0} {
        dict set pins [get_full_name $pin] $pin
      }
    }
    foreach pin [dict values $pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set value [arrival $pin]
      if {$value == ""} {
        dict lappend ::unreached [get_name $clock] [get_full_name $pin]
        continue
      }
      dict lappend found [get_name $clock] [list [owner $pin] $value [get_full_name $pin]]
    }
  }
  return $found
}

proc delivered {instance} {
  set values {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin direction] == "input" && [owner $pin] == $instance && [arrival $pin] != ""} {
      lappend values [arrival $pin]
    }
  }
  if {$values == {}} {
    fail "no cell inside $instance on its clk net with a clock arrival"
  }
  tcl::mathfunc::min {*}$values
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The 595 ps limit is on the late, derated arrival. The budget windows and the 100 ps skew are stated without
# derate, so they are judged after the derates are taken off.
set derated [sink_latencies]
unset_timing_derate
set nominal [sink_latencies]

dict for {clock pins} $::unreached {
  miss [format "%-8s %6d sinks without a clock arrival, first %s" $clock [llength $pins] [lindex $pins 0]]
}

puts "clock insertion (derated late) and skew (nominal):"
dict for {clock entries} $derated {
  set latest [lindex [lsort -real -index 1 $entries] end]
  set high [lindex $latest 1]
  set line [format "%-8s %6d sinks, latest %6.1f ps against %.0f ps (%s)" $clock [llength $entries] $high \
    $insertion_limit [lindex $latest 2]]
  if {$high > $insertion_limit} {
    miss $line
  } else {
    puts "  ok   $line"
  }
  set values [lmap entry [dict get $nominal $clock] { lindex $entry 1 }]
  lassign [spread $values] low high
  set line [format "%-8s skew %6.1f ps (%.1f to %.1f ps) against %.0f ps" $clock [expr {$high - $low}] $low $high \
    $skew_limit]
  if {$high - $low > $skew_limit} {
    miss $line
  } else {
    puts "  ok   $line"
  }
}

puts "clk latency budgets at $corner (nominal):"
if {![dict exists $nominal clk]} {
  fail "no clk sink has a clock arrival"
}
set groups [dict create]
foreach entry [dict get $nominal clk] {
  lassign $entry group latency
  dict lappend groups $group $latency
}
dict for {group values} $groups {
  lassign [spread $values] low high
  if {$group == "fla_top"} {
    lassign [dict get $budgets fla_top own $corner] floor ceiling
    set line [format "%-8s own      %6.1f to %6.1f ps, window %s to %s ps" $group $low $high $floor $ceiling]
    if {$low < $floor || $high > $ceiling} {
      miss $line
    } else {
      puts "  ok   $line"
    }
    continue
  }
  set level [dict get $instances $group]
  set arrival [delivered $group]
  lassign [dict get $budgets $level delivered $corner] floor ceiling
  set line [format "%-8s delivered %6.1f ps, window %s to %s ps" $group $arrival $floor $ceiling]
  if {$arrival < $floor || $arrival > $ceiling} {
    miss $line
  } else {
    puts "  ok   $line"
  }
  lassign [dict get $budgets $level inside $corner] floor ceiling
  set line [format "%-8s inside   %6.1f to %6.1f ps, window %s to %s ps" $group [expr {$low - $arrival}] \
    [expr {$high - $arrival}] $floor $ceiling]
  if {$low - $arrival < $floor || $high - $arrival > $ceiling} {
    miss $line
  } else {
    puts "  ok   $line"
  }
}

# Each SRAM clock pin on clk, the quota SRAM in the top's own window and a partition's in its inside window
puts "SRAM clock pins at $corner (nominal):"
set macro_pin_names [lmap pin $macro_clock_pins { get_full_name $pin }]
foreach entry [dict get $nominal clk] {
  lassign $entry group latency name
  if {[lsearch -exact $macro_pin_names $name] < 0} {
    continue
  }
  if {$group == "fla_top"} {
    lassign [dict get $budgets fla_top own $corner] floor ceiling
    set line [format "%-8s own      %6.1f ps, window %s to %s ps (%s)" $group $latency $floor $ceiling $name]
  } else {
    lassign [dict get $budgets [dict get $instances $group] inside $corner] floor ceiling
    set latency [expr {$latency - [delivered $group]}]
    set line [format "%-8s inside   %6.1f ps, window %s to %s ps (%s)" $group $latency $floor $ceiling $name]
  }
  if {$latency < $floor || $latency > $ceiling} {
    miss $line
  } else {
    puts "  ok   $line"
  }
}

# VERDICT
if {$misses > 0} {
  puts "FLAT TIMING $mode $corner: FAIL, $misses misses"
  exit 1
}
puts "FLAT TIMING $mode $corner: PASS"
