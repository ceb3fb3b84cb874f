Trial netlist placed at 60 trackers
===================================

The first synthesis of the complete RTL was taken through the floorplan, the
power grid, the scan swap, global placement, scan stitching and detailed
placement at the real clock, with ``make place`` on commit 3b13100, and again
on commit a670f80 after the outbound mask gained its reset.

On a670f80 synthesis gave 63,029 cells, 17,993 of them flip-flops, in 9,818
um2 of cells beside the macros (13,577 um2 in their outlines). The outline of
175.50 by 263.25 um holds them at 52.8% of the core. After placement and repair
the cells and macros fill 57.6% of the core, and the worst setup slack at SS
with ideal clocks is +74.1 ps with no failing endpoint. On 3b13100 it was
+49.8 ps, with the path below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, SS, ideal clocks
     - +74.1 ps (a670f80), +49.8 ps (3b13100)
   * - Total negative slack
     - 0
   * - Global placement overflow
     - 0.099
   * - Scan chains
     - 47 of 382 flops on ``clk``, 1 of 66 on ``ring_clk``
   * - SLVT share of placed cells
     - 4.2%

On 3b13100 the worst path ran from the acknowledgment slot register in the tracker to
the dropped-acknowledgment count, through the generation and pending-mask
tests of both slots (830 ps of 880 ps):

.. code-block:: text

   Startpoint: u_tracker.ack0_fields[8]$_DFF_P_
   Endpoint: u_tracker.ev_dropped_acks[0]$_DFF_P_
                                830.5   data arrival time
                                880.3   data required time
                                 49.8   slack (MET)

On a670f80 the worst path runs from the L1 valid register in ingress to the
tracker's allocation index, and the next ones are the inbound skid read into the
SEC-DED syndrome and the L5 to L6 row rebuild in the banks. None of them needs an RTL change at this stage.
Hold was not timed, since the clock tree is not built. The slack leaves about
50 ps for the clock tree's skew, which the next pass must hold.

Two earlier syntheses decided the RTL's register budget. The first complete
RTL placed 18,961 flops on the core clock, more than the 47 chains of 400 that
the scan plan leaves after the ring clock's chain, and stitching stopped. The
staging buffer then dropped its own write and read registers, since ingress
drives the macros from its registers and egress can take the macro outputs
straight into the outbound port register, which saved 1,280 flops.
