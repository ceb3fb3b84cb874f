include = ["signoff/wue.limits.toml", "eco/removed_cells.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/wue.v"
def = "build/eco/final/wue.def"
gds = "build/eco/final/wue.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan outputs follow the last flop of each chain in functional mode too, and are timed there at the
# tester's 30% share of the period rather than cut by a false path. The specification budgets them in shift only.
[[timing.port]]
name = ["scan_out[47]"]
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.282]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The standard grade's release is a functional ECO on the routed layout of release 1.1, the frozen design
# (doc/plan.rst, Functional ECO). The patch adds cells and registers and moves pins of start cells to new nets, and
# the start cells that drive nothing after it are removed. Those and the new registers, which are new sinks of the
# clock tree's leaf nets, are the except entries in eco/removed_cells.toml. No other start cell moves, goes or
# changes its master, and the tree's cells and places stay.
[frozen]
start = "build/wue/final/wue.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reads past a table's end, the sharer cache's line bits and the ring acknowledge are mended by an ECO on the signed-off layout of release 1.1; the start cells that drive nothing after the patch are removed, and the cache's 32 new tag registers join the tree's leaf nets beside their siblings"

# sustained window of the workload run gives the activity for power
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through a plain two-flop synchronizer on clk, behind which every unit resets synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous ring reset, asserted and released through a plain two-flop synchronizer on ring_clk, behind which the ring node resets synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req", "u_regs.access_ack", "u_regs.core_up"]
reason = "ring handshake: request and acknowledgment are levels held until the other side answers, and core_up is static once the sweep after reset ends"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.address_q", "u_ring.data_q"]
reason = "the ring node holds the access's direction, address and data from before its request rises until the acknowledgment is seen, and the core samples them under the clock gate that its synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_error", "u_regs.access_rdata"]
reason = "the core holds the answer from before its acknowledgment rises until the request falls, and the ring node loads it in the cycle that its synchronized acknowledgment is seen"

# reserved bits of the interface
[[allow]]
what = "constant_output"
names = ["cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "completion word bits 31:13 are reserved and driven low (interface, Completion word)"

[[allow]]
what = "unread_input"
names = ["own_req[51]", "own_req[52]", "own_req[53]", "own_req[54]", "own_req[55]", "own_req[56]", "own_req[57]", "own_req[58]", "own_req[59]", "own_req[60]", "own_req[61]", "own_req[62]", "own_req[63]"]
reason = "ownership request bits 63:51 are reserved and ignored (interface, Ownership request and response)"

[[allow]]
what = "unread_input"
names = ["ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]"]
reason = "acknowledgment slot bits 15:11 and 31:27 are reserved and ignored (interface, Acknowledgment word)"

# hand-off views that integration reads as text, committed beside the ones that make views builds. The abstract
# and the pin order are the frozen design's to the byte, so they are compared with its committed files.
[[rebuilt]]
committed = "views/wue.lef"
built = "build/eco/views/wue.lef"

[[rebuilt]]
committed = "views/wue_pins.csv"
built = "build/eco/views/wue_pins.csv"

[[rebuilt]]
committed = "views/eco/wue_ss.lib"
built = "build/eco/views/wue_ss.lib"

[[rebuilt]]
committed = "views/eco/wue_ff.lib"
built = "build/eco/views/wue_ff.lib"

# clock power of release 1.1: sustained power at TT, from 146.0 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 136

# The macros' power less the specification's 78 mW estimate is their Liberty models' part. With the staging
# macros' 31.2 mW of release 1.0, 37.2 mW leaves the bank macros 6 mW, from 15.9, which make check-macro-power
# reads from the instance table alone.
[[goal]]
figure = "macro_liberty_power_mw"
value = "macro_power_mw - 78.0"
max = 37.2

# setup at SS of release 1.1 (+69.7 ps) less one gate
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045
