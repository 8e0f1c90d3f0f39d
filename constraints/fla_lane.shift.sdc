# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The head cache and free batch buffer have a typical Liberty view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds scan_en high, so every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Set ::timing_model before reading this file when writing the Liberty view. write_timing_model would otherwise
# fold the clk driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# As in functional mode, but with the scan ports at the top's 4.0 ns plus 0.5 ns for the wire across the die.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 469 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 469 $host_outputs
set_output_delay {*}$core -min -15 $host_outputs

set top_inputs [get_ports -filter "direction == input" {rst_n quota_* pop_* fill_* ret_* order*}]
set top_outputs [get_ports -filter "direction == output" {quota_* refund_* free_tenant_* pop_* ret_*}]
set_input_delay {*}$core -max 741 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 741 $top_outputs
set_output_delay {*}$core -min -15 $top_outputs

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 4500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4500 $scan_outputs
set_output_delay {*}$core -min -15 $scan_outputs
