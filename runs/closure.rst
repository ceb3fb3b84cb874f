Closure in the frozen outline
=============================

The layout of commit ddd800f was signed off in the first full pass. This record
covers the changes that close ``wue`` in the frozen outline against the limits
that now carry the outline as a goal, and the findings of a reading of that
pass's documents, constraints, flow scripts and records. The RTL did not change.

The layout of commit ba12c41 was rebuilt from synthesis by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit (49 minutes). The
whole sign-off run gave SIGNOFF FAIL on one item, and every own check passed
(runs/signoff/make_signoff_ba12c41.txt)::

    FAIL  sdc          20 of 21 items passed, 2515 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 44 more: no [[timing.port]]
            gives output_ns (the SDC has [0, 0.282] ns against the mean clock arrival at SS); scan_out[47]: ...
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL wue (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The miss came from the scan output change below (C-3). The sign-off
configuration now gives the scan outputs a functional budget, and ``signoff run
--only sdc`` on the same layout (the local build, whose final DEF has the same
checksum as the clean checkout's) then passed 21 of 21 items. The whole run on
the final commit is recorded in runs/release_1.0.rst.

Outline goal
------------

The limits now hold the die area between 46,199 and 46,201 um2. Sign-off's
goals check read 46,200.375 um2 (175.50 by 263.25 um) and passed, together with
both throughput goals.

C-1 Outline as a fixed input
----------------------------

The floorplan stage derived the die from the synthesized cell area on every
run, so a later netlist would have moved the frozen outline. The die (175.50 by
263.25 um) and the core margin (2.16 um) are now fixed in flow/floorplan.tcl,
which reports the starting utilization against them (0.528 for the frozen
netlist), and the derivation stays in doc/plan.rst. The floorplan check holds
the DEF's die and the rows' extent to both frozen rectangles within 1 nm. It
passed on the final DEF of the clean run and rejects the bad floorplan case
(``make check-floorplan-bad``)::

    FAIL outline: die is (0.000, 0.000, 100.000, 120.000) um, not the frozen (0.00, 0.00, 175.50, 263.25)
    FAIL outline: core is (2.160, 2.160, 97.200, 117.840) um, not the frozen (2.16, 2.16, 173.34, 261.09)

C-2 Hold in scan shift and the size of the ECO's hold repair
-------------------------------------------------------------

The ECO stage timed the functional constraints alone, so the thinnest margin of
the design, shift hold at FF on ``scan_in[43]`` (+1.4 ps), was never repaired.
The stage now reads both modes and times four scenes, ``func`` and ``shift`` at
SS and FF, and repairs to its 8 ps hold and 10 ps setup margin in each.

Its hold repair on the layout of ddd800f had reported 7 ends under the margin
and added 2,160 buffers. Counted by the end that each buffer drives, against the
hold slack that the end had before the repair (functional constraints, SS and
FF):

.. list-table::
   :header-rows: 1

   * - Cause
     - Ends
     - Buffers by end pin
   * - Under the 8 ps margin
     - 2
     - 2 at ``D`` in ingress
   * - Padding of ends with 8 to 40 ps of hold slack
     - 2,114
     - 1,483 at scan data (``SI``): tracker 525, ingress 468, lookup 436,
       egress 53; 520 at ``D``: ingress 423, lookup 54, tracker 39, egress 1;
       124 at macro data pins (bank ``wd_in`` 101, staging ``wdata_in`` 21 and
       ``raddr_in`` 2)
   * - Buffers that drive gates rather than ends
     - 144
     - input buffers and logic gates ahead of ends that were not traced further

The repair pads ends that already meet the margin narrowly. A trial of the
four-scene repair on the routed database of ddd800f added 2,164 buffers with
that padding and 12 without it, both leaving at least 8.6 ps in every scene. The
stage therefore repairs only the ends under the margin (tools/README.rst). It
also lifts the case analysis on the scan ports while reading slew, because both
modes hold ``scan_en`` constant and no repair since the clock tree had seen its
tree. The first local run of the new flow showed 35 ``SE`` pins at 333 ps
against the 320 ps limit at SS behind one buffer of that tree, which the stage
now reads and repairs at 280 ps.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - ddd800f (before)
     - ba12c41 (after)
   * - Scenes timed
     - ``func`` at SS and FF
     - ``func`` and ``shift`` at SS and FF
   * - Worst hold before the round, flow's extraction
     - +4.5 ps (``func`` FF)
     - +8.0 ps ``func`` FF, +2.1 ps ``shift`` FF
   * - Worst hold after the round, flow's extraction
     - +11.4 ps
     - +8.4 ps in both modes at FF
   * - Hold buffers added, cells resized
     - 2,160 and 20
     - 6 and 0
   * - Slew buffers added (scan enable tree)
     - 0
     - 1
   * - Nets rerouted
     - 4,266
     - 14
   * - Placed cells, cell area
     - 78,185, 12,561 um2
     - 75,816, 12,356 um2

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - 5ecf368 (layout ddd800f)
     - ba12c41
   * - Setup ``func``, SS / TT / FF
     - +62.2 / +224.7 / +288.6 ps
     - +94.7 / +241.5 / +296.3 ps
   * - Hold ``func``, SS / TT / FF
     - +27.6 / +18.3 / +11.3 ps
     - +27.9 / +16.8 / +7.5 ps
   * - Setup ``shift``, SS / TT / FF
     - +6.42 / +6.60 / +6.70 ns
     - +6.45 / +6.62 / +6.71 ns
   * - Hold ``shift``, SS / TT / FF
     - +15.0 / +8.7 / +1.4 ps
     - +22.3 / +16.4 / +7.5 ps

The shift hold margin at FF rose from +1.4 to +7.5 ps. The functional hold
margin at FF fell from +11.3 to +7.5 ps, since the padding no longer lifts the
ends above the margin. Sign-off reads the worst hold end 0.9 ps below the flow's
own extraction.

C-3 Scan outputs in functional mode
-----------------------------------

constraints/func.sdc set output delays on ``scan_out[*]`` and then made the same
ports false paths, so the delays were dead. The false path is gone: the scan
outputs follow the last flop of each chain in functional mode too, and are
timed at the tester's 30% share (282 ps, and 1.2 ns for ``scan_out[47]`` on
``ring_clk``), which needs no proof that no one reads them. Sign-off's sdc
check requires a budget for every timed port, so signoff/wue.toml gives these
ports that share in ``func``. The scan inputs keep their case analysis in
functional mode, because they reach only the scan data pins of the chains' first
flops, which capture nothing while ``scan_en`` is low, and the constraints file
now says so. The worst functional setup slack to a scan output is +216.2 ps at
SS (``scan_out[2]``).

C-4 Macro power
---------------

The README gave 125.1 mW for the macros, where the specification's figures add
to 78 mW. Sign-off's power check takes each macro's power from its Liberty model
at the workload's activity, and then adds ``power.macro_mw`` of the limits to
every instance (``signoff help layout``, section power). From the check's
instance table of the clean run:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 8 bank macros
     - 10 staging macros
     - Total
   * - Liberty: internal, switching, leakage
     - 14.71, 0.18, 1.03
     - 29.50, 0.38, 1.29
     - 47.10
   * - Specification's figure, added per instance
     - 48.00
     - 30.00
     - 78.00
   * - Sign-off macro power
     - 63.93
     - 61.17
     - 125.10

The Liberty models charge 1.345 pJ at every edge of a macro's clock pin and give
no access energy, so their share follows the macros' gated clocks. The IR check
draws the same 146.0 mW, so the drop of 1.50% on ``VDD`` and 1.71% on ``VSS``
counts the macros twice and is pessimistic. With the specification's 78 mW
alone the block would draw 68% of that power, and by scaling (not a run) the
drop would be about 0.7 to 1.0% and 0.8 to 1.2%. The measurement note gives the
parts by macro.

C-5 Worst paths
---------------

``make worst-paths`` prints the worst setup path of each mode at SS and the
worst hold path of each mode at FF from the sign-off run's reports. From the
clean run of ba12c41, as the script now prints them (the run itself printed the hold
paths without their capture clock, which the script then missed at a macro pin)::

    func SS setup: slack +94.7 ps, u_ingress.in_rd[1]$_DFFE_PP_ to u_ingress.stg_wr_word[301]$_DFF_P_/D
      launch clock at 285.0 ps, capture clock at 1181.4 ps; data path 759.3 ps through 15 cells, largest
      step 93.2 ps at _095323_/Y (OA332x1_ASAP7_75t_R)
    func FF hold: slack +7.5 ps, u_lookup.g_bank[0].u_bank.l7_row[2][38]$_DFF_P_ to
      u_lookup.g_bank[0].u_bank.g_macro[1].u_sram.u_macro/wd_in[38]
      launch clock at 154.2 ps, capture clock at 184.7 ps; data path 88.8 ps through 3 cells, largest
      step 57.3 ps at u_lookup.g_bank[0].u_bank.l7_row[2][38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      clock uncertainty +8.0 ps, clock reconvergence pessimism -7.2 ps, library hold time +50.0 ps
    shift SS setup: slack +6452.8 ps, ring_in[7] to u_ring.ring_out[0]$_DFF_P_/D
      data path 3461.1 ps through 12 cells
    shift FF hold: slack +7.5 ps, the same path as func FF hold

The functional setup path runs from the ingress buffer's read pointer through
its entry select into the staging write word. Logic dominates (759 ps in 15
cells), and the capture register's clock arrives 45 ps before the launch
register's. Were margin needed here, the capture registers' leaf would be
delayed first, before any logic change: their hold at ``D`` and ``SI`` is
37.9 ps or more at FF, so about 30 ps of delay would fit.

The hold path at FF is a bank macro's write data pin. The macro's typical-only
view asks 50 ps of hold at every corner. The data path of 89 ps, most of
it the flop's clock to output, reaches the pin 58 ps after the capture
clock, which itself arrives 31 ps after the launch clock. Shift mode shows the
same path, because hold does not depend on the period. A hold margin of 10 ps on macro data pins
in the ECO stage would lift it, at the cost of a few delay cells each. The
shift setup path, from the ring input through the ring node's next-state
logic, has 6.45 ns in hand at the 10 ns shift clock and needs nothing.

Not checked here
----------------

The macros have typical timing views and estimated power, so every path and
figure that touches them is an estimate. The ECO stage's timing uses the flow's
extraction, which reads hold up to 0.9 ps better than sign-off's at the worst
end.
