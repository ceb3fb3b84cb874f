# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan data pins of the chains' first flops, which capture nothing while scan_en
# is low, so they are held low rather than given an input delay. Shift mode times them.
set_case_analysis 0 [get_ports scan_in*]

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

# home agent: inbound, ownership and completion, west edge
set home_agent {in_* own_* cpl_*}
set_input_delay {*}$core -max 333 [get_ports -filter "direction == input" $home_agent]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $home_agent]
set_output_delay {*}$core -max 333 [get_ports -filter "direction == output" $home_agent]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $home_agent]

# fabric: outbound, credits and acknowledgments, east edge
set fabric {out_* ack_*}
set_input_delay {*}$core -max 416 [get_ports -filter "direction == input" $fabric]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $fabric]
set_output_delay {*}$core -max 416 [get_ports -filter "direction == output" $fabric]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $fabric]

# register ring
set_input_delay {*}$ring -max 1800 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 1800 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# The ring handshake holds address and data stable while the request is high, and each side samples through a
# two-flop synchronizer. One core period bounds the data and the request in both directions, which is shorter
# than the synchronizer delay on either side.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The crossing has no hold relation between the clocks, as they are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The resets are asynchronous at the pins and go only into their synchronizers' first stages. A zero input delay
# gives the bound a start, and one core period bounds the wire from the pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The scan outputs carry the last flop of each chain in functional mode too, so they are timed at the tester's
# 30% share rather than cut by a false path, which needs no proof that nobody reads them. Chain 47 ends on a ring
# clock flop, so its output counts from that clock.
set core_scan_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core -max 250 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring -max 1200 [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[47]}]
