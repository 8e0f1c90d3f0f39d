# The top's SDC sets its input drivers whether ::timing_model is set or not,
# and write_timing_model would fold the clk driver into every arc, so the
# drivers are left out of this session.
proc set_driving_cell {args} {}
set ::view_checks 0
source flow/views.tcl
