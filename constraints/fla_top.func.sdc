# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK LATENCY BUDGET
# Windows in ps from the clk port to the top's own flops and the quota SRAM, read by the flat timing run. They match
# the partitions' inside and delivered windows added up, so every clk sink lands in one window at each corner.
set clock_latency_budget {
    own {SS {460 560} FF {276 366}}
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The quota SRAM has a typical Liberty view only, so it carries 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode holds scan_en low, which also keeps the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports -filter "direction == output" host*]
set_load 5 [get_ports -filter "direction == output" {axi_* ring_out* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# HOST LANES
set host_inputs [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]
set_input_delay {*}$core -max 444 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 444 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# AXI
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 555 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 555 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# REGISTER RING
set_input_delay {*}$ring -max 1800 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 1800 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# SCAN
# The chains stay wired to the scan ports in this mode, so the ports get the budget of the host and ring ports of
# their domain. Chain 31 is the ring side's.
set ring_scan [get_ports {scan_in[31] scan_out[31]}]
set core_scan [delete_from_list [get_ports {scan_en scan_in* scan_out*}] $ring_scan]
set_input_delay {*}$core -max 444 [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core -max 444 [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$ring -max 1800 [get_ports scan_in[31]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[31]]
set_output_delay {*}$ring -max 1800 [get_ports scan_out[31]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[31]]

# RESETS
# rst_n and ring_rst_n are asynchronous and enter only through fla_reset_sync. Bound them to one core period so that
# an assertion reaches every synchronizer within a cycle, and leave out hold, since the synchronizer takes the
# release in whichever cycle it lands.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1111
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# The ring node passes each access between ring_clk and clk with a four-phase request and acknowledge through
# fla_sync, and its address and data registers hold still while the request is up. One core period bounds every
# path between the two clocks, so held data settles before the request leaves its synchronizer. The clocks have no
# phase relation, so hold between them is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1111
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
