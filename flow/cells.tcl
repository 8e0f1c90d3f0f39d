source flow/setup.tcl

set stage $::env(STAGE)
if {$stage == "synth"} {
  load_netlist
} else {
  load_stage $stage
}
puts [format_counts $stage [cell_counts]]
