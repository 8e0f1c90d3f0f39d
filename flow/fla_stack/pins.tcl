# LANE PORTS
# South edge between the bank blocks, facing the lane row at the top. Fills
# and the order come first from the west, as on the lanes' north edges, and
# returns follow.
pin_row bottom $logic_west $logic_east {M3 M5} [ports_of \
  clk rst_n scan_en scan_in* \
  lane_fill_valid lane_fill_empty lane_fill_lane* lane_fill_pool* lane_fill_data* lane_order* \
  lane_pop_valid lane_pop_ready lane_pop_pool* lane_pop_lane* \
  lane_ret_valid lane_ret_ready lane_ret_lane* lane_ret_pool* lane_ret_first lane_ret_last lane_ret_data* \
  scan_out*]

# DRAM PORT
# North edge between the bank blocks, write channels west and read channels east.
pin_row top $logic_west $logic_east {M3 M5} [ports_of \
  axi_aw* axi_wvalid axi_wready axi_wdata* axi_wstrb* axi_wlast axi_bvalid axi_bready axi_bresp* \
  axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp* axi_rlast]

# REGISTER PORT
# West edge, around the gap between the two rows of group 0 banks, facing the
# top's own region. The wires cross the banks on M6 or pass the gap on M4.
set middle [expr {$die_height / 2}]
pin_row left [expr {$middle - 15}] [expr {$middle + 15}] {M4 M6} [ports_of \
  drain drain_done cfg_valid cfg_ready cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*]
