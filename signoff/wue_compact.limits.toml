kind = "block"
kit = "asap7"

# compact derivative of wue: the same engine and clocks in an outline about 11% smaller

# ceiling at twice the planned 52,000 standard cells, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power alone
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, estimates
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_64x64 = 3.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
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

# home agent ports, adjacent
[[timing.port]]
name = ["in_*", "own_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# fabric ports, across the slice
[[timing.port]]
name = ["out_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# compact outline: 165.24 by 247.86 um, 1.5 times taller than wide, the smallest die on the 0.54 um width grid whose
# core holds the frozen synthesis's 9,818 um2 of cells and 13,576.6 um2 of macros at 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 40955
max = 40958
