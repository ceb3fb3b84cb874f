Release 3.0, working runs
=========================

Release 3.0 is the standard grade laid out anew in the compact outline
(doc/plan.rst, Compact derivative). The layout flow from synthesis to GDS takes
about two minutes on this machine and a whole sign-off run about half an hour,
so each working run below is the whole flow, followed by the checks named. The
release run has a record of its own (runs/release_3.0.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - What ran
     - Finding and fix
   * - C1
     - before c5d4346
     - The first layout: the plan's floorplan and the fast grade's tree and
       spare cells, through GDS (``make final GRADE=compact``).
     - Global placement met every region's expected density (band 0.54, the
       ingress strip 0.30 and 0.60, the egress strip 0.52). The global router
       left 43 edges over capacity, 31 after its repair, all over the western
       staging column and the gap before it, and the detailed router ended
       with 0 violations. In the flow's timing setup was +38.0 ps at the slow
       corner and hold +8.8 ps at the fast. ``check-spares`` at 26 um failed:
       the core's west edge at (2.16, 67.16) was 32.2 um from the nearest
       group, since the even share of the lattice kept one group in the
       ingress strip beside bank 0. Fix: the spare fill step for the
       derivative (``spare_fill_reach``, 23 um).
   * - C2
     - c5d4346
     - The same with the fill step, then ``make signoff-compact`` without
       ``--record``, 33 min.
     - 109 spare groups, the farthest core point 17.6 um from one. SIGNOFF
       FAIL with 29 passed and only the record check failed, since
       runs/signoff.csv had no row for the configuration: setup +37.7 ps at
       SS, hold +6.0 ps (func) and +3.3 ps (shift) at FF, 134.86 mW, drop
       1.56%. Every own check passed, but ``make idle-ratio`` measured 5.5%
       of the sustained standard-cell power, over the 5% target (the script's
       own limit is the specification's 15%). In idle the clock network drew
       0.945 mW, of which 0.125 mW was leakage: the tree's free part held 65
       SLVT buffers and 1,670 um of wire, against 49 LVT buffers in release
       1.3. Fix: the standard grade's LVT tree (3d1197f).
   * - C3
     - 3d1197f
     - The same with the standard grade's tree, ``make idle-ratio
       check-clocks``, then ``make signoff-compact SIGNOFF_FLAGS=--record``.
     - The free part holds 41 LVT buffers and the idle ratio is 3.7%. In the
       flow's timing setup is +40.6 ps and hold +8.4 ps; insertion at SS is
       329 to 354 ps. The global router leaves 41 edges over capacity after
       its repair, all over the western staging column (release 1.1's layout
       left 39), and the detailed router 0 violations.
