Release 1.2
===========

Release 1.2 of ``wue`` is commit 311be53. It defines every read past a table's
end as zero (doc/plan.rst, Reads past a table's end) and takes the change into
the routed layout of release 1.1 (commit d904bcc) by a functional ECO
(doc/plan.rst, Functional ECO): the start is 1.1's routed database rebuilt from
start/rtl and checked against 1.1's final DEF, the patch is found by
scripts/eco_patch.py against a synthesis of the 1.2 RTL, and
flow/functional_eco.tcl places, repairs and routes only the patch. A new layout
of the 1.2 RTL from synthesis is not the 1.2 layout. The RTL change is commit
02aedcf, which names the 1.1 records as its reason.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
311be53, next to a copy of the lock, on 8 cores. It took 90 min 28 s. It rebuilt
release 1.1 from start/rtl (the final DEF and netlist matched 1.1's
checksums), synthesized the 1.2 RTL, found the patch, ran the ECO stage, wrote
the views, ran the whole sign-off in both modes at SS, TT and FF, and then ran
every own check. ``make signoff`` exited with status 0. The excerpt is
runs/signoff/make_signoff_311be53.txt (scripts/signoff_excerpt.sh).

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  frozen       6 of 6 items passed, 537 s
    PASS  slack        36 of 36 items passed, 859 s
    PASS  equiv        6 of 6 items passed, 1025 s
    PASS  rtl          7 of 7 items passed, 2496 s
            note: not a full proof: 1688 of 57322 compare points rest on 20000 random cycles (u_ingress.granted_corrected[0], ...)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue: 31 passed; not applicable: antenna, levels, faults

signoff/pending holds no row. The final DEF (454d0022…) and netlist are those of
the working build that renewed runs/signoff.csv with ``--record``, and every
figure of the two sign-off runs is the same but the RTL simulation's time.

Own checks in the release run, all passing: the ECO's two proofs (the 1.2
synthesis against the RTL, and the final netlist against the synthesis with
registers paired by name, both equivalent) and their bad case (the 1.1 final
netlist against the 1.2 synthesis, not equivalent with exit status 1 and 822
points apart); floorplan and SLVT (2.2% of 76,058 cells); scan (48 chains of 66
to 382 flops, every chain shifting); the four-state reset; latency; clock
gating (30,462 accesses and as many edges, 0 misses); idle ratio (3.9%) and
bank macro power (4.012 mW); clock insertion and skew; the abstract; port
timing against sign-off (within 0.0068 ps); and both timing models, each of
their 3,132 figures inside its port's window.

Frozen figures
--------------

Sign-off's frozen check compares the final layout with the rebuilt start
(``build/start/final/wue.def``, release 1.1's DEF, bf4b7d91…), keeping ports,
pins, pin order, outline, placement and clock tree, with no ``except`` entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Release 1.2
   * - cells_added
     - about 1,300 to 1,400
     - 1,256
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - about 2,500
     - 3,254

The 1,256 added cells are the patch's 1,236 (8 for the in-range flags, 715 read
gates and 513 cells copied from the 1.2 synthesis) and 20 buffers of the
electrical repair; the repair round after routing resized 109 patch cells and
added none. The electrical repair needed fewer buffers than the estimate
allowed for. The stage rerouted 3,024 touched nets, those whose pins differ
from the start: the patch's own 1,256 output nets, the start nets whose loads
moved or that gained loads of the patch, and the nets of the repair. Sign-off
counts 3,254, since detailed routing also moved wires of 230 neighbouring nets,
as the plan allows (review row R5-5). The plan's estimate of the nets was
written from the patch script's figures before the stage ran, and fell short
by about a fifth. The
abstract and the pin order written from the ECO's layout equal 1.1's byte for
byte.

Release 1.1 against release 1.2
-------------------------------

Figures of release 1.1 are from its release run (commit d904bcc,
runs/release_1.1.rst); those of 1.2 from the release run of 311be53.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Standard cells after synthesis
     - 63,037
     - 63,186 (the 1.2 synthesis, the ECO's reference)
   * - Placed cells, fill and taps left out
     - 74,802
     - 76,058
   * - Cell area
     - 12,299.8 um2
     - 12,427.5 um2
   * - Utilization
     - 59.06%
     - 59.34%
   * - Wire length
     - 694,545 um
     - 702,000 um
   * - Power at TT, sustained workload (goal at most 136 mW)
     - 134.09 mW
     - 134.28 mW
   * - Standard cells' part of it
     - 20.92 mW
     - 21.12 mW
   * - Macros' Liberty part (goal at most 37.2 mW)
     - 35.16 mW
     - 35.16 mW
   * - IR drop, worst rail
     - 1.70%
     - 1.70%
   * - Setup, ``func``, SS / TT / FF
     - +69.7 / +217.9 / +276.4 ps
     - +19.1 / +214.9 / +277.3 ps
   * - Hold, ``func``, SS / TT / FF
     - +23.9 / +15.9 / +8.0 ps
     - +23.9 / +15.9 / +8.0 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6.312 / +6.534 / +6.658 ns
     - +6.313 / +6.534 / +6.658 ns
   * - Hold, ``shift``, SS / TT / FF
     - +23.4 / +15.9 / +8.0 ps
     - +22.1 / +15.9 / +8.0 ps
   * - Clock skew, ``clk`` (sign-off's figure)
     - 37.8 ps
     - 37.9 ps
   * - Port-register skew, TT
     - 26.8 ps
     - 26.8 ps
   * - Coverage, lines / branches
     - 99.55% / 99.01%
     - 99.57% / 97.14%
   * - Mutants, all / control logic
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Sign-off's RTL check, compare points on random cycles
     - 1,697 of 57,322
     - 1,688 of 57,322
   * - Run time of ``make signoff SIGNOFF_FLAGS=--release``, 8 cores
     - 92 min 33 s
     - 90 min 28 s

The hold slack at FF is 8.004 ps in 1.2 against 8.025 ps in 1.1, at the same
tracker entry's scan input; the shift hold at SS moved from +23.4 to +22.1 ps.
Sign-off's RTL check still names ``u_ingress.granted_corrected`` first among
the points that it leaves to random cycles. The reads past an end no longer
give unknowns (the project's strict proofs of the 1.2 RTL, in CI and on the
final netlist, let no unknown take any value and pass), so the points that
remain are what sign-off's own prover leaves to its random cycles; why it
leaves these was not looked into beyond its note.


Worst setup paths at SS, before and after
-----------------------------------------

Each of 1.2's ten worst setup paths at SS passes nets that the patch touched,
and so does each of 1.1's ten worst whose endpoint is among 1.2's forty worst
(down to +29.9 ps). The remaining one, the tracker path from
``u_ingress.l1_idx[0]`` (+72.2 ps in 1.1), is not among them. The table comes from ``scripts/worst_setup.tcl`` (OpenSTA with sign-off's SS
libraries and parasitics of each layout and the functional constraints, the
forty worst endpoints of the ``clk`` group) and
``scripts/paths_before_after.py``, which counts the touched nets on each path
of 1.2 from the start's and the final netlists. The worst slack of each run
agrees with sign-off's (+69.7 and +19.1 ps).

.. list-table::
   :header-rows: 1

   * - Startpoint (after, or before where not among the after list)
     - Endpoint
     - Slack 1.1 (ps)
     - Slack 1.2 (ps)
     - Touched nets on the 1.2 path
     - Of them on a new cell
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[439]``
     - +69.7
     - +21.7
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[370]``
     - +71.4
     - +19.1
     - 4
     - 4
   * - ``u_ingress.l1_idx[0]``
     - ``u_tracker.alloc_idx_q[1]``
     - +72.2
     - not among the listed
     - 
     - 
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[400]``
     - +73.3
     - +25.0
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[435]``
     - +74.1
     - +26.1
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[410]``
     - +75.8
     - +29.1
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[404]``
     - +76.3
     - +29.1
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[402]``
     - +76.3
     - +28.4
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.l1_data_error``
     - +76.8
     - +19.3
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[406]``
     - +76.8
     - +28.6
     - 5
     - 5
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[119]``
     - not among the listed
     - +20.4
     - 6
     - 6
   * - ``u_ingress.g_own_entry[0].entry_request[9]``
     - ``u_tracker.alloc_onehot_q[7]``
     - not among the listed
     - +24.5
     - 9
     - 9
   * - ``u_ingress.g_own_entry[0].entry_request[9]``
     - ``u_tracker.alloc_onehot_q[50]``
     - not among the listed
     - +25.6
     - 9
     - 9
   * - ``u_ingress.g_own_entry[0].entry_request[9]``
     - ``u_tracker.alloc_onehot_q[28]``
     - not among the listed
     - +26.4
     - 9
     - 9
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[334]``
     - +81.1
     - +26.9
     - 7
     - 7

3024 nets touched in all; the lists hold the 40 and 40 worst endpoints of each layout.

The paths from ``u_ingress.in_rd[0]`` lose 44 to 52 ps. On the worst of them
the read gates sit twice: a read gate behind the read's first XNOR, and a
second gate on the staging word's data pin, which a later gating round added
where the correction, not the read, differed past the end (runs/eco_1.2.rst).
The two gates cost about 67 ps on the flow's extraction, of which the repair
round won back some by sizing the patch alone. The plan's estimate was a loss
of 20 to 45 ps; the margin left is +19.1 ps at SS (review row R5-4). The
paths from ``u_ingress.g_own_entry[0].entry_request[9]`` into the allocation
prefetch (``u_tracker.alloc_onehot_q``) are new among the worst: they run
through the copied set interlock picks and grants.

Clock arrival on the worst setup paths (R4-1)
---------------------------------------------

On the release 1.1 layout the ten worst ``func`` setup paths at SS all lose
about 50 ps to clock skew, and each of them has its capture register below two
clock gates. Nine start at the inbound read pointer ``u_ingress.in_rd[0]``,
which stays on the free clock because it must see a port's first valid in its
own cycle. Its clock passes eleven buffers of the free tree (``clkbuf_0_clk``
to ``clkbuf_leaf_12_clk``) and arrives at 336.9 ps. The root gate takes its
clock from the second of them, ``clkbuf_leaf_0_clk``, at 101.9 ps, and from
there the staging write words are reached through the root gate, three
buffers, the staging word gate and two buffers, at 287.0 ps. The remaining
path, the third worst, starts below the ingress unit gate, four buffers down
the root gate's tree, and ends below the tracker unit gate, one buffer down,
so it has the same shape with both ends gated.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Skew (ps)
     - Gates, launch
     - Gates, capture
     - Skew without derate (ps)
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[439]``
     - 69.7
     - 336.9
     - 287.0
     - 49.9
     - 0
     - 2
     - 18.8
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[370]``
     - 71.4
     - 336.9
     - 287.6
     - 49.3
     - 0
     - 2
     - 18.1
   * - ``u_ingress.l1_idx[0]``
     - ``u_tracker.alloc_idx_q[1]``
     - 72.2
     - 340.0
     - 286.0
     - 54.0
     - 2
     - 2
     - 22.8
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[400]``
     - 73.3
     - 336.9
     - 286.8
     - 50.1
     - 0
     - 2
     - 19.0
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[435]``
     - 74.1
     - 336.9
     - 287.7
     - 49.2
     - 0
     - 2
     - 18.1
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[410]``
     - 75.8
     - 336.9
     - 286.4
     - 50.5
     - 0
     - 2
     - 19.4
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[404]``
     - 76.3
     - 336.9
     - 287.2
     - 49.7
     - 0
     - 2
     - 18.6
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[402]``
     - 76.3
     - 336.9
     - 287.4
     - 49.5
     - 0
     - 2
     - 18.4
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.l1_data_error``
     - 76.8
     - 336.9
     - 288.6
     - 48.3
     - 0
     - 2
     - 17.1
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[406]``
     - 76.8
     - 336.9
     - 287.4
     - 49.5
     - 0
     - 2
     - 18.4

The slacks and clock arrivals are from OpenSTA with sign-off's SS parasitics
and the functional constraints, on the 1.1 layout of the sign-off run that
renewed runs/signoff.csv (its final DEF is release 1.1's, bf4b7d91…). The launch arrival is the late one and the
capture arrival the early one, as the setup check takes them, and the skew is
their difference before the reconvergence credit, which is 13.4 ps on the
nine paths from ``in_rd[0]`` and 25.9 ps on the tracker path. Sign-off's own
setup report lists only five paths of the ``clk`` group, so the ten were timed
again. Every slack matched sign-off's endpoint list to within 0.001 ps. The
gate counts are the ICG cells that the reports show on each clock path. The
last column is the same pair timed with the derates removed from the session,
which gives the difference in insertion delay alone.

About 19 ps of the skew is therefore a real difference in insertion delay.
Nominally, the free branch takes 224 ps below the split and the staging branch
205 ps. The remaining 31 ps is the 5% derate on those 430 ps of unshared clock
path, of which the reconvergence credit gives back 13 ps, because the two
paths share only the clock port and the first two buffers.

A tree that balanced the gated branches against the free one would remove the
nominal part, 17.1 to 22.8 ps on these paths. At SS the setup slack would gain
that amount times 1.05 where the launch branch is shortened, or times 0.95
where the capture branch is lengthened. That is about 18 to 20 ps on the nine
paths from ``in_rd[0]`` and 22 to 24 ps on the tracker path, so the worst of
the ten would move from +69.7 ps to about +88 ps (estimate). The derate part,
about 22 ps after the credit, stays with any tree that splits at the same
point with branches this long. It shrinks by 0.5 ps for every 10 ps of nominal
delay taken off either branch below the split. A balanced tree costs none of
the nearby paths their setup. Among the 400 worst setup paths of the ``clk``
group at SS (slack up to +120.2 ps), no path that starts at a flip-flop has its
capture clock later than its launch clock, and the smallest skew is 27.9 ps.
The next path that balancing of these branches would not reach is a bank
macro read into ``u_lookup.g_bank[3].u_bank.l4_word[2][22]`` at +86.8 ps. It
has four gates on each side, and the macro's own gate puts its launch clock
57.0 ps after the capture clock. Whether that lag can go depends on the
50 ps hold at the macros' address and data pins, which was not checked.

Direction matters for hold. Lengthening the staging branch uses the hold
margin into the staging words, and that margin is small at FF (below). The
18.8 ps at SS would be about 12 ps at FF, more than the 10.4 ps there.
Shortening the free branch instead uses the hold margin out of ``in_rd[0]``,
which is +32.9 ps at FF (to ``u_ingress.stg_wr_word[419]``), about 52 ps at SS,
with +221.6 ps of setup into the register. The hold out of the other 159
flip-flops on the free clock was not checked.

Useful skew toward the staging write words would delay the staging word
gate's branch, which clocks the 640 ``stg_wr_word`` registers and nothing
else. Setup out of them does not limit the delay. Their worst setup path at SS
is +211.3 ps to the chain output ``scan_out[26]``, and +498.4 ps to the
staging macros. Hold at SS is +49.9 ps. Hold at FF sets the limit. From
registers outside the branch the worst is +10.4 ps, at the scan input of
``u_ingress.stg_wr_word[64]`` from ``u_tracker.l2_line[17]``. Of these pins, 24
have less than 20 ps at FF and 167 less than 30 ps. At FF the clock delays are 0.63
of those at SS (the capture clock of ``stg_wr_word[439]`` arrives at 181.4 ps
against 287.0 ps, and ``in_rd[0]`` at 211.7 ps against 336.9 ps). So without
new hold buffers the branch can move about 10 ps at FF, which is about 16 ps
at SS (estimate). Moving it 32 ps at SS would need hold repair at 24 pins.
The eight staging paths would gain those 16 ps, but the worst slack of the
block would gain only 2.5 ps, because the tracker path (+72.2 ps) and the path
into ``l1_data_error`` (+76.8 ps) do not end on staging words. Delaying just
the eight capture registers would allow more (their own worst hold at FF, on
the data or scan input, is +29.8 to +46.3 ps). However, 258 of the 400 worst
paths end on staging words, the next at +81.1 ps, so delaying single
registers only moves the worst path.

In short, balancing the nested gates against the free tree recovers about
19 ps of the 50 ps on these paths, useful skew on the staging branch alone
about 16 ps on the staging paths before hold repair at FF, and neither removes
the 22 ps that the derate takes on the unshared branches. The hold figures at
FF come from sign-off's FF endpoint list and an OpenSTA run at FF that
reproduced it (+10.4 ps into the staging words, +8.0 ps worst overall). The
SS-to-FF ratio, the gains after a rebuild and the move without hold repair
are estimates from these reports, not a rebuilt tree. The OpenSTA runs read
the stock SEQ libraries, whereas sign-off reads a copy without a ``when``
condition on the ICG cells. The slacks agreed regardless. The staging words'
arrival, about 302 ps midway between early and late, lies below the 326.8 ps
minimum that the release table gives for the ``clk`` insertion delay at SS.
This was not looked into.

R4-2, the RTL check's figure in the README
------------------------------------------

The README and runs/release_1.1.rst gave sign-off's random-cycle points of the
1.1 release run as 1,687 of 57,322, which was the figure of the earlier
candidate cb3b9b1. Commit 1aa7a8e brought both to 1,697, the figure of
d904bcc's release run. From release 1.2 on, the README's targets table gives
the figures of 311be53's release run, with 1.1's in parentheses.

Open
----

- R5-4: the setup margin at SS that the patch leaves (+19.1 ps). On the worst
  path the staging word is gated twice; gating its correction once would need
  a new patch.
- R5-9: the requirements' rule for an ECO (the RTL change as a patch in eco/
  and a sign-off configuration of its own) against this release's layout
  (rtl/ holds 1.2, start/rtl 1.1, the frozen table in signoff/wue.toml).
- The worst slew at SS is on a patch cell's input (``eco_988/B1``, 280.5 ps
  against a limit of 320).
- Old 1.1 logic whose loads moved to the patch stays in place, and some of it
  drives nothing.

