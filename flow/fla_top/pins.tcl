# HOST PORTS
# South edge, each lane's ports under that lane's own host pins and in the
# same order, so every wire runs straight down.
lassign [pin_span fla_lane host_*] host_low host_high
for {set index 0} {$index < 4} {incr index} {
  set x [lindex $lane_x $index]
  pin_row bottom [expr {$x + $host_low}] [expr {$x + $host_high}] {M5} [ports_of \
    host${index}_alloc_valid host${index}_alloc_ready host${index}_alloc_data* \
    host${index}_resp_valid host${index}_resp_ready host${index}_resp_data* \
    host${index}_free_valid host${index}_free_ready host${index}_free_data*]
}

# DRAM PORT
# North edge over the stack's own AXI pins, in the same order.
lassign [pin_span fla_stack axi_*] axi_low axi_high
pin_row top [expr {$stack_x + $axi_low}] [expr {$stack_x + $axi_high}] {M3 M5} [ports_of \
  axi_aw* axi_wvalid axi_wready axi_wdata* axi_wstrb* axi_wlast axi_bvalid axi_bready axi_bresp* \
  axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp* axi_rlast]

# RING, CLOCKS, RESETS AND SCAN
# West edge of the top's own region, the ring node's ports together with its
# clock and reset, then the core clock and reset, then scan.
pin_row left [expr {$stack_y + 2}] [expr {$die_height - $edge_y}] {M4 M6} [ports_of \
  ring_in* ring_out* ring_clk ring_rst_n clk rst_n scan_en scan_in* scan_out*]
