# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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
# Shift mode holds scan_en high, so every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports -filter "direction == output" host*]
set_load 5 [get_ports -filter "direction == output" {axi_* ring_out* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# HOST LANES
# Host, AXI and ring ports keep their functional budgets in this mode.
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
set ring_scan [get_ports {scan_in[31] scan_out[31]}]
set core_scan [delete_from_list [get_ports {scan_en scan_in* scan_out*}] $ring_scan]
set_input_delay {*}$core -max 4000 [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core -max 4000 [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$ring -max 4000 [get_ports scan_in[31]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[31]]
set_output_delay {*}$ring -max 4000 [get_ports scan_out[31]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[31]]

# RESETS
# rst_n and ring_rst_n are asynchronous and enter only through fla_reset_sync. They keep the functional bound of
# 1111 ps, and hold is left out because the synchronizer takes the release in whichever cycle it lands.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1111
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSING
# The handshake between ring_clk and clk keeps its functional bound of 1111 ps in this mode, because the paths are
# the same wires. The clocks still have no phase relation, so hold between them is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1111
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
