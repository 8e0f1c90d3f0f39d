source flow/setup.tcl
load_stage global_place

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement

# TIMING REPAIR
# Setup only. Hold is repaired once the clock tree exists.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies 1

save_db place

# REPORTS
estimate_parasitics -placement
report_stage place
