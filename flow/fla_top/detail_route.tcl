set ::clock_tree_built 1
source flow/setup.tcl
load_stage grt

if {![grt::have_routes]} {
  fail "no global route in $out/grt.odb"
}

# DETAILED ROUTE
# The top's route does not reach zero markers yet, and each pass over the
# whole top takes 10 to 45 minutes, so it stops after route_passes passes and
# the database is written with the markers that remain. The report after
# each pass shows where they lie.
detailed_route -output_drc $out/route.drc.rpt -droute_end_iter [expr {$route_passes - 1}] -verbose 1 \
  -drc_report_iter_step 1

if {![design_is_routed]} {
  fail "nets are left unrouted"
}

save_db route
