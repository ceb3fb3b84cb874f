Perthite-WUE specification
==========================

Perthite-WUE is the write-update push engine of one address slice of the
eight-socket coherence hub. When the home agent accepts a write to a line that
other sockets hold shared, it hands the line to the engine. The engine looks up
the line's sharers, pushes the new data to each of them and to the writer, and
reports completion to the home agent once every destination has acknowledged.
A line whose sharers the engine does not know is pushed to the writer alone and
completed as a miss, and the home agent then invalidates the other copies.

The block is built in ASAP7 for a core clock of 0.941 ns (1.0625 GHz). It has
about 63,000 standard cells and 18 SRAM macros and is placed flat as one level,
``wue``. What is seen at the ports and registers is specified in the
Perthite-WUE interface, which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Ingress
     - ``wue_ingress``
     - Inbound and ownership port registers, each with a two-entry skid
       buffer, SEC-DED check and correction of the eight data words, header
       decode, arbitration at L1 with the set interlock and the bank write
       slot, staging write
   * - Sharer-vector cache
     - ``wue_lookup``, ``wue_sharer_bank`` (four)
     - Four banks of two 256x128 macros, 4,096 lines of tag, 8-bit sharer
       vector, state and SEC-DED, entry correction, tag compare, row rewrite of
       ownership operations, initialization sweep
   * - Staging buffer
     - ``wue_staging``
     - Ten 64x64 two-clock macros holding the data, check bits and byte
       enables of 64 lines, one slot for each tracker
   * - Tracker
     - ``wue_tracker``
     - ``N_TRACKERS`` entries, address match, per-line order, acknowledgment
       masks, ownership answers, completion queue and completion port
   * - Egress
     - ``wue_egress``
     - Destination queues in decision order, credit counters, the pick, the
       staging read and the outbound port register
   * - Register ring
     - ``wue_ring``, ``wue_regs``
     - Ring node on ``ring_clk``, handshake crossing, configuration and status
       registers on ``clk``

SRAMs, clock gates and synchronizers stand behind the wrappers
``wue_sram_256x128``, ``wue_sram_64x64``, ``wue_clock_gate``, ``wue_sync`` and
``wue_reset_sync``. The macros are the PDK's ``fakeram_256x128`` (single port)
and ``fakeregfile_64x64`` (separate read and write clocks). They have a typical
timing view only, so every timing and power figure that passes through them is
an estimate.

Operation
---------

A write is accepted into the inbound port register and waits, in the port
register or the skid buffer, until the arbiter takes it at L1. There it
reserves a tracker, whose index is also its staging slot, and its corrected
line is written into that slot. The lookup reads the line's row, and at L6 the
tracker decides the outcome and the destination mask (Perthite-WUE interface,
section Writes). A decided tracker that pushes is appended to the queue of every
destination in its mask.

Every tracker entry holds the line, writer, home tag, generation bit and
outcome, the mask of destinations not yet sent, the mask of destinations not
yet acknowledged, a tail bit and a predecessor pointer. The tail bit marks the
youngest decided tracker of a line. A write whose line has a tail is chained
behind it, and its predecessor pointer names that tracker. The pointer is
dropped when the predecessor enters the completion queue. Because the queue is
in order, a chained tracker always completes after its predecessor.

Egress keeps one queue of tracker indices for each destination, in decision
order. Each cycle it picks, round-robin, one destination whose queue is not
empty and whose credit counter is above zero, and sends the head tracker of
that queue in one flit to every destination whose head is the same tracker and
which has a credit. Each destination therefore receives the updates of a line
in decision order, and a tracker whose destinations lack credits is sent in
several flits. Each send clears those destinations from the tracker's unsent
mask.

Acknowledgments arrive in two slots per cycle. Each valid slot whose tracker is
allocated, whose generation matches and whose source is still pending clears
that source's bit, so two acknowledgments for one tracker in one cycle are both
counted and a duplicate finds its bit already clear. Every other acknowledgment
is dropped and counted.

A tracker is ready to complete when it is decided, both of its masks are empty
and it has no predecessor. One ready tracker enters the completion queue each
cycle. The queue holds tracker indices, and its head is prefetched into the
completion port register. ``cpl_ready`` is not registered. It loads the port
register with the next word and pops the queue in the cycle it is presented,
and the taken tracker and its staging slot are freed one cycle later. Trackers
of every outcome are held until then, so a low ``cpl_ready`` uses up the
trackers and lowers ``in_ready``.

Ownership operations share the lookup with the writes and are decided at L6 in
the same order. An operation that is answered ``CLEAR`` and finds its entry or
allocates one writes the row back at W8, also when the entry does not change.

Each bank row holds four ways of 64 bits, a shortened SEC-DED code word over 56
data bits. The sweep after a reset writes the all-zero word, which is a valid
code word of an invalid entry.

.. list-table::
   :header-rows: 1

   * - Way bits
     - Content
   * - 24:0
     - ``line[36:12]``
   * - 32:25
     - Sharer vector, one bit per socket
   * - 33
     - Valid
   * - 35:34
     - Victim pointer of the row (way 0 alone, 0 in the other ways)
   * - 37:36
     - ``line[1:0]``
   * - 55:38
     - Zero
   * - 63:56
     - Check bits

Pipeline
--------

Cycles are counted from the one in which a request is taken at L1. A request
that finds nothing in its way is taken in the cycle in which it is in the port
register, so P0 and L1 share that cycle. A held request stays in its port's
entries and repeats L1 in each later cycle. The port register takes the request
at one clock edge and the decision is registered at the sixth edge after it,
which meets the specification's limit of six cycles from the inbound port
register to a decision at the farthest bank. No path in the pipeline is
multicycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Place
     - Work
   * - P0
     - 0
     - West strip
     - Inbound or ownership port register and skid buffers
   * - L1
     - 0
     - West strip
     - Arbitration between the heads of the two ports, bank and set decode,
       set interlock and bank write slot, tracker and staging slot
       reservation, compare of an ownership operation against the writes in
       the inbound port register and skid buffer, SEC-DED check and correction
       of the inbound words
   * - L2
     - 1
     - Bank channel
     - Request registered beside its bank's macros, staging write issued
   * - L3
     - 2
     - Bank macros
     - The bank's one access of the cycle, the read of the set's row
   * - L4
     - 3
     - Bank channel
     - Four ways (256 bits) corrected behind the read and registered with
       their syndrome status
   * - L5
     - 4
     - Bank channel and tracker
     - 27-bit tag compare (``line[36:12]`` and ``line[1:0]``), hit way and
       vector registered, new row
       of an ownership operation formed. Address match against every decided
       tracker registered.
   * - L6
     - 5
     - Tracker
     - Decision, corrected by the request decided in the previous cycle and by
       the trackers that changed since L5, registered at the end of the cycle
   * - W7
     - 6
     - Tracker to bank
     - Write enable and new row of an ownership operation on their way back
   * - W8
     - 7
     - Bank macros
     - The bank's one access of the cycle, the write of the new row
   * - E0
     -
     - Egress
     - Staging macros take the read address from the registered pick
   * - E1
     -
     - Staging columns to east strip
     - Read data (640 bits) and the tracker's header are loaded into the
       outbound port register, and the flit is at the port
   * - E2 to E5
     -
     - Staging channel and east strip
     - Reserve for channel registers on the read path, which may move the
       port register as late as E5

The staging write issued at L2 is in the macros by L5, so a read at E0, which
comes at least one cycle after L6, always finds the line. A decided tracker
reaches the destination queues through two registers and can be picked in the
third cycle after L6, so the decision reaches the outbound port register five
cycles after L6.

Holds
~~~~~

The pipeline has four holds and one bypass, and no other stall.

- The arbiter alternates between the inbound and ownership heads when both can
  go.
- A write waits at L1 while no tracker is free.
- The set interlock holds a request whose bank and set match an ownership
  operation in L2 to L5.
- The bank write slot holds every request to a bank in the cycle in which an
  ownership operation to that bank is at L6. The operation writes its row at
  W8, two cycles later, which is the cycle in which a request taken now would
  read at L3. Requests to the other banks are taken in that cycle.

The interlock and the slot together are enough. A request taken while the
operation is in W7 or W8 reads its row at least one cycle after the write, and
the pipeline model checks that every decision reads a row that holds every
earlier operation's effect. Inbound writes never change the cache, so they
hold nothing behind them.

L6 correction
~~~~~~~~~~~~~

The address match of L5 covers the trackers decided by the end of the
previous cycle. The request that is at L6 in the same cycle is decided only at
its end and is missing from the match, so at L6 the request's line is compared
once more, against the request decided in the previous cycle. A write whose line matches is chained behind
that tracker, and an ownership operation is answered ``CONFLICT``. L6 also
corrects the match for trackers that changed since L5. For a write it ignores
the trackers that have entered the completion queue, and a pointer to a
tracker that enters the queue in the decision cycle itself is dropped before
that tracker can be freed. A pointer therefore never names an entry that a
younger write can take again. For an ownership operation it ignores the
trackers that have been freed. This comparison and correction are the
pipeline's only bypass.

An ownership operation is answered ``CONFLICT`` when the compare at L1 found a
write of its line in the inbound port register or skid buffer, when a tracker
of its line that was decided before it is still allocated, or when the
previous decision was a write of its line. A write accepted after the operation was taken at L1 is decided after
it and sees its effect.

Tracker sizing
--------------

A tracker and its staging slot are held from the reservation at L1 until the
completion word is taken. The hold time under the sustained workload is
budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - L1 to the decision at L6
     - 5
   * - Decision to the outbound port (five in the RTL)
     - 7
   * - Fabric round trip from the outbound port to the acknowledgment port
     - 96
   * - Acknowledgment port to the mask
     - 2
   * - Completion queue, completion port and reuse of the entry
     - 3
   * - Total
     - 113

One line every two cycles therefore needs at least 113 / 2 = 56.5, that is 57
trackers. ``N_TRACKERS`` is chosen in 58 to 64, as the value whose cell count
after synthesis comes nearest 52,000 while the sustained workload meets its
goal and the flip-flops fit the scan plan. The tracker index is six bits wide
for every value.

The RTL holds a tracker about 117 cycles, four more than the budget, because
the completion path registers the ready trackers, picks one in groups of eight
and prefetches the queue head before the port register, so that ``cpl_ready``
loads a register alone. The testbench's workload run, with its 96-cycle round
trip and three destinations a line, gives the figures below, each from a build
of the RTL of the same commit with the parameter's default set to the value.

.. list-table::
   :header-rows: 1

   * - ``N_TRACKERS``
     - Cells after synthesis
     - Flip-flops
     - Sustained lines per 1000 cycles
   * - 58
     - 61,869
     - 17,701
     - 496
   * - 60
     - 63,029
     - 17,993
     - 513

Every value in the range lies about a fifth above the planned 52,000 cells.
About 10,200 of the 13,600 inverters follow a flip-flop, because every
flip-flop of the kit that has a scan twin drives only an inverted output. 58
comes nearest the planned size but misses the throughput goal, so the planned
size is corrected to about 63,000 cells.

**Chosen value:** ``N_TRACKERS`` = 60.

Budgets and margins
-------------------

Throughput
~~~~~~~~~~

The engine takes one line per cycle at L1, which is 64 bytes at 1.0625 GHz or
68 GB/s. The burst run measures this rate over 32 consecutive cycles. The
sustained rate of one line every two cycles is set by the trackers, as derived
above, and the other resources have room for it.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity per cycle
     - Load at one line every two cycles
     - Use
   * - Acknowledgment slots
     - 2
     - 1.5 (two remote sharers and the writer)
     - 75%
   * - Outbound flits
     - 1
     - 0.5 (one flit per line while credits last)
     - 50%
   * - Completions
     - 1
     - 0.5
     - 50%
   * - Lookup requests at L1
     - 1
     - 0.5 (writes alone)
     - 50%

Each destination can take at most ``CREDIT_LIMIT`` flits per credit return
time. Spread evenly over eight sockets, the sustained workload sends 0.1875
flits per cycle to each, so the reset value of 16 credits covers a credit
return time of up to 85 cycles. If every line goes to the same three sockets,
the load is 0.5 flits per cycle for each of them and 16 credits cover 32
cycles.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Limit (cycles)
     - Design (cycles)
   * - Inbound port register to the decision at the farthest bank (P0 to L6)
     - 6
     - 6, plus any holds at L1
   * - Staging read address to the outbound port (E0 to the port)
     - 5
     - 1
   * - Decision to the outbound port
     - 7 (budget of the tracker hold)
     - 5

Every bank has the same latency, so results return in issue order and the
lookup latency is set by the farthest bank. The lookup latency is reported both
for a request taken at once and under load, because holds at L1 add to it.

The latencies are measured in simulation by a monitor that the latency check
binds into the engine, on the workload run and on the first random run. Each
event is taken at the clock edge that loads the register holding it. A lookup
runs from the edge at which the inbound or ownership port register takes the
request to the edge at which the tracker registers its decision. A request is
taken at once when L1 takes it at the next edge. The latency from the grant is
counted from the edge before L1 takes the request, so it equals the latency that
the request would have had without holds. The staging read runs from the edge at
which the macros take the read address to the edge at which the outbound port
register takes the line. A figure without samples, or from a run in which a
decision or flit did not match its request or read, is left out, and the check
then fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (cycles)
     - Workload
     - Random run
   * - Port register to decision, taken at once
     - 6
     - 6
     - 6
   * - Grant to decision, any request
     - 6
     - 6
     - 6
   * - Port register to decision, with holds at L1
     - none
     - 64
     - 24
   * - Staging read to the outbound port
     - 5
     - 1
     - 1

All four banks give the same figures. The long waits of the workload come from
writes held at L1 while every tracker is busy. The figures rest on the SRAM
models' one-cycle read, so they are estimates of the macros' own latency.

Port budgets
~~~~~~~~~~~~

Every input is registered at the block edge and every output is driven from a
flip-flop, so each port path has the period less the budget and the setup
uncertainty of 28 ps. ``cpl_ready`` is the exception, because it reaches the
enable of the completion port register and the queue's read pointer in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside
     - Left inside
   * - Inbound, ownership, completion (home agent, adjacent)
     - West
     - 376 ps (40%)
     - 537 ps
   * - Outbound, credits, acknowledgment (fabric, across the slice)
     - East
     - 470 ps (50%)
     - 443 ps
   * - Register ring
     - North
     - 1.8 ns of 4.0 ns
     - 2.17 ns
   * - Every port in scan shift
     - All
     - 3 ns of 10 ns (30%)
     - 6.97 ns

The port data registers sit on leaf gates beside the pins, and gated and free
port registers must stay within the sign-off port-register skew of 5% of the
period (47 ps).

Scan capacity
~~~~~~~~~~~~~

Full scan uses 48 chains of at most 400 flip-flops, with separate chains for
each clock, so at most 19,200 flip-flops can be stitched. The ring domain has
66 and takes one chain, which leaves 47 chains, or 18,800 flip-flops, for the
core clock. At 60 trackers the core clock has 17,959, stitched as 47 chains of
at most 383 in a new layout. The standard grade's ECO puts its 32 new registers
behind their siblings, so its longest chain holds 394. Each tracker adds about
135, so 64 trackers would still fit. An
earlier RTL revision registered the staging buffer's write and read data a
second time and had 18,961 core flip-flops at 58 trackers, over the limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - Core
     - ``clk``
     - 941 ps
     - 10 ns
   * - Register ring
     - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

Both clocks have 28 ps of setup and 8 ps of hold uncertainty. Setup is timed
at SS 0.63 V 100 C and hold at SS and FF, with a 5% derate on cells and wires.
The macros have a typical view only, so their delays take a 10% derate.

The ring node exchanges each access with the register block through a
four-phase request and acknowledge handshake. The request and the acknowledge
each pass a two-flop synchronizer (``wue_sync``), and the address and data are
held stable while the request is high. The crossing is bounded in both
directions with ``set_max_delay`` of one core period and
``-ignore_clock_latency``, which is shorter than either synchronizer's delay,
and has no hold check (``set_false_path -hold``). The clocks are not declared
as groups, so that the bound is timed.

Clock gating and idle
---------------------

The hub idles for long periods, so with all ports quiet and no tracker
outstanding the clock stops at the root gate, and only the free part of the
tree still toggles. Release 1.0 had 143 gates side by side on the free clock
and the bank macros on their bank's gate. Its power check showed the bank
macros clocked in about 64% of the workload's cycles while enabled in about a
fifth of those (15.9 mW of the macros' 47.1 mW from their Liberty models), and
its idle window showed the clock network drawing 1.371 of the 1.651 mW of
standard-cell power (the Power and Idle ratio sections of the measurement
note). Release 1.1 nests the gates and gives each bank macro a gate of its own.

Clock structure
~~~~~~~~~~~~~~~

Every gate is the ICG behind ``wue_clock_gate`` with ``scan_en`` on its test
enable. A parent gate's enable contains each of its children's enables, so a
child sees every edge that its own enable asks for, and nesting changes no
register's or macro's clock. The root gate and the lookup gate clock only
gates, and their enables are the OR of their children's.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Clock
     - Enable
   * - Free
     - ``u_gate_root``
     - ``clk``
     - OR of the six units' gate requests
   * - Free
     - Inbound and ownership entry gates (3 each), acknowledgment gate
     - ``clk``
     - Raw port valid with the registered ready, or the acknowledgment's two
       valid bits
   * - Root
     - Ingress unit and staging word gates
     - root gate
     - Unit work or local reset, entries held
   * - Root
     - Lookup gate
     - root gate
     - Any bank gate's enable
   * - Root
     - Tracker unit gate
     - root gate
     - Unit work, trackers in use, acknowledgment valid or local reset
   * - Root
     - Egress unit and decision gates
     - root gate
     - Unit work or local reset, decision valid
   * - Root
     - Register block's access, event and counter gates (7)
     - root gate
     - Synchronized ring request, held acknowledge, events, clear, local reset
   * - Root
     - Staging macro write and read gates (10 each)
     - root gate
     - Staging write or read enable
   * - Unit
     - Bank gates (4)
     - lookup gate
     - Request, sweep or any bank stage valid, local reset
   * - Unit
     - Tracker stage gates L2 to L5, tracker entry gates (60)
     - tracker unit gate
     - Stage valid or local reset, entry write
   * - Unit
     - Egress entry gates (8), outbound header and data gates (11)
     - egress unit gate
     - Push, E1 valid or local reset
   * - Bank
     - Bank stage gates L4 to L7, one macro gate for each bank macro (2)
     - bank gate
     - Stage valid, commit, or macro access

With the ring node's gate on ``ring_clk``, there are 153 gates, one to four
levels deep. The placer puts each gate beside what it clocks: the root gate
near the die's centre, among the unit gates, and each macro gate within a few
micrometres of its macro's clock pin. Each bank macro's clock runs only in cycles in
which the macro is read or written, from its own gate, whose enable is the OR
of the sweep, L2 request and L7 write-back registers. The staging macros keep
their per-port gates, enabled from the registered staging write and read
enables, now under the root gate.

The root gate's enable is an OR of about 60 register outputs from every unit
and one nonzero test of the 7-bit tracker count. The root gate's clock arrives
about 240 ps ahead of the registers' at SS, so the enable has the period less
that lead, the clock to output (about 115 ps), the gate's setup (about 55 ps)
and the 28 ps of uncertainty, about 500 ps, for nine cells and the wires
across the die. The unit gates' clocks arrive 135 to 210 ps after the clock
port, also ahead of the registers' mean of about 340 ps, and the lookup and
tracker gates take their enables from the banks in both macro rows, from L1
and from the acknowledgment port register, so they are the next tightest.
Every gate's enable is timed as a setup and hold check of the gate's latch by
the flow and by sign-off, and each met with at least 100 ps of setup on the
first layout.

A nested gate adds its delay ahead of the registers it clocks, and the tree
builder balances the gated branches against the free ones. The bank macros
are clocked through three gates below the root, so the hold at their address
and data pins, which need 50 ps of hold at every corner, moves with that
branch. The hold repair holds the macros' data pins to a 10 ps margin and the
other ends to 8 ps. The insertion delay, skew and clock slew of the built tree
are given by the project's clock report (README, figures).

Idle
~~~~

With all ports quiet and no tracker outstanding, every enable below the root
is low, so the root gate closes and the clock stops above all but the
following, which still see a clock in idle:

.. list-table::
   :header-rows: 1

   * - Clocked in idle
     - Reason
   * - Inbound and ownership entry gates, acknowledgment gate (7)
     - Their enables come from a raw port valid in the cycle it arrives. A
       gate under the root, enabled from a port, would miss the 376 ps input
       budget.
   * - Root gate
     - Its clock pin is the free tree's last sink ahead of every gated branch.
   * - Port valid and ready registers, inbound and ownership counters and
       pointers, credit counters, acknowledgment valid bits
     - They must see a port's first valid or credit in its own cycle.
   * - Reset synchronizers and each unit's local reset register
     - A core reset must reach the units while every gate is closed, and the
       gates open from these registers.
   * - Ring handshake synchronizers, ring pass-through register
     - The ring master may access the registers at any time.
   * - Ingress control (L1 valid, staging write enable, held flags, error
       counts, busy flag), egress credit return, limit, load and drop
       registers, decision input valid, tracker ownership commit, the
       register block's idle detector and core-up flag, the lookup's status
       and each bank's local reset
     - They are registered every cycle from other units' outputs or from
       ports, so no unit's enable bounds them.
   * - Ring node gate
     - It is on ``ring_clk`` and closes by itself when the ring is idle.

On the layout these are 160 flip-flops and 8 gates on the free clock, spread
over every side of the die (78 at the egress credit block, 45 at ingress, 17
in the lookup and banks, 11 in the tracker, 5 in the register block), so the
free tree keeps about 49 buffers. The clock stops at the root for everything
else. Their share of the idle power is given in the measurement note (Idle
ratio).
The specification's limit is 15% of the standard-cell power of the sustained
workload. It is measured by the project's own script from two windows of the
workload run, and the macros are left out because their power is an estimate.

Reset and scan
~~~~~~~~~~~~~~

Every unit's gate request contains its local reset, and each bank's contains
its sweep, so a core reset opens the root, lookup, bank and unit gates and the
sweep clocks the bank macros through their own gates while every port is
quiet. In scan shift ``scan_en`` opens every gate at every level, so each
flip-flop is clocked through the nested gates on every shift edge.

Resets
------

Both resets are active low and are synchronized in their own domain by plain
flip-flops, so every register is scannable. Each unit registers the core reset
once more and resets its control registers synchronously from that register.
The register block's acknowledge to the ring node is the one exception: it
falls only once the node's request is low, so that a core reset cannot cut the
handshake short. Datapath registers have no reset. Both clocks must run while either reset is
asserted. When each reset takes effect, and what becomes of the transfers in
flight, is given in the Perthite-WUE interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 24 ``clk`` cycles (22.6 ns)
     - The ring node must see the core reset to abandon an access in flight.
       Its view passes the synchronizer's two stages, the register block's
       reset register and ``core_up``, and then three ``ring_clk`` edges,
       which take at most about 15.8 ns and leave 6.8 ns of margin.
       ``core_up`` also stays low through the sweep. The core itself needs
       four edges.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - The ring node resets at the third ring edge. The fourth cycle holds the
       reset for a full period, and in it the core side of the handshake sees
       the request fall through its two-flop synchronizer (1.9 ns).

A core reset alone abandons every outstanding write and ownership request,
clears trackers, credits, pipelines and registers, and keeps ``in_ready`` and
``own_req_ready`` low through the 256-cycle initialization sweep. The ring node
keeps running. It answers with ``error`` every access that the core has not
performed when the reset takes effect, which always holds when ``rst_n`` is low
by the ``ring_clk`` edge at which the node takes the frame's last byte. An
access that the core performed earlier is answered as usual, and the reset then
sets its register to the reset value. The node answers every access with
``error`` while the core is in reset or sweeping. Its copy of the core reset
resets to the in-reset value. Acknowledgments and credits of abandoned updates
that arrive during the sweep find every tracker free or every counter full,
and are dropped and counted, which the 96-cycle round trip allows.

A ring reset alone resets the ring node and leaves the core and its registers
as they are. The access in flight gets no answer. A write that had reached the
core before the reset may have been performed, so the ring master reads back
after a ring reset.

Scan
----

Mode ``shift`` holds ``scan_en`` at 1 and both resets inactive. Full scan uses
48 chains of at most 400 flip-flops, with separate chains for each clock, and
the core clock takes the lower chain numbers. The flip-flops are replaced by
scan flip-flops after the floorplan and stitched by location after a first
global placement. No chain ends on the first stage of a synchronizer. The test
enable of every clock gate is ``scan_en``. The tester's budget is 3 ns in and
out on every port.

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide at 53% starting
utilization, counting cells and macros, and is fixed at RTL freeze from the
synthesized area. The macro area is fixed by the PDK's views. ``wue`` is one
flat level with no hardened partition, so timing across a hierarchy does not
apply to it and the block's IR-drop limit is its own.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Count
     - Area
   * - ``fakeram_256x128``
     - 16.72 by 84.0 um
     - 8
     - 11,235.8 um2
   * - ``fakeregfile_64x64``
     - 8.36 by 28.0 um
     - 10
     - 2,340.8 um2
   * - Total
     -
     - 18
     - 13,576.6 um2

The core must hold the cell and macro area at 0.53. The die is the smallest
rectangle of width a multiple of 0.54 um and height 1.5 times the width whose
core, 2.16 um inside each edge, is that large.

.. list-table::
   :header-rows: 1

   * - Cell area
     - Core area needed
     - Die
     - Core
   * - 8,000 um2 (planning estimate)
     - 40,711 um2
     - 168.48 by 252.72 um
     - 164.16 by 248.40 um
   * - 10,112 um2 (trial synthesis at ``N_TRACKERS`` = 58)
     - 44,696 um2
     - 176.58 by 264.87 um
     - 172.26 by 260.55 um
   * - 9,818 um2 (frozen synthesis at ``N_TRACKERS`` = 60)
     - 44,141 um2
     - 175.50 by 263.25 um
     - 171.18 by 258.93 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at the synthesis of 63,029 cells (17,993 flip-flops, 9,818 um2
of cells) with ``N_TRACKERS`` = 60, and the outline is fixed from it: a die of
175.50 by 263.25 um (46,200 um2) with a core of 171.18 by 258.93 um, at a
starting utilization of 0.528. From freeze on, an RTL change needs a reason from
a report, a review row or a failing test, named in its commit, and CI holds the
testbench's line and branch coverage at 90% or more.

The frozen die and core rectangles are fixed inputs of the floorplan stage, so a
later netlist cannot move them, and the derivation above is kept only as their
record. The floorplan check holds the placed and the finished design to both
rectangles within 1 nm, and the specification's die area goal (46,199 to 46,201
um2) is judged by sign-off.

Placement follows the data flow from west to east. Ingress occupies a strip
along the west edge behind the home agent pins. The banks lie in two rows,
banks 0 and 1 along the south edge and banks 2 and 3 along the north edge. The
macro pins are on M4 at the west edge of each macro, so each bank is a pair of
macros, the western one mirrored, facing a shared channel of 15.12 um that
holds the bank's port registers. A bank pair is 48.56 um wide. A bank macro's
clock, enable and address pins lie at its north end, so the northern banks are
also flipped top to bottom (R180 and MX) to face those pins to the centre band,
and sit 1.08 um off the 2.16 um grid, where flipped pins meet the M4 tracks. The lookup
arbiter, tracker and ring registers fill the centre band between the rows,
about 80 um high in the planning outline, so the farthest bank is about 90 um
from the decision logic. The staging buffer is two columns of five macros,
mirrored the same way around a 15.12 um channel, 31.84 um wide and 140.4 um
high, centred in the east half. Egress occupies the strip along the east edge.
The width left beside the two bank pairs and the staging columns (35.2 um in
the planning outline, 43.3 um at the trial synthesis) is shared out as 25% to
the ingress strip, 15% between the banks, 20% between the banks and the
staging columns and the rest to the egress strip.

The wide write data crosses the centre band from ingress to the staging
channel, and the read data crosses one macro column to the egress strip. The
four-bank lookup crossbar crosses the bank channels. Signals route on M1 to M7
and cross the macros on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Slots at 0.24 um (planning outline)
     - Use
   * - West
     - Inbound (690), ownership (83), completion (34)
     - 807
     - 1,053
     - 77%
   * - East
     - Outbound and credits (705), acknowledgment (32)
     - 737
     - 1,053
     - 70%
   * - North
     - Clocks and resets (4), ring (16), scan (97)
     - 117
     - 702
     - 17%

The pin widths are those of the Perthite-WUE interface, section Ports. West and
east pins are on M4 and north pins on M5, at least five tracks (0.24 um)
apart, and each bus is kept in bit order. The west edge is the fullest, and
its 807 pins take 194 um of the 253 um edge.

Each signal port has a buffer of its own beside its pin, inserted after global
placement, and the net between the two is closed to every later repair. Left
open, setup repair on the layout of cb3b9b1 had replaced ``in_header[5]``'s buffer by
two inverters 51 um inside the die, so that the pin drove 6.1 fF of bare wire.
A timing model gives a port one lumped capacitance and cannot time such a wire
as the layout does, and the models' check found the SS model's setup there
2.45 ps pessimistic against the flow's own timing.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5, M6 and M7 straps with a macro grid on M5,
and M8 and M9 straps for power alone, with the block's supply pins on M9. The static
drop limit is 3% of the supply on each rail. At full rate the eight bank macros
are estimated at 6 mW each (48 mW) and the ten staging macros at 3 mW each
(30 mW). The staging columns draw their 30 mW in about 4,500 um2, so the grid
is densest there. M6 and M8 run the same way, so narrow M7 straps at a pitch of
10.8 um join them. A via stack straight from M6 to M8 would leave an M7 plate
along the whole overlap, wider than the PDK allows M7 across its direction.
These power figures are estimates.

Reads past a table's end
------------------------

Five reads in the RTL can index past the end of their table, though no reachable state gives such an index: the
read pointers of the three-entry skid buffers count 0 to 2, and the completion queue's read pointer and head index
stay below ``N_TRACKERS``. Release 1.1 left these reads unknown, so its netlist gives some entry there, and the
equivalence check had to treat the RTL's unknowns as free. From release 1.2 on each such read gives zero, as a
one-hot AND-OR read gives it. Zero costs no logic in a read built from decoded selects, passes through the
inbound check as a clean word with no error, and makes the index's reach a matter of the read alone. The list comes
from a reading of every read with a variable index in the RTL. The strict equivalence of the RTL with its netlist
proves it complete, since an unknown left in any compared cone fails it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Read
     - Table
     - Index
   * - Ingress
     - inbound head (data, check, byte enables, header)
     - 3 skid entries of 512, 64, 64 and 48 bits
     - ``in_rd``, 2 bits
   * - Ingress
     - ownership head
     - 3 skid entries of 51 bits
     - ``own_rd``, 2 bits
   * - Ingress
     - set interlock picks (``write_held``, ``own_held``, ``own_conflict_early``)
     - 3 entries of 1 bit each
     - ``in_rd``, ``own_rd``
   * - Tracker
     - completion queue head (``head_idx_q`` load)
     - 60 slots of 6 bits
     - ``queue_rd``, 6 bits
   * - Tracker
     - word buffer load (``writer``, ``status``, ``home_tag``)
     - 60 entries of 3, 2 and 8 bits
     - ``head_idx_q``, 6 bits

The header read port of the tracker was already guarded and is unchanged.

Functional ECO
~~~~~~~~~~~~~~

The change is taken into the signed-off layout of release 1.1 by a functional ECO, and a new layout of the changed
RTL from synthesis is not the release's layout. Release 1.1 is the frozen design: its RTL in ``rtl/``, its
constraints, its layout flow and its sign-off configuration (``signoff/wue.toml``) stay as they were, and ``make
frozen`` rebuilds its routed database in ``build/wue``. The build stops unless that database gives 1.1's final DEF
and netlist to the byte (``eco/start.sha256``). The changes are ``eco/reads_past_end.patch``,
``eco/sharer_line_bits.patch`` and ``eco/ring_acknowledge.patch``, which make applies in turn to a copy of ``rtl/``
in ``build/eco/rtl``. The first defines the reads past a table's end. The second makes the sharer cache store
``line[1:0]`` in way bits 37:36 and compare it with the tag, which carries it from L2 to L5 in eight new registers a
bank. The third keeps the register block's acknowledge high until the ring node's request falls, also across a core
reset. That copy is the release's RTL: it is synthesized as the ECO's reference,
it is what the testbench, the mutants, coverage and the flow through global placement run on in CI, and it is the
design of the ECO's own sign-off configuration, ``signoff/wue_eco.toml``. That configuration includes the same
locked limits, names the ECO's outputs, compares them with the frozen design's DEF in its [frozen] table, and holds
the ECO's own goals. Release 1.3 took the first change in this form, and release 1.4 takes all three.

The patch is found by script (``scripts/eco_patch.py``), which compares the frozen design's final netlist (the
start) with the reference. Both are simulated on the same 16,384 states, with every register, memory output and
input port given the same value in both by name and scan_en held at 0, so that each net has a signature. The states
come in classes: uniform draws, sparse and dense ones, and a class in which all registers of a group (one name but
for its last index) are 0 or 1 together, so that the compares of two tables (the set interlock's keys, the
ownership conflict's 37-bit line) match often and priority chains reach their far ends. The index registers are
always drawn uniformly, so the skid buffers' pointers are past their end in about a quarter of the states and the
tracker's 6-bit indexes in about 6%. The script also reads the start's timing at the slow corner on the flow's
extraction (``eco/start_timing.tcl``): arrival, required time and slack at every pin.

1. Gating, once for each read. A start net that gives what a net of the reference gives wherever a read's index is
   in range, and something else past its end, where the reference net is constant, is the read's output there.
   Only the first such nets along each path are taken. Each is made to give the constant past the end at exactly
   one point, whichever costs the least:

   * at the output: an AND with the index's in-range flag (or an OR with its inverse) takes all of the net's loads,
     and every path through the net pays one gate;
   * at the legs: where the cell that drives the net has inputs from the table alone (its data legs) and the rest
     from the index alone (its selects), one or two legs that decide the cell's output past the end are gated
     instead, each by a gate on that cell's pin alone. Only the paths through those legs pay. A leg is gated with
     the flag, or with a single bit of the index where the cell's own selects already set the other indexes
     apart: with ``in_rd`` at 3 a skid read picks entry 1, as at 1, so entry 1's leg is gated with bit 1 alone.
     A bit is a register output behind one buffer, and arrives before the flag.

   The cost of a point is the start's slack there less one gate (30 ps), where a leg's gate starts at the later of
   the leg's arrival and its source's: the index register's output plus 100 ps for a bit and 130 ps for the flag,
   both through their buffer trees. A round that makes a compare point apart that was equal is undone for the nets
   behind that point, and rounds go on until no read output is left. The flag is one OR of the index's high bits'
   inverted outputs, and its inverse one NOR of them.
2. Cone copy. Where a read is merged into later logic (the inbound header into the L1 multiplexer with the
   ownership head, the set interlock picks into the grants), there is no read output to gate. A start net that
   lies behind a read past an end that step 1 did not gate is untrusted: the cells that first bring an index and
   its table together give untrusted nets, and so does every cell with an untrusted input, while a gated read
   gives a trusted net. Every compare point (a register's data pin, a clock gate's enable, a memory's input or an
   output port) whose net is untrusted, or that is still apart in the simulation, takes its function from a copy
   of the reference's cells, back to trusted start nets with the same signature and the same registers, memories
   and ports behind them, and exercised (at least 24 ones and 24 zeros). Of several such start nets the one that
   arrives first is taken, since a late one (the far end of a buffered wire) makes the copied path late too. An
   input is read behind its port buffer. Where the chosen net has less than 150 ps of slack and a gate drives it,
   the gate is cloned onto the same inputs and the copy reads the clone, so the start net keeps its loads; a
   register's output is read as it is. Copies and clones take the cell's SLVT flavour, since they stand on paths
   that the start was timed without.
3. Buffers on start nets. A start net that the patch reads in more than one pin is read through one new buffer, so
   every start net gains one load at most. The flags and the index bits read the index registers directly.
4. Removal. A start cell whose outputs drive nothing after the patch (its loads have all moved to the patch) is
   removed, and so, in turn, is every start cell that drives only removed cells. Taps, fill and tie cells are left
   out. The script writes the list, and ``scripts/frozen_except.py`` turns it into the except entries of the
   [frozen] table (``eco/removed_cells.toml``, which ``signoff/wue_eco.toml`` includes). The stage stops if the
   committed list is not the patch's own, and ``make eco-removed`` renews it.

A register of the reference that the start lacks (the 32 tag registers of the cache mend, bits 26:25 of ``l2_tag``
to ``l5_tag`` in each bank) becomes a new cell of the patch. It is a scan flop of its sibling's master, the sibling
being the start register of the same group nearest in index, with the same clock in the reference and room on its
chain. It takes the sibling's clock leaf net and scan enable and goes into the chain right behind the sibling, at the
first pin on the sibling's scan path that serves the chain alone, and its data pin is a compare point like any other.
The stage places it on the sibling's site before legalization. The tree's cells and places stay and only sinks are
added, so the new registers are except entries of the [frozen] table beside the removed cells. A copied cell that
drives three pins or more takes the next drive of its function, since the reference was sized without wires.

No start cell is resized, and no start cell that stays is moved. The signatures only choose the patch, and the
proof decides: ``make equivalence-eco`` proves the reference against the release's RTL and then the final netlist
against the reference with every register paired by name, and the start netlist must fail the second proof.

Rare cases are what a sampled search misses, and the untrusted rule is what closes them: a point behind an ungated
read is copied whether the samples show it apart or not. Without the rule, a point whose difference needs the
ownership index past its end together with a 37-bit match (``u_ingress.in_held``, ``u_ingress.granted_*``,
``u_tracker.alloc_*``) passed the simulation and failed the proof.

The stage (``eco/functional_eco.tcl``) reads the frozen database, takes the fill out, locks every start cell,
applies the patch, removes the cells of step 4 and places the new cells: each starts at the middle of its nets
(each net counted once at the middle of its placed pins, nets of more than 32 pins left out while a cell has
others), cells whose nets reach no placed cell wait for a later pass, so a copied cone grows from the start cells
that it reads, and two passes over all new cells even the cones out before they are legalized into free sites.
Each wide net of the patch (the flags and the index bits, some 700 pins each) then gets a tree of buffers: its sinks
are halved along the longer side of their box until each group has at most 16, and each group takes a BUFx8 at its
middle. Electrical repair alone strings buffers one after another on such a net, which left the far end of an
index bit 370 ps behind the register. The touched nets (those whose pins differ from the start) are then routed
globally, and an electrical repair against those global routes follows, as the layout flow repairs after its
global route. Every start cell and every start net is kept from it, so it can only size and buffer the patch's own
nets. The touched nets lose their wires and are routed again alone. Where a scene misses the margins of the
layout's ECO stage (10 ps of setup, 8 ps of hold), a repair round follows under the same keep. Detailed routing may
still patch the wires of a neighbouring net, clock nets among them: the clock tree's cells and places are not
touched, and its sinks change only by the new registers, but the router may move a via of its wires. The fill is then put back, each start cell gets its
placement status back, and the stage writes the final DEF, netlist, parasitics and GDS as the finishing stage does.
The stage fails if a start cell that stays moved or changed its master, if a cell that the patch does not list went,
if a start pin left its start net other than where the patch moves it, or if the database that it reads does not
give 1.1's DEF.

Release 1.4's patch, on the working build of commit b3c826f: 3,049 cells (32 registers, 6 flags, 10 index bits, 842
read gates, 1,257 copied cells of which 89 take a larger drive, 192 clones and 710 buffers on start nets), 1,130 start
cells removed and 1,233 start pins moved, 16 of them on scan chains. With the trees and the repair the stage adds
3,162 cells and routes 6,469 nets again. The new registers sit behind 16 siblings on 8 chains, the longest now 394.

Release 1.3's estimate for the plan, from the patch script's figures before the stage ran: about 1,900 cells (6 flags, 9 index
bits, about 820 read gates, 513 copied cells, about 160 clones and 365 buffers on start nets), 564 start cells
removed, and with the trees and the repair about 2,000 cells added against 85,089 start cells. About 4,100 nets
are routed again (3,254 in 1.2). Gated at the legs with an index bit, the inbound head's reads still pay on the
worst setup path at SS (``u_ingress.in_rd`` to the staging write word, +69.7 ps in 1.1): the bit's tree reaches the
gates about 100 ps after the register, some 20 ps after the selects, so the path should lose about 25 ps.

Fast grade
----------

The fast grade is the same engine with the core clock at 0.833 ns (1.2 GHz),
for a part of the hub that needs the higher rate. It synthesizes the standard
grade's RTL with the ``REVISION`` register (Revision register), so it has the
function of release 1.4 at every port and register but 0x0A, and the locked
testbench runs on it unchanged. It is a layout of its own, not an ECO: its own synthesis at the new
target, its own floorplan run in the standard grade's outline, its own clock
tree, placement, routing and views. Its limits are the specification's for the
fast grade (``signoff/wue_fast.limits.toml``), which change only the core
period, the port budgets and the macro power estimates.

For a top, the fast grade changes the clock and the port budgets alone. The
outline, the abstract, the pin order and the power grid's design are the
standard grade's, and the build holds ``views/wue.lef`` and
``views/wue_pins.csv`` to the byte. The timing models are its own
(``views/fast/``).

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Standard grade
     - Fast grade
   * - ``clk`` period in ``func``
     - 941 ps
     - 833 ps
   * - Home agent ports, outside / left inside
     - 376 / 537 ps
     - 333 / 472 ps
   * - Fabric ports, outside / left inside
     - 470 / 443 ps
     - 416 / 389 ps
   * - Scan outputs in ``func`` (30% of the period)
     - 282 ps
     - 250 ps
   * - Ring crossing bound (one core period)
     - 941 ps
     - 833 ps
   * - Port-register skew (5% of the period)
     - 47 ps
     - 41.65 ps
   * - Macro power estimates at full rate
     - 6 and 3 mW
     - 6.78 and 3.39 mW

Uncertainty (28 ps setup, 8 ps hold), the 5% derate, ``ring_clk``, scan shift
and every other limit are the standard grade's. A register-to-register path has
833 ps less the setup uncertainty, the scan flop's clock to output (103 ps for
SDFHx1 at SS), its setup time (about 39 ps) and the derate on the unshared
clock paths, so about 640 ps remain for logic and wire where the clock adds no
skew. The worst paths of release 1.1 at SS are the inbound read pointer
``u_ingress.in_rd`` to the staging write words, +69.7 ps at 0.941 ns. On the
same layout they would miss 0.833 ns by about 38 ps. Their clock costs about
36 ps: 19 ps of difference in insertion delay and 21.5 ps of derate on 430 ps
of unshared clock path, less 13 ps of reconvergence credit (Clock structure).
Synthesis at 0.833 ns and placement close the logic, and the tree and useful
skew must take back what they can of the clock's part.

Synthesis uses the standard grade's script, reading the fast grade's
constraints (``constraints/fast/func.sdc``), so it maps for the shorter period
with the same cells and the same register policy. Its cell count is given in
the release record. The layout repairs setup to a margin of 20 ps after global
routing and in its ECO stage, where the standard grade repairs to 0 and 10 ps,
because the fast grade's sign-off slack moved by 15 to 30 ps between layouts
of one netlist (runs/fast_grade.rst).

Fast grade clock tree
~~~~~~~~~~~~~~~~~~~~~

The gates and their nesting are those of the RTL (Clock structure): 152 gates
on ``clk``, one to four levels below the clock port, over about 18,000 clock pins.
The tree script (``flow/clock_tree_fast.tcl``) finds the gates by query, gives
each its level, and places each one at the middle of its loads, the deepest
level first, so that a parent stands where its children went. A gate then sits
at the end of the wire that it saves, the long part of each branch runs ahead
of the gate in the part that its siblings share, and the wire behind a gate is
a short one. Every gate takes the SLVT cell of its size.

The tree is built of SLVT buffers (BUFx12f at the leaves, BUFx16f and BUFx24
above). A leaf cluster holds at most 32 clock pins within 30 um, about the
height of a bank macro's pin field plus its channel, so a cluster buffer drives
one short net. From the die's size the deepest branch needs the root buffer,
three levels across the die, up to four gates with a level between each, and a
leaf, so the target insertion delay at SS is under 300 ps (release 1.1: 320 to
364 ps), with a skew limit of 30 ps. The builder balances the gated branches
against the free ones.

A free register and a register behind the root gate can share only the path to
the root gate's driver, since the root gate must stand ahead of every gated
branch. The worst paths of release 1.1 run from a free register to two gates
down, so more sharing cannot come from the tree's shape. The fast grade
shortens both sides instead, with the SLVT tree and gates, and clocks the
launch register earlier where its own inputs have room (Useful skew). The ten
worst setup paths, with the common point of their clock paths and their skew
with and without derate, are tabled in the release record beside release
1.1's (``make clock-paths``).

Every macro's clock pin is the only load of its own gate, so the tree reaches
the macros through their gates like any other gated branch. The free part of
the tree
reaches the 160 flip-flops and 8 gates that the RTL leaves on the free clock,
the registers that must see a port's first valid or an acknowledgment in its
own cycle (Idle), and no other register.

Useful skew
~~~~~~~~~~~

After the tree and the setup repair, a script (``flow/clock_skew.tcl``)
clocks earlier each register or macro whose worst path out of it misses a
setup margin of 60 ps while the paths into it have at least twice that. A
register's clock pin moves from its leaf net to the net that drives the leaf
buffer, one buffer sooner (15 to 40 ps at SS, with the load that it leaves and
joins). A macro is the only load of its own gate, so the gate's clock pin moves
instead. No pin moves onto a gate's output, which would put it ahead of its
siblings' leaf buffers, and each one moves at most twice. Every move is timed
at once and taken back unless the paths out of the cell gain and the block's
worst slack does not fall. Port registers stay where they are, the last flops
of the scan chains among them, because sign-off holds them within 41.65 ps of
the mean arrival. The budget is two levels on each moved cell and at most 48
moves, and the hold repair that follows pays the paths out of a moved cell that
come close. The release record lists every move.

Hold
~~~~

Hold is repaired where it arises. The scan chains are stitched by location, so
a chain link runs between neighbours on one leaf where it can, and a link
between leaves takes the hold repair. The hold repair holds every end to 5 ps
after the tree and 10 ps after global routing, and the layout's ECO stage
holds the macros' data pins to 10 ps. Useful skew costs hold only on the paths
out of a moved cell, which the repair after it sees. The ten worst hold
endpoints at FF in both modes are in the release record.

Vt plan
~~~~~~~

The specification allows at most 28% SLVT cells. Synthesis maps with RVT first
and takes LVT and SLVT where the period needs them, and the tree and gates are
SLVT, about 2% of the cells. The repairs choose Vt by slack, and no repair may
swap a gate back to LVT or RVT. The share at each stage is given in the release
record, and the floorplan check holds the finished netlist to the limit.

Spare cells
~~~~~~~~~~~

Spare cells let a later change be made in the metal layers alone. Each group
holds one INVx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1 and XOR2x1,
and a TIELOx1 that holds all their inputs low. Their outputs stay open. The
groups are placed after global placement (``flow/spare_cells.tcl``) on a
lattice over the core, the finest that holds one group for every 8 of 1.2% of
the cells placed then, which is about 1% of the finished block once the tree
and repairs have added theirs. A lattice point on a macro or its 4 um halo
moves to the nearest free place within half a lattice step, so the west strip
and the bank channels keep their groups. Every spare cell is kept from the
repairs, and the names start with ``spare_``, by which the loadless check
exempts the unused ones. ``make check-spares`` requires complete groups, tied inputs,
open outputs, 0.8% to 1.5% of the other cells and a group within 30 um of every
point of the core outside the macros.

The pool serves small repairs: a missed term, an inverted select or an extra
qualifier of up to a few gates, wired within about 26 um. A change of the size
of release 1.2's (about 820 read gates and 500 copied cells) is beyond it and
would be a new layout. The spares are RVT and 26 um away at most, so a change
on a path with little slack, such as the inbound read into the staging words,
may need a faster cell than the pool holds. No spare flip-flop is placed,
because it would be a register that the RTL lacks, and the proof of the final
netlist against its synthesis pairs every register by name.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The outline, the macros' places and orientations, the pins and the power grid
are the standard grade's, and the pins are placed from the standard grade's
pin order (``views/wue_pins.csv``), since the pin placer would place the groups
by the new netlist's connections. The worst paths at 0.833 ns are the inbound
read path to the staging write words and the bank read paths into L4, and both
are closed by placement, the tree and useful skew, so no macro moves. The macro
power estimates rise with the clock to 88.14 mW, 13% over the standard grade's,
and the static drop, 1.7% at most in release 1.3, stays well inside 3%.

Building both grades
~~~~~~~~~~~~~~~~~~~~

One repository builds both grades. ``GRADE=fast`` selects the fast grade's
constraints, its stages' settings (the spare cells, the tree and useful skew),
its build folder ``build/fast`` and its sign-off configuration
``signoff/wue_fast.toml``. Everything else is shared with the standard grade,
whose build is unchanged: ``make frozen`` still gives release 1.1's DEF to the
byte. ``make signoff-fast`` builds the fast grade from a clean checkout to GDS,
views, the whole sign-off run and every own check, and ``make signoff`` builds
the standard grade's ECO. CI runs both grades' function checks and their flows
through global placement.

Revision register
-----------------

The read-only ``REVISION`` register at 0x0A (interface, Registers) lets the
hub's firmware tell the fast grade and the compact derivative from the releases
before them. It is ``eco/revision.patch``, which make applies to a copy of the
standard grade's RTL in ``build/fast/rtl`` with the value of
``eco/fast_revision.txt`` (0x0202). That copy is the fast grade's RTL. The
register is decoded from the address that the ring node holds and not from a
select register. The node holds the address from before its request rises until
the acknowledgment is seen, and the core loads its answer only in that window,
so the decode has settled whenever it is used. The path from the ring node's
address register to the answer registers is a crossing of the held-data kind
that the other select decodes already use, under the same 0.833 ns bound. A
read of 0x0A returns the value without ``error``, and a write answers with
``error``, so the answer's error term becomes ``unmapped & !(revision_select &
!write_q)``.

Release 2.1 took the register into release 2.0's routed layout by a metal-only
ECO: every cell kept its master and place, the patch's gates were spare cells,
and only the masks of M1 to M4 and V1 to V3 changed. That form cannot carry the
sharer cache's mend, which needs eight registers a bank, so release 2.2 lays the
fast grade out anew from its own synthesis, as release 2.0 was. The metal-only
ECO's gate list, stages, scripts and sign-off configuration
(``eco/revision_gates.txt``, ``eco/metal_*.tcl``, ``eco/fast_start.sha256``,
``scripts/spare_patch.py``, ``scripts/netlist_patch.py``,
``scripts/splice_routes.py``, ``scripts/mask_diff.py``,
``scripts/metal_nets.py``, ``signoff/wue_fast_eco.toml``) stay in the tree
outside the build and CI. They build release 2.1 at commit 4930013, and the
subsections below describe them as they ran there.

Release 2.1's patch and spare mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch is written by hand in gates of the spare kinds
(``eco/revision_gates.txt``) against 2.0's netlist, whose names are fixed by
its checksum. It reads nets that 2.0 already has beside ``u_regs``: the
inverted outputs of the ring node's address register (its QN pins), the
address decode's own AND of bits 7:4 all low, the inverted output of
``write_q``, and the access strobe that already enables the answer registers'
hold multiplexers. It cuts three pins and needs eight gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare kind
     - Function
   * - ``revision_bits_31``
     - AOI22x1, pins paired
     - address bits 1 and 3 high
   * - ``revision_low_n``
     - NAND2x1
     - not (bits 7:4 low and bit 0 low)
   * - ``revision_high_n``
     - OAI22x1, pins paired
     - not (bit 2 low and bits 1 and 3 high)
   * - ``revision_select``
     - NOR2x1
     - address equal to 0x0A
   * - ``revision_read_n``
     - NAND2x1
     - not (select and a read)
   * - ``revision_mapped``
     - AO22x1, B pins tied
     - the unmapped term's last AND input, and ``revision_read_n``
   * - ``revision_data_0``, ``revision_data_9``
     - AO22x1, A pins paired
     - read data bit or (access and select)

A gate whose pins are paired takes one net on both pins of a pair, which turns
an AOI22 into a NOR2, an OAI22 into a NAND2 and an AO22 into an OR2. The unused
B pair of ``revision_mapped`` stays on its group's tie, and an AO22 whose B
pair is held low is the plain AND of its A pair. The three cuts are the data pins of
``access_rdata[0]`` and ``access_rdata[9]`` and the pin of the unmapped term
that takes the AND of ``select_q`` 0, 1, 8 and 9. Each cut pin moves to the
output of its gate, and the net that it left feeds that gate.

``scripts/spare_patch.py`` maps the gates onto unused spares. Each gate's
candidates are the five nearest spares of its kind to the middle of the start
cells on its nets (a gate on patch nets alone takes the middle of the gates that
it shares them with), and of all choices of distinct spares the one with the
least total half-perimeter of the touched nets is taken. On 2.0's layout it
takes eight spares from three groups next to ``u_regs``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Place (um)
     - Farthest pin (um)
   * - ``revision_bits_31``
     - ``spare_g67_aoi22x1``
     - 80.7, 165.5
     - 9.0
   * - ``revision_low_n``
     - ``spare_g67_nand2x1``
     - 80.0, 166.1
     - 11.9
   * - ``revision_high_n``
     - ``spare_g67_oai22x1``
     - 81.6, 166.1
     - 9.7
   * - ``revision_select``
     - ``spare_g67_nor2x1``
     - 80.3, 166.1
     - 17.0
   * - ``revision_read_n``
     - ``spare_g68_nand2x1``
     - 97.3, 165.8
     - 32.2
   * - ``revision_mapped``
     - ``spare_g68_ao22x1``
     - 99.1, 166.1
     - 16.5
   * - ``revision_data_0``
     - ``spare_g66_ao22x1``
     - 65.0, 165.8
     - 32.2
   * - ``revision_data_9``
     - ``spare_g67_ao22x1``
     - 82.2, 166.1
     - 17.2

Group 67 holds one spare of each kind, so the second NAND2x1 and the two other
AO22x1 come from its neighbours 17 um to either side. The spares are RVT. The
paths through them start at the ring node's address register under the 0.833 ns
bound, or at ``select_q`` and the access strobe on the core clock, and none of
them was within 100 ps of its limit in 2.0.

Touched nets and masks
~~~~~~~~~~~~~~~~~~~~~~

A net is touched when its pins change, and a touched net loses its wires and is
routed again. The 21 touched nets are these, with the layers that they use in
2.0:

.. list-table::
   :header-rows: 1

   * - Nets
     - Role
     - Layers in 2.0
   * - ``_000009_``, ``_000011_`` (address bits 0 and 2, inverted)
     - gain one and two patch pins
     - M1 to M3
   * - ``_000010_``, ``_000012_`` (address bits 1 and 3, inverted)
     - gain two patch pins each
     - M1 to M4
   * - ``_033186_`` (bits 7:4 low)
     - gains one patch pin
     - M1 to M4
   * - ``_017459_`` (``write_q``, inverted)
     - gains one patch pin
     - M1 to M3
   * - ``net2516`` (access strobe)
     - gains two patch pins
     - M1 to M3
   * - ``_054028_``, ``_044489_`` (read data bits 0 and 9)
     - lose the register's pin, gain a patch gate's
     - M1 to M3
   * - ``_045072_`` (unmapped term)
     - loses the AO32's pin, gains a patch gate's
     - M1 to M4
   * - ``spare_g66_low``, ``spare_g67_low``, ``spare_g68_low``
     - lose the used spares' pins
     - M1 to M3
   * - eight ``revision_*`` nets
     - new
     - none

Five of the touched start nets are also scan links (the address register's
QN pins feed the next flop's scan input, and ``write_q``'s feeds
``select_q[9]``'s). They keep those pins, so the chains keep their order, and
the shift paths gain only wire. No touched net has a wire or a via on M5 or above in 2.0, so rerouting them
within M2 to M4 leaves the held layers' shapes as they are. The cut points were
chosen for that. The address bits are read at the ring node's QN pins, whose
nets already end at the select decode 10 um from ``u_regs``. The error term is
cut inside the access-qualified AND of its AO32 rather than at the register's
data pin, where the hold term of the register joins it and a single gate could
not leave that term alone. The output of ``select_q[8]`` and the counters' terms
of the read-data sum run on M5 in 2.0, and the patch reads neither.

The masks that may change are M1, V1, M2, V2, M3, V3 and M4, seven of the
eighteen metal and via masks (M1 to M9 and V1 to V9). The masks of M5 to M9 and
V4 to V9, the cell layers and the fill are 2.0's. ``make metal-masks`` compares
the two GDS files layer by layer and cell by cell, and fails on a difference
outside the seven or in any cell but the top. On the working build six masks
differ (V1, M2, V2, M3, V3 and M4): the new routes touch M1 only in the landings
of VIA12 inside the cells' pins, which leave the M1 mask as it was.

Routing with the held layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's incremental mode reroutes the nets whose wires it destroys, but
its repair passes also move the wires of neighbouring nets, clock trunks among
them, and marking wires fixed does not stop them. The ECO stage therefore routes
the touched nets alone, on a copy in which every other net is special:

1. ``eco/metal_patch.tcl`` reads 2.0's final database, checks that it gives
   2.0's DEF, makes the patch's connections (a used spare is released from its
   keep for the edit and kept again), destroys the touched nets' wires, checks
   that no cell came, went, moved or changed its master, and writes the patched
   DEF.
2. ``eco/metal_route.tcl`` reads the patched DEF into a session of its own,
   turns each of the other 77,910 routed nets into a special net whose wires and
   vias are its shapes, and runs global and detailed routing with the signal
   layers set to M2 to M4. The router cannot move a special net's shapes, so it
   routes the touched nets around them. A special net keeps only the kit's
   spacing, so the wires of the nets with the clock tree's double-spacing rule
   are widened by the rule's extra spacing on each side, and the touched nets
   keep that spacing from them too. The widened wires break some rules against
   their held neighbours in the copy (589 items, none in the real layout).
3. ``scripts/splice_routes.py`` puts the touched nets' routes from that copy into
   the patched DEF, which keeps every other line as 2.0 wrote it. The result is
   the final DEF. It stops if any item of the router's report names a touched
   net (``make metal-splice-bad`` shows it on a report that does).
4. ``eco/metal_final.tcl`` reads the final DEF, checks placement, supplies,
   antennas and the router's rules, and writes the netlist, the database and the
   parasitics. The GDS is streamed from the final DEF as in the layout flow.

Timing is not repaired, since no cell may be added or resized, and none is
needed where the patch's paths have this much slack. Were it needed, a spare
buffer or inverter pair on the patch's own nets, or another route, would be the
only means. ``make metal-nets`` lists the touched nets with their layers before
and after and the masks that they lie on, and ``make check-spares`` lists the
spares used with their distances to their loads and holds the unused ones to the
2.0 rules.

Building and signing off
~~~~~~~~~~~~~~~~~~~~~~~~

At commit 4930013, ``LAYOUT=metal`` with ``GRADE=fast`` built release 2.1 in ``build/fast_eco``:
2.1's RTL and its design description, whose bench runs pass ``+revision=0201``,
its netlist of record, the ECO stage on the rebuilt 2.0 database, the GDS and
the views. The netlist of record is 2.0's synthesized netlist with the same
patch (``scripts/netlist_patch.py``), not a new synthesis of 2.1's RTL. The
synthesis is flat, so the small change of one module moves the structure of
the whole netlist, and sign-off's equivalence check between the layout's
netlist and a new synthesis left 599 registers of the ingress and lookup
datapaths undecided. The patched synthesis keeps 2.0's structure where the
layout does. It is proved against 2.1's RTL like a synthesis, and the final
netlist is proved against it with every register paired (``make
equivalence-metal``). A new synthesis of 2.1's RTL is made as well, and the
same two proofs are run against it (``make equivalence-eco``). ``make signoff-fast-eco`` ran it from a clean
checkout to the sign-off of ``signoff/wue_fast_eco.toml`` and every own check.
That configuration includes the locked limits of the fast grade, takes 2.0's
final DEF as the start of its [frozen] table, keeps ports, pins, pin order,
outline, placement, clock tree and base layers, and holds the wires and vias of
M5 to M9 and V4 to V9. Its goals are 0 cells added, removed, resized and moved,
at most 154 mW of power and 42.0 mW for the macros' Liberty part, and +45 ps of
functional setup at SS. The strict proofs take both netlists to 2.1's RTL and the
final netlist to each with every register paired, and 2.0's final netlist must
fail against the new synthesis (``make equivalence-metal-bad``).

Compact derivative
------------------

The compact derivative (release 3.1) is the standard grade, ``clk`` at 0.941
ns, laid out anew in a smaller outline for the hub's derivative floorplan.
Every clock, mode, budget and limit of the specification is the standard
grade's except the die area. Its function is the fast grade's, with
``REVISION`` reading 0x0301. The RTL is a copy of the fast grade's in which only
the register's value changes, and the value is read from
``eco/compact_revision.txt``. The layout has its own synthesis,
floorplan, grid, scan, tree, placement, routing, ECO stage, GDS and views, and
its outline, abstract and pin positions are new.

Outline
~~~~~~~

The outline follows the rule of the standard grade (Floorplan) at 60% starting
utilization instead of 53%, from the frozen synthesis's 9,818 um2 of cells and
13,576.6 um2 of macros. The core must hold 38,991 um2. A die 165.24 um wide
(306 steps of 0.54 um) and 247.86 um high gives a core of 160.92 by 243.54 um,
39,190 um2, and the next width down, 164.70 um, gives 38,929 um2, too little.
The die is 40,956.4 um2, inside the specification's 40,955 to 40,958 um2.
Release 3.0's own synthesis (63,090 cells, 17,993 flip-flops) has 9,822 um2 of
cells, for a starting utilization of 0.597.

Floorplan
~~~~~~~~~

The data flow is that of the standard grade, so the arrangement is kept: the
ingress strip behind the west pins, the banks in a southern and a northern row
with each bank's two macros about their 15.12 um channel, the lookup arbiter,
tracker and ring registers in the centre band between the rows, the staging
columns east of the banks around their own channel, and the egress strip behind
the east pins. No macro turns. A bank macro turned on its side would be 84 um
wide, so two of them would fill half the core's width, and the staging column
turned would cross the centre band. What the outline takes away comes out of
the regions that release 1.1's global placement left least used.

Beside two bank pairs (48.53 um each) and the staging columns (31.80 um) the
core is 32.07 um wider, against 42.33 um in the standard outline. The bank rows
are 84 um high and the northern one sits 1.08 um off the row grid as before, so
the centre band is 74.76 um high, against 89.88 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Standard width
     - Compact width
     - Cells at 1.1's global placement
     - Target density
   * - Ingress strip
     - 10.53 um
     - 7.56 um
     - 535 um2, 0.16 in the bank rows, 0.25 in the band
     - under 0.35 in the rows, 0.65 in the band
   * - Bank channels (two)
     - 15.09 um
     - 15.09 um
     - about 980 um2 each in the rows, 0.38
     - under 0.45 in the rows, 0.65 in the band
   * - Gap between the bank pairs
     - 6.34 um
     - 4.29 um (the two halos)
     - 54 um2 in the rows, 0.05
     - none in the rows, 0.65 in the band
   * - Gap before the staging columns
     - 8.44 um
     - 6.45 um
     - 854 um2, 0.37 to 0.43
     - under 0.55
   * - Staging channel
     - 15.08 um
     - 15.08 um
     - 1,261 um2, 0.30 to 0.36
     - under 0.55
   * - Egress strip
     - 17.02 um
     - 13.78 um
     - 1,642 um2, 0.36 to 0.39
     - under 0.55
   * - Centre band, west of the staging gap
     - 111.83 by 89.88 um
     - 107.78 by 74.76 um
     - 5,037 um2, 0.50
     - 0.65

The densities count cell area against the region's area less the macros, so a
strip beside a macro includes its 2.16 um halo. They are the densities expected
at global placement, which runs at one uniform target, and no region is bounded
by a blockage. ``scripts/region_density.py`` measures them on a placed DEF for
the release record. In release 1.1 the bank gap held
almost nothing in the rows and the ingress strip was a sixth full there, because
the ingress logic sits mostly in the band near the west pins. Cutting both to
what the pins' buffers and the halos need returns 5.0 um. The other 5.2 um come
from the egress strip (3.2 um) and the gap before the staging columns (2.0 um),
which leaves both near half full. The band keeps what release 1.1 placed there,
5,037 um2 of 11,573, at about 0.63 in 8,058 um2. It holds the tracker's 60
entries with their address match, the lookup arbiter and the ring registers.
Global placement runs at a target density of 0.60.

The widest crossing is the 640-bit staging write word (data, check bits and
byte enables) from the ingress strip to the staging channel. The western
staging column is mirrored to face its pins to the channel, so every write bit
crosses that column or goes round its ends. Over the column M1 to M4 are
blocked, M5 and M7 run north and south, and only M6 runs east and west. Within
the band's 74.76 um M6 has 1,168 tracks, about 1,000 after its straps and about
800 after the global router's derating of 20%. Over the column's whole height
of 140.4 um it has about 1,500 after derating. In the standard outline the band
gave about 20% more. The lookup crossbar crosses the bank channels on M4 and
M6 in the band, which has about 1,250 M4 tracks after derating. The nets that
cross the western staging column on M6, the region densities, the global
router's over-capacity edges and the detailed router's violations are in the
release record. Detailed routing starts only when the global router reports no
edge over its capacity without free tracks beside it, as in release 2.0, and
the detailed router must end with no violation.

Pins
~~~~

Each edge keeps the standard grade's pins in the same groups and bit order at
the same 0.24 um pitch, taken from the standard grade's pin order
(``views/wue_pins.csv``). Each edge's run moves as a whole so that its middle
scales with the edge, on the same M4 or M5 tracks, and its length is unchanged.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Standard run
     - Compact run
     - Edge used
   * - West
     - 807
     - 43.69 to 237.13 um
     - 35.48 to 228.92 um
     - 78% of 247.86 um
   * - East
     - 737
     - 29.05 to 205.69 um
     - 22.19 to 198.83 um
     - 71%
   * - North
     - 117
     - 65.53 to 93.37 um
     - 60.88 to 88.72 um
     - 17% of 165.24 um

The inbound header, byte enable and check pins face the southern bank row, and
the inbound data pins run from there across the band and along bank 2 (from
y = 78.2 to 200.8 um), as they ran along bank 2 in the standard outline. Their
port registers sit in the ingress strip and the western end of the band. The
outbound data pins face the egress strip over its whole height. The abstract and
pin order are new views (``views/compact``).

Power grid
~~~~~~~~~~

The grid is the standard grade's (Power grid), on the same pitches from the new
core's corner, so its straps follow the outline and the macro grid follows each
macro where it is placed. About 134 mW now flows through 11% less core, 13% more
per area, over M1 and M2 rails whose length per cell is unchanged. Release 1.3's
worst static drop was 1.7% and release 2.0's 1.9% at 152 mW in the standard
outline, so 3.0 is expected near 2%, inside the 3% limit. Sign-off's grid and
IR-drop checks judge it.

Clock tree
~~~~~~~~~~

The tree is the standard grade's: LVT buffers (BUFx12f at the leaves, a BUFx24
root) built by the tree builder over the gates where placement put them, with
a skew bound of 30 ps. The clock pin is on the north edge near its middle, so
the farthest sink is about 348 um away by Manhattan distance, against 369 um in
the standard outline, and the tree has the same levels: the root buffer, three
levels across the die, up to four gates and a leaf. Release 1.1's tree gave 320
to 364 ps of insertion delay at SS, and the derivative's is expected about 6%
shorter, at 300 to 345 ps. The root gate leads the registers by most of that,
which leaves its enable under 500 ps of the period, and the inbound read into
the staging write word is captured early. These are the paths to watch, and
useful skew (Useful skew) is the remedy should either fall under the 20 ps
setup margin after routing. No useful skew is used otherwise. Sign-off's
port-register skew limit at this period is 47.05 ps.

The fast grade's tree (Fast grade clock tree) was tried first. It met timing
at sign-off (+37.7 ps at SS, +3.3 ps of hold at FF in scan shift) and drew
134.9 mW, but its idle ratio was 5.5% against the 5% target. In idle only the
free part of the tree runs, from the root to the unit gates and the 160 free
registers, and that part held 65 SLVT buffers and 1,670 um of wire, against 49
LVT buffers and 1,412 um in release 1.3. The tree balances the free registers
against the gated ones, whose insertion delay is longer in the compact layout,
so the free part needs more buffers, and SLVT buffers leak about eight times
as much as LVT ones (0.125 mW of the clock's 0.945 mW in idle, against 0.017
mW in release 1.3, 4.0%). The standard grade's tree was chosen for that
reason, since the fast tree's speed serves 0.833 ns and not 0.941 ns.

Release 1.3 drew 134.46 mW at TT against the goal of 136 mW. With the
standard grade's tree and about 1% less wire the derivative is expected near
that figure, with its idle ratio near release 1.3's 4.0%.

Spare cells
~~~~~~~~~~~

The spare cells are the fast grade's (Spare cells): groups of one of each kind
and a tie, about 1% of the finished block, on a lattice over the core. At this
outline the lattice is 10 by 15, a step of about 16 um, and 103 of its points
take a group in an even share. The share can drop every point of a narrow strip
beside a macro: it kept one group in the ingress strip beside bank 0, whose
rows are 3.6 um wide outside the halo, and left the core's west edge 32 um from
the nearest group. The derivative alone then adds groups, at the nearest
left-over lattice point, until every point of the core outside the macros'
halos is within 23 um of a group's corner. At global placement that gives 109
groups and a farthest point 17.6 um from a group's middle. ``make
check-spares`` holds the reach to 26 um.

Hold
~~~~

The standard grade's worst hold at FF was +7.1 ps, at a tracker entry's scan
input. Shorter wires cut the delay on such scan links, and hold buffers need
room beside those flops. The band's target density of 0.60 leaves room for
them, and the tree's lower skew takes away part of the need. Hold is repaired
where it arises, as in the fast grade (Hold): 5 ps after the tree, 10 ps after
global routing, and 8 ps at the ECO stage with the macros' data pins at 10 ps.
The ten worst hold endpoints at FF in both modes are in the release record.

Building beside the other releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GRADE=compact`` selects the derivative: its RTL in ``build/compact/rtl``, its
floorplan script ``flow/compact/floorplan.tcl``, its build folder
``build/compact`` and its configuration ``signoff/wue_compact.toml``. The shared
stage scripts take the fast grade's tree, spare cells and setup margin for both
new layouts, and the spare fill step for the derivative alone. No setting of
the standard grade or the fast grade changes, so ``make frozen`` still
rebuilds release 1.1 to its checksum. The own checks that all releases share
(the floorplan check takes the derivative's outline as an option) run on it
too. ``make signoff-compact`` builds the derivative from a clean checkout to
GDS, views, the whole sign-off run and every own check.

CI runs the derivative's lock, design, bench, mutant and coverage checks on its
RTL, its ``REVISION`` bench runs and their bad case, and its flow through
global placement with the floorplan and spare checks, the early sign-off run
and the proof of its placed netlist.

The interface gives ``REVISION`` by release (Registers), with bits 15:8 the
major release, so that the hub's firmware sets ``clk`` to 0.833 ns for major 2
and 0.941 ns for major 3. The integration notes give the derivative's outline,
abstract, pin positions and models.

Protocol models
---------------

The protocol is model-checked with two Murphi models at the smallest size at
which requests collide. ``make model`` builds and runs them, and
``make model-faults`` runs them again with each planted fault and requires a
counterexample from each. Neither runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - ``model/wue_messages.m``
     - One line, 3 sockets, 2 trackers, a one-entry inbound buffer, a
       two-entry request buffer
     - 10,934,640
     - 108 s
   * - ``model/wue_pipeline.m``
     - 2 trackers, 4 lines in two banks, one way per set, bursts of up to 4
       requests from reset
     - 3,829,166
     - 61 s

Message model
~~~~~~~~~~~~~

The message model holds the home agent, the engine, one ordered channel to
each socket, the acknowledgments back and each socket's copy. Sockets write,
and the home agent sends ``OWN``, ``SHARE`` (with ``sole``) and ``EVICT``; the
owner may release the line. The engine decides writes and requests one at a
time, in any order between the two ports, and its sharer entry can be lost at
any time, which stands for replacement by another line or an uncorrectable
entry. A write may carry an uncorrectable word. A message that the receiving
state does not expect is an error: a flit to the owner, a flit that overtakes
an older update to its destination, a second flit of one tracker to one
socket, and an acknowledgment for a free tracker or from a socket that was not
sent the update. The model checks the following.

- Ownership: at most one owner, and an owned line has no write in the engine
  and no entry.
- Sharers: a valid entry names every socket that holds a copy.
- Data: once every write has completed, every copy holds the data of the last
  write.
- Order: flits reach each socket in decision order, and a tracker completes
  only after the older trackers of its line.
- Deadlock: once the sockets stop, every state drains to idle.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model runs L1 to W8 cycle by cycle with the port heads, the
alternation, the tracker table with tail bits and predecessor pointers, the L5
match, the L6 correction, the set interlock, the bank write slot and
single-ported banks, and no other stall or bypass. A reference cache takes each
ownership operation at its decision. The model checks the following.

- No bank is read and written in one cycle.
- Every decision reads a row equal to the reference cache at that moment.
- A write is chained behind exactly the youngest older tracker of its line,
  and a tracker completes only after the older trackers of its line.
- An ownership operation is answered ``CONFLICT`` when a write decided before
  it holds its line or was waiting in the inbound port when it was taken, and
  only when some write of its line is outstanding.
- Deadlock: every burst drains to idle.

Decisions made to write the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Data is kept as the number of writes accepted since, so that states do not
  differ by data values. Ages saturate at 3, above any write still
  outstanding.
- The home agent accepts a write to the line only while no ``OWN`` of it is
  outstanding, and sends an ``OWN`` only when no other request of the line is
  outstanding. It sets ``sole`` only when no other socket holds the line or
  has a ``SHARE`` of it outstanding. It takes each response in the step in
  which the engine sends it, and the copy granted after a ``SHARE`` is
  installed then. After ``CONFLICT`` it may ask again. It does not repeat an
  ``EVICT`` answered ``CONFLICT``, which leaves a bit that makes later pushes
  reach a socket without a copy.
- A socket that holds the line overwrites its copy with every flit, and a
  socket without a copy drops the flit. Both acknowledge.
- A flit to several destinations is modelled as one send to each, which the
  independent channels make equivalent.
- In the pipeline model a tracker leaves the chain and is freed in one step,
  which stands for entering the completion queue and having its word taken.
  Acknowledgments and egress are left to that step's free timing.
- The fixed operations of the pipeline model are ``OWN``, ``SHARE`` with
  ``sole`` for socket 0, ``SHARE`` for socket 1 and ``EVICT`` for socket 0,
  on a sharer vector of two sockets.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The first versions ran past five minutes and were cut down. The message model
has one entry in the inbound buffer instead of three, so at most three writes
are outstanding. The pipeline model starts every burst from reset, so it sees
only the cache contents that four requests can build, and it has one way per
set, so the allocation order, the round-robin pointer and the rewrite of
untouched ways are not checked. Neither model has the skid buffers, credits,
generation bits, resets, the sweep, SEC-DED beyond an uncorrectable word or
entry, the register ring, or more than one line in the message model. These
are left to the testbench.

Findings
~~~~~~~~

Both models pass. Writing and running them settled the following.

- The set interlock needs to cover an ownership operation only in L2 to L5,
  because the bank write slot holds the bank while it is at L6 and a request
  taken afterwards reads after W8. The first plan held it until W8.
- A write also waits at L1 for a free tracker, which the first plan did not
  list among the holds.
- An ownership operation compares only against writes accepted before it was
  taken at L1. A write accepted later can be decided after it, which is safe
  because the home agent holds writes while an ``OWN`` is outstanding.
- A predecessor pointer must be dropped when its tracker leaves the chain even
  in the cycle in which the successor is decided. Otherwise the pointer can
  name an entry that a younger write of the line takes again, and the
  successor then waits for a younger tracker.
- ``sole`` must count an outstanding ``SHARE`` as a sharer. Otherwise two
  ``SHARE`` requests that both carry it leave the first socket out of the
  vector.
- Two acknowledgments for one tracker in one cycle must both be counted, or
  the tracker never completes.

Planted faults
~~~~~~~~~~~~~~

Each fault is selected by the constant ``FAULT`` at the top of its model, and
``make model-faults`` finds all twelve in 83 s. The counterexamples below are
the shortest ones, from runs on one thread. With four threads the checker may
report another counterexample of the same fault first. For
``NO_PREVIOUS_DECISION`` that is an ``OWN`` one cycle behind a write of its
line, answered ``CLEAR``. Each counterexample is a case of the testbench run
named in the last column.

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Counterexample
     - Run
   * - Messages, ``WRITER_WHILE_PENDING``
     - S1 writes X, which is pushed to S0. S0 writes Y, and the entry is lost.
       X reaches S0 and is acknowledged, and then Y is decided as a miss and
       not pushed to S0, which keeps X (14 steps).
     - ``sameline``
   * - Messages, ``WRITER_WITH_REMOTE_ONLY``
     - S1 writes X, which is pushed to S0 and S1, and then writes Y. The entry
       is lost and Y misses without a push. X reaches S1 after Y and stays
       (16 steps).
     - ``sameline``
   * - Messages, ``SHARE_ALLOCATES``
     - S1 shares with ``sole`` and S0 asks to share. The entry is lost, and
       the ``SHARE`` of S0 allocates an entry without S1 (5 steps).
     - ``ownership``
   * - Messages, ``CONFLICT_TRACKERS_ONLY``
     - S1 holds the line and writes it. Before the write is decided, an
       ``OWN`` for S2 is answered ``CLEAR`` with the write still in the
       inbound buffer (5 steps).
     - ``ownership``
   * - Messages, ``WRITER_NEVER``
     - As for ``WRITER_WHILE_PENDING``, with the writer never a destination
       (14 steps).
     - ``sameline``
   * - Messages, ``SOLE_FROM_COPIES``
     - The ``SHARE`` requests for S1 and S0 both carry ``sole``, and the
       second sets the vector to S0 alone (4 steps).
     - ``ownership``
   * - Messages, ``ONE_ACKNOWLEDGMENT_PER_CYCLE``
     - Both acknowledgments of a tracker arrive in one cycle and one is
       counted, so the tracker never completes (deadlock, 13 steps).
     - ``random``
   * - Pipeline, ``NO_BANK_SLOT``
     - An ``OWN`` to bank 0 set 0 is taken at L1 in cycle c and holds a write
       to the same set until it leaves L5. The write is taken in cycle c + 5,
       while the ``OWN`` is at L6, and reads bank 0 in cycle c + 7, when the
       ``OWN`` writes it.
     - ``ownership``
   * - Pipeline, ``NO_SET_INTERLOCK``
     - A ``SHARE`` with ``sole`` is taken in cycle c and a write to another
       line of the same set in cycle c + 1. The write reads the row in cycle
       c + 3, four cycles before the ``SHARE`` writes it, and is decided on
       the old row.
     - ``ownership``
   * - Pipeline, ``NO_PREVIOUS_DECISION``
     - Two writes to one line are taken in consecutive cycles. The first is
       decided in the cycle of the second's L5 match and is missing from it,
       so the second is not chained.
     - ``sameline``
   * - Pipeline, ``NO_FREED_CORRECTION``
     - Two writes to one line are taken in consecutive cycles, and a third
       waits.
       The first completes in the second's decision cycle, and the second is
       chained behind the freed entry, which the waiting write takes next.
     - ``sameline``
   * - Pipeline, ``NO_RELEASE_OF_SUCCESSOR``
     - Two writes to one line. The first completes, and the second keeps its
       pointer and never completes (deadlock after 11 cycles).
     - ``sameline``
