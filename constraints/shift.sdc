# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift, with both resets held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {out_* ack_*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# tester, 30% of the shift period on every port
# Scan chain 47 holds the ring clock's flops, so its ports count from that clock and the other chains' from
# the core clock.
set core_ports {in_* own_* cpl_* out_* ack_* scan_en rst_n}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$core -max 3000 [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_ports]

set ring_ports {ring_in* ring_out* ring_rst_n scan_in[47] scan_out[47]}
set_input_delay {*}$ring -max 3000 [get_ports -filter "direction == input" $ring_ports]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" $ring_ports]
set_output_delay {*}$ring -max 3000 [get_ports -filter "direction == output" $ring_ports]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" $ring_ports]

# Scan chains never cross between the clocks, so only the functional crossing links them. It keeps the bound
# of one shift period and, as in functional mode, no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The crossing has no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
