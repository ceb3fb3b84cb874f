First full pass
===============

The frozen RTL was taken from synthesis to GDS with ``make final`` and judged by
the whole sign-off run in both modes, ``func`` and ``shift``, at SS, TT and FF.
Three whole runs were made. The first read the layout of the first routed pass
(runs/first_route.rst) and showed every class of violation. The second read the
layout of commit ddd800f, which carries the fixes below.

First whole run
---------------

The first run read a layout placed before the outbound destination mask got its
reset, so its equivalence and RTL checks failed on 56 registers of the egress
port (``out_dest_mask``, ``out_header``), which is a stale layout and not a
fault of the flow. The whole flow was rebuilt from synthesis for the second run.
The other findings of the first run, and their fixes, were these.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause
     - Fix
   * - drc
     - 46 markers of M7.W.2 (M7 at most 640 nm wide across its direction)
     - M6 and M8 straps both run east to west, and the via stacks between them
       left M7 plates 171 um long
     - M7 straps at a pitch of 10.8 um join M6 and M8 (flow/pdn.tcl)
   * - clocks
     - clock slew 68.2 ps at TT (limit 60) on 28 of 17,993 register clock pins
     - a bank macro's clock pin was hung straight onto a leaf of its register
       tree, and slowed that leaf's edges; the northern macros' pins were
       92 to 105 um from their registers
     - the northern banks are flipped to face their control pins to the centre
       band, and each macro clock pin gets a buffer of its own fed from the net
       ahead of the leaf (flow/floorplan.tcl, flow/cts.tcl)
   * - crossings
     - 131 crossings with no entry
     - the ring handshake, its held data and the resets were not listed, and
       scan output 47 was timed on the core clock
     - five ``[[crossing]]`` entries; scan output 47 counts from the ring clock
       in functional mode
   * - structure
     - 19 constant outputs, 23 unread inputs
     - reserved bits of the completion, ownership and acknowledgment words
     - listed under ``[[allow]]``, and the reserved bits are now stated in the
       interface
   * - record
     - no runs/signoff.csv
     - first whole run
     - the second run was made with ``--record``

Clock slew at TT on each layout, from a probe of every register, gate and macro
clock pin of the final database with the SPEF of the finishing stage. The probe
was not kept; ``make check-clocks`` now reports the same pins and the tree's
own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst clock pin at TT
     - Worst register clock pin at TT
   * - Grid fixed, banks unflipped
     - 159.2 ps (bank 3 macro)
     - 58.7 ps (bank 3 ``l3_tag``)
   * - Banks flipped, macros on leaves
     - 61.9 ps (bank 1 ``l3_tag``)
     - 61.9 ps
   * - Banks flipped, macros on own buffers (ddd800f)
     - 48.5 ps (inbound leaf gate)
     - below 48.5 ps

Flipping the northern banks also gained 23 ps of setup slack at the tree stage
(+2.3 ps before, +25.2 ps after), as the macro clock arrived 170 ps late before.

The ECO stage
-------------

The ECO stage (flow/eco.tcl) extracts the routed database, and if any corner is
within 10 ps of setup or 8 ps of hold it repairs timing with only new and
changed cells free to move, removes the wires of the nets on those cells and
routes them again. On ddd800f it found 7 hold endpoints under the margin at FF
and added 2,160 small buffers (0.6% of the cell area), with 0 router violations
afterwards.

.. list-table::
   :header-rows: 1

   * - Point (flow's own timing, ddd800f)
     - Setup SS (ps)
     - Hold (ps)
   * - After the tree and repair
     - +33.8
     - +5.8
   * - Global route, before repair
     - -16.7
     - -13.3
   * - Global route, after repair
     - +32.8
     - +11.7
   * - Routed and extracted, before the ECO
     - +52.0
     - +4.5
   * - After the ECO
     - +52.0
     - +11.4

Second whole run
----------------

The second run (``signoff run signoff/wue.toml --record``, layout of commit
ddd800f, 45 minutes on 8 cores) passed every check that applies. Its verdict was
SIGNOFF FAIL only because the open rows of signoff/pending written before it
named checks that then passed, and such a row must be removed. Those rows were
removed after this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Result
   * - Setup
     - slack
     - func: +62.2 ps SS, +224.7 ps TT, +288.6 ps FF; shift: +6.42 ns SS
   * - Hold
     - slack
     - func: +27.6 ps SS, +18.3 ps TT, +11.3 ps FF; shift: +15.0 ps SS,
       +8.7 ps TT, +1.4 ps FF (``scan_in[43]`` to its first flop)
   * - Slew, capacitance, fanout
     - electrical
     - 0 pins over at every corner; fanout is limited by neither Liberty nor
       the constraints
   * - Clocks
     - clocks
     - clock slew 27.7 ps at TT (limit 60), port-register skew 11.0 ps (limit
       47.05), insertion 263 ps at SS, skew 23.4 ps
   * - Routing
     - routing
     - 0 router violations, 0 opens, 0 shorts, nothing above M7
   * - Antenna
     - antenna
     - not applicable, the kit has no antenna rules
   * - DRC
     - drc
     - 0 markers in judged rules on 98 of 486 windows; 47,781 markers in 13
       rules that stock blocks break too
   * - LVS
     - lvs
     - pass (metal and vias traced to the cells' pins; the kit has no LVS deck)
   * - Power grid
     - grid
     - pass
   * - IR drop
     - ir
     - 1.50% on VDD, 1.71% on VSS (limit 3%), fed over the 16 M9 pin shapes
       of each net
   * - Power
     - power
     - 146.2 mW on the sustained window at TT, of which 125.1 mW is the
       macros' estimate
   * - Crossings
     - crossings
     - 130 crossings, all under a listed scheme
   * - Equivalence
     - equiv
     - final netlist equal to the synthesized one (outputs, registers, clocks,
       resets, macro inputs)
   * - RTL
     - rtl
     - final netlist equal to the RTL; 1,707 of 57,312 compare points rest on
       20,000 random cycles rather than a proof
   * - Gate simulation
     - gatesim
     - every run passes on the synthesized and the final netlist from three
       random starts and from all ones
   * - Coverage
     - coverage
     - lines 99.55%, branches 99.01%
   * - Mutants
     - mutants
     - 29 of 30 and 20 of 20 in control logic; survivor 25 is listed in
       runs/mutants.rst

``make signoff`` on a clean checkout of commit 5ecf368 then rebuilt the same
layout from synthesis (the flow's own slacks matched to the tenth of a
picosecond) and ran the whole sign-off and the project's own checks in 45
minutes: SIGNOFF PASS, 29 checks passed and 5 not applicable, with every figure
within 2% of runs/signoff.csv (runs/signoff/make_signoff_5ecf368.txt).

The project's own checks on the same layout all passed. The clock report was
added after that run (commit 8dae555) and was run on the same layout in the
working build, not by ``make signoff`` of 5ecf368:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets on the final DEF
     - die 175.50 x 263.25 um, starting utilization 0.528, 48 chains of 66 to
       382 flops, 78,185 cells, SLVT 2.3%
   * - Scan shift through every chain of the final netlist
     - PASS, 48 chains, 478 shift cycles
   * - Four-state reset simulation
     - PASS, 600 core and 140 ring cycles, 0 unknown samples
   * - Lookup and staging read latency
     - 6 cycles taken at once, 6 from the grant, 64 with waits in the workload
       (24 in the random run), staging read 1 cycle
   * - Idle ratio
     - 7.8% (1.603 mW idle against 20.433 mW sustained, standard cells at TT)
   * - Insertion delay, skew and clock slew (``make check-clocks``)
     - ``clk`` reaches its 17,927 registers in 271.0 to 299.4 ps at SS (skew
       28.4 ps), 204.0 to 225.4 ps at TT and 165.4 to 187.0 ps at FF;
       ``ring_clk`` in 114.0 to 118.7 ps at SS; worst register or macro clock
       slew 27.8 ps at TT; worst pin inside the tree 74.7 ps at SS (a leaf
       buffer's input behind a clock gate)

Weaknesses found in this pass: the hold slack of the scan inputs in shift mode
at FF is +1.4 ps, the thinnest margin of the block. Four branches are not
covered and are out of reach through the ports: the out-of-range arm of the
tracker's header read (``rtl/wue_tracker.sv`` lines 716 to 723, since the index
is always a live tracker), and in the ring node the idle state without a take
(line 152, reachable only with ``scan_en`` high) and the arm state with the
acknowledgment still high (line 164, since the core drops it within about three
ring cycles and the node needs seven to return). The clock gates are not nested
(doc/plan.rst, Clock gating and idle).

Not checked here: the timing models were read back only by the project's own
check (``check_liberty.tcl``), not used at a top. The macros have typical timing
views and estimated power only, so every figure that touches them is an
estimate. The constraints set no clock slew limit, so the clock report holds the
register and macro clock pins to the kit's 60 ps at TT and the pins inside the
tree to Liberty's 320 ps.
