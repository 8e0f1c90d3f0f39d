set ::clock_tree_built 1
source flow/setup.tcl
load_stage cts

# ROUTING RESOURCES
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt.congestion.rpt -verbose

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt.congestion.rpt

# TIMING REPAIR
# Same margins and delay cells as after the tree.
set setup_margin 10
set hold_margin 8
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use [get_lib_cells {HB*}]
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt.congestion.rpt

global_connect
check_placement -verbose
check_supplies 1

save_db grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt
