# the port timing case's constraints as the project writes them, with the budgets still counted by the sign-off
# helper, written by hand
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 376 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 470 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]
