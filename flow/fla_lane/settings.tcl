# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# SCAN
# Every scan port carries a chain of clk flops.
set scan_chains {clk all}

# PLACEMENT
set place_density 0.62
