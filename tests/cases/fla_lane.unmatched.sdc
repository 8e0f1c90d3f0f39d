# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# CLOCK LATENCY BUDGET
# Windows in ps, read by the flat timing run. Inside runs from the clk pin to every flop and SRAM clock pin, delivered
# from the top's clk port to this pin. The SS windows are 230 and 280 ps with 25 ps either side, so a sink lands
# between 460 and 560 ps (588 with the late derate, under the 595 ps limit). At FF gates scale by 0.6 and wires do
# not, so the inside window is scaled by 0.6 and the delivered one keeps 30 ps more at its top for the trunk wire.
set clock_latency_budget {
    inside    {SS {205 255} FF {123 153}}
    delivered {SS {255 305} FF {153 213}}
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
# Functional mode holds scan_en low, which also keeps the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Set ::timing_model before reading this file when writing the Liberty view. write_timing_model would otherwise
# fold the clk driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Derived with the port limits in signoff/fla_lane.toml.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 469 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 469 $host_outputs
set_output_delay {*}$core -min -15 $host_outputs

set top_inputs [get_ports -filter "direction == input" {rst_n scan_* quota_* pop_* fill_* ret_* order*}]
set top_outputs [get_ports -filter "direction == output" {scan_* quota_* refund_* free_tenant_* pop_* ret_*}]
set_input_delay {*}$core -max 741 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 741 $top_outputs
set_output_delay {*}$core -min -15 $top_outputs

# A port that the lane does not have
set_input_delay {*}$core -max 741 [get_ports quota_refund_valid]
