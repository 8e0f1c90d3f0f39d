# ROUTING
set signal_layers M2-M6
set clock_layers M4-M5

# SCAN
# Every scan port carries a chain of clk flops.
set scan_chains {clk all}

# PLACEMENT
set place_density 0.62
# The link table's 512 entries and their read tree packed their region to 70
# to 80% at global route, against about 55% elsewhere, and its first detailed
# route left 34,499 markers after a pass (run r08). Its cells get two sites
# on each side, and placement spreads where the router's estimate is crowded.
set place_padding {u_link_table.* 2}
set place_routability 1
set preplace_script flow/fla_stack/preplace.tcl


# CLOCK TREE
# The tree and global-route stages estimate the clock slew at every register
# clock pin at TT against the sign-off limit.
set clock_slew_limit 60
