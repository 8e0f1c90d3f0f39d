set ::clock_tree_built 1
source flow/setup.tcl
load_stage grt

if {![grt::have_routes]} {
  fail "no global route in $out/grt.odb"
}

# DETAILED ROUTE
# Layers come from set_routing_layers in prepare_design. M1 serves pin access only.
# A marker report after each pass shows where a slow route is stuck.
detailed_route -output_drc $out/route.drc.rpt -output_maze $out/route.maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 1

if {![design_is_routed]} {
  fail "nets are left unrouted"
}

save_db route
