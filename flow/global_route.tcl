set ::clock_tree_built 1
source flow/setup.tcl
source flow/reserve.tcl
load_stage cts

# ROUTING RESOURCES
apply_routing_reserve
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# No repair follows here. An incremental route after 79 hold buffers stopped
# on GRT-0232, so what the tree stage leaves is repaired on the routed block.
global_route -congestion_iterations 100 -congestion_report_file $out/grt.congestion.rpt -verbose

save_db grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt

# CLOCK SLEW AT TT
# A level that sets clock_slew_limit gets the slew at its register clock pins
# estimated at TT, in a session of its own that reads this stage's parasitics.
if {[info exists clock_slew_limit]} {
  estimate_parasitics -global_routing -spef_file $out/grt.estimate.spef
  exec env CORNERS=typical MACRO_LIBS_TYPICAL=$::env(MACRO_LIBS_SLOW) STAGE=grt \
    SPEF_FILE=$out/grt.estimate_slow.spef openroad -no_init -exit scripts/clock_slew.tcl >@ stdout 2>@ stderr
}
