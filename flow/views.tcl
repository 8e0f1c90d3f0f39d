set ::clock_tree_built 1
source flow/setup.tcl

# The SDC leaves out the port drivers when ::timing_model is set. Otherwise
# write_timing_model folds the clock port's driving cell into every arc.
set ::timing_model 1
load_stage final

set corner [lindex $corners 0]
read_spef -corner $corner $out/final.spef

# VIEWS
set library $out/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $library
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# DERATED CHECKS
# write_timing_model times the setup and hold checks at the input pins without
# the SDC's derates. At FF a lane input's hold read 9.2 ps better in the view
# than in the lane itself, which left flat hold misses unseen at the top (r16).
# Each check is timed again here with the derates, from a zero input delay at
# the clock's edge and without uncertainty, and scripts/view_checks.py writes
# the values over the model's. The check's value is then the required time
# less the arrival: hold takes -slack, setup the period less slack.
# The top's hand-off view sets ::view_checks to 0: its SDC gives the AXI
# ports input delays on a reference pin, which cannot be replaced here.
if {![info exists ::view_checks] || $::view_checks} {
  set inputs [get_ports -filter "direction == input"]
  set clocks [all_clocks]
  foreach clock $clocks {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set clock_sources {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set data_inputs [lmap port $inputs { expr {[get_full_name $port] in $clock_sources ? [continue] : $port} }]

  # A check counts only paths that the clock captures from the pin. The SDC's
  # delays cannot be unset where they name a reference pin, so the other
  # clocks' delays are moved out of reach instead.
  proc check_value {clock port edge delay} {
    set ends [find_timing_paths -path_delay $delay -${edge}_from $port -to $clock \
      -group_path_count 1 -endpoint_path_count 1]
    if {$ends == {}} {
      return -
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$delay == "min"} {
      return [format %.5f [expr {-$slack}]]
    }
    format %.5f [expr {[get_property $clock period] - $slack}]
  }

  set table [open $out/${level}_$corner.checks w]
  foreach clock $clocks {
    foreach other $clocks {
      if {$other != $clock} {
        set_input_delay -max -1e6 -clock $other $data_inputs
        set_input_delay -min 1e6 -clock $other $data_inputs
      }
    }
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
      set values {}
      foreach edge {rise fall} {
        foreach delay {min max} {
          lappend values [check_value $clock $port $edge $delay]
        }
      }
      if {$values != {- - - -}} {
        puts $table "[get_full_name $port]\t[get_full_name $clock]\t[join $values \t]"
      }
    }
  }
  close $table
  exec python3 scripts/view_checks.py $library $out/${level}_$corner.checks >@stdout 2>@stderr
}
