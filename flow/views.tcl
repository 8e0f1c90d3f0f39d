set ::clock_tree_built 1
source flow/setup.tcl

# The SDC leaves out the port drivers when ::timing_model is set. Otherwise
# write_timing_model folds the clock port's driving cell into every arc.
set ::timing_model 1
load_stage final

set corner [lindex $corners 0]
read_spef -corner $corner $out/final.spef

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
