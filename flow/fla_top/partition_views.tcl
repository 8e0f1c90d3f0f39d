# A partition view written before the partition had its own tree times the
# partition's flops at its clock pin, about 230 to 280 ps before they will be,
# and carries no min_clock_tree_path. Hold across such a boundary would be
# repaired for that error, so it is left to the run with the final view.
proc ideal_views {} {
  set found {}
  foreach level {fla_lane fla_stack} {
    set lib [lsearch -inline -glob $::env(MACRO_LIBS_FAST) */${level}_fast.lib]
    if {$lib == ""} {
      fail "no fast view of $level in MACRO_LIBS_FAST"
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {min_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> inside]} {
      fail "$lib has no min_clock_tree_path on its clock pin"
    }
    if {$inside == 0.0} {
      lappend found $level
    }
  }
  return $found
}

proc hold_exceptions {action levels} {
  foreach level $levels {
    set instances [get_cells -filter "ref_name == $level"]
    if {$action == "add"} {
      set_false_path -hold -from $instances
      set_false_path -hold -to $instances
      puts "Warning: the $level view has no clock tree, so hold across its boundary is not repaired"
    } else {
      unset_path_exceptions -hold -from $instances
      unset_path_exceptions -hold -to $instances
    }
  }
}
