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
