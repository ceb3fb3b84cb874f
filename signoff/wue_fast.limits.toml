kind = "block"
kit = "asap7"

# fast speed grade of wue: the same engine, outline and pins, with the core clock at 1.2 GHz

# ceiling at twice the planned 52,000 standard cells, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power alone
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, estimates: 6 mW and 3 mW at 1.0625 GHz, scaled by the clock ratio 1.2 / 1.0625
[power]
macro_mw.fakeram_256x128 = 6.78
macro_mw.fakeregfile_64x64 = 3.39

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# home agent ports, adjacent: the same 40% of the core period as at 1.0625 GHz
[[timing.port]]
name = ["in_*", "own_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# fabric ports, across the slice: the same 50% of the core period as at 1.0625 GHz
[[timing.port]]
name = ["out_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

# register ring
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# tester, during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = ["out_*", "ack_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput from the testbench: sustained, one line every two cycles
[[goal]]
figure = "bench_lines_per_kcycle"
min = 500

# throughput from the testbench: peak, one line every cycle
[[goal]]
figure = "bench_peak_lines_per_kcycle"
min = 1000

# the outline of the standard grade, so that the fast grade drops into the same place in the hub
[[goal]]
figure = "die_area_um2"
min = 46199
max = 46201
