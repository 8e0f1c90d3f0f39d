source flow/setup.tcl

# The SDC leaves out the port drivers when ::timing_model is set. Otherwise
# write_timing_model folds the clock port's driving cell into every arc.
set ::timing_model 1
load_stage place
estimate_parasitics -placement

# VIEWS
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
