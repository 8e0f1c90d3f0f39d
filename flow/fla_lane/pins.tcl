# HOST PORTS
# South edge in the order of the data flow: requests and responses by the head
# cache on the west, frees by the free batch buffer on the east.
pin_row bottom 2 [expr {$die_width - 2}] {M5} [ports_of \
  host_alloc_valid host_alloc_ready host_alloc_data* \
  host_resp_valid host_resp_ready host_resp_data* \
  host_free_valid host_free_ready host_free_data*]

# TOP PORTS
# North edge. At the top the monitor keep-out covers the middle of lane 1's
# north edge, so that stretch, 25 um and 1 um either side, stays free of pins
# on every copy. With 3 um either side the rows were 92% full. Fills and the
# order come in west of it, near the head cache, and returns leave east of
# it, near the free batch buffer. Clock, reset and scan sit by the keep-out,
# in the middle of the lane.
set monitor_gap 27.0
set gap_west [expr {($die_width - $monitor_gap) / 2}]
set gap_east [expr {($die_width + $monitor_gap) / 2}]
pin_row top 2 $gap_west {M3 M5} [ports_of \
  fill_valid fill_empty fill_pool* fill_data* order* pop_valid pop_ready pop_pool* \
  quota_charge_* quota_grant_* clk rst_n scan_en scan_in*]
pin_row top $gap_east [expr {$die_width - 2}] {M3 M5} [ports_of \
  scan_out* refund_* free_tenant_* ret_valid ret_ready ret_pool* ret_first ret_last ret_data*]
