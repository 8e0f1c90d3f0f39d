source flow/setup.tcl
load_stage scan

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/stitch.tcl

# PORT BUFFERS
# Every switching port gets its own buffer, the chains' ports included.
buffer_ports
global_connect

# CHECKS
# Loading the stage has already failed on a constraint that matches nothing.
# Here the flow stops on an unconstrained endpoint, a macro off the plan or a
# supply pin off the grid.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[string trim $setup_messages] != ""} {
  fail "check_setup reports unclocked, unconstrained or looped logic"
}

check_macros

check_supplies 0

save_db global_place
