# ROUTING
set signal_layers M2-M7
set clock_layers M4-M5

# SCAN
# The top's own chains: five of clk flops on scan bits 26 to 30 and one of
# ring_clk flops on bit 31. The other bits pass through to the partitions.
set scan_chains {clk {26 27 28 29 30} ring_clk {31}}

# PLACEMENT
set place_density 0.62
