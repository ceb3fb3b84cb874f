Runs
====

One row for each layout run that decided something. Slack is at SS with 5%
derates and 28 ps of setup uncertainty, with ideal clocks until the clock tree
is built. Area is standard-cell area after the stage, without the macros'
13,577 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Release 1.4, ``make signoff`` with ``--release`` on a clean checkout
     - 526ccb2
     - GDS, SIGNOFF PASS on signoff/wue_eco.toml with the release bars (31
       passed, frozen 7 of 7, record 23 of 23), every own check passing, final
       DEF as the working build's
     - +51.5 (sign-off)
     - 0
     - +7.0 at FF (func and shift)
     - not counted (the ECO routes its touched nets alone)
     - 0
     - 12,491
     - release_1.4_2.2_3.1.rst
   * - Releases 2.2 and 3.1, ``make signoff-fast`` and ``make signoff-compact`` with ``--release`` on clean checkouts
     - e3575ed
     - GDS, SIGNOFF PASS for each (2.2: 30 passed, record 23 of 23; 3.1: 30
       passed), every own check passing, final DEFs as the working builds'
     - 2.2: +40.3; 3.1: +49.9 (sign-off)
     - 0
     - 2.2: +9.1; 3.1: +9.9 at FF
     - 2.2: 74 edges, 3.1: 30 edges over capacity after repair
     - 0
     - 2.2: 12,545; 3.1: 12,468
     - release_1.4_2.2_3.1.rst
   * - Release 1.4 working run W6, ``make signoff`` with ``--record``, new registers under plain names
     - 10fb3fd
     - GDS, SIGNOFF FAIL: parasitics (108 nets with partial parasitics at each
       corner), power, drop and goals behind it; frozen 7 of 7
     - +51.5 (sign-off)
     - 0
     - +7.0 at FF
     - not counted
     - 0
     - 12,491
     - release_1.4_2.2_3.1.rst
   * - Release 1.4 working run W4, the ECO with new registers, partial sign-off
     - 0962bdb
     - GDS; placement, electrical, slack, routing passing, frozen failing on
       the tree's 32 new sinks (before their except entries)
     - +51.5 (sign-off; +41.6 before the drive rule)
     - 0
     - +7.0 at FF
     - not counted
     - 0
     - 12,491
     - release_1.4_2.2_3.1.rst
   * - Releases 2.2 and 3.1 working runs W1 to W3, mended RTL, ``--record``
     - ed645c0 to 6df0dfd
     - GDS, SIGNOFF PASS (29 passed each) on the second attempt; the first two
       runs were killed for want of memory; the fast grade's old bad proof
       case ended inconclusive
     - 2.2: +40.3; 3.1: +49.9 (sign-off; flow +36.0 and +44.8)
     - 0
     - 2.2: +9.1; 3.1: +9.9 at FF
     - 2.2: 74 edges, 3.1: 30 edges over capacity after repair
     - 0
     - 2.2: 12,545; 3.1: 12,468
     - release_1.4_2.2_3.1.rst
   * - Releases 1.3, 2.0 and 2.1 built again at 4930013 with ``--release`` on clean checkouts
     - 4930013
     - GDS, SIGNOFF PASS for each (1.3: 31 passed, frozen 7 of 7; 2.0: 30
       passed; 2.1: 31 passed, frozen 18 of 18), every own check passing, final DEFs as
       released
     - as released
     - 0
     - as released
     - as released
     - 0
     - as released
     - release_3.0.rst
   * - Release 3.0, ``make signoff-compact`` with ``--release`` on a clean checkout
     - 4930013
     - GDS, SIGNOFF PASS on signoff/wue_compact.toml with the release bars (30
       passed, record 23 of 23), every own check passing, views as committed,
       final DEF as the working build's
     - +51.2 (sign-off)
     - 0
     - +8.2 at FF (func and shift)
     - 41 edges over capacity after repair, with free tracks beside them
     - 0
     - 12,440
     - release_3.0.rst
   * - Release 3.0 working run C3, standard grade's tree, ``make signoff-compact`` with ``--record``
     - 3d1197f
     - GDS, SIGNOFF PASS on signoff/wue_compact.toml (29 passed, 21 figures
       recorded), idle ratio 3.7%
     - +51.2 (sign-off)
     - 0
     - +8.2 at FF (func and shift)
     - 41 edges over capacity after repair, with free tracks beside them
     - 0
     - 12,440
     - compact_3.0.rst
   * - Release 3.0 working run C2, fast grade's tree, ``make signoff-compact``
     - c5d4346
     - GDS, SIGNOFF FAIL on the record check alone (29 passed, no rows yet);
       idle ratio 5.5%, over the 5% target
     - +37.7 (sign-off)
     - 0
     - +3.3 at FF (shift), +6.0 (func)
     - 31 edges over capacity after repair
     - 0
     - 12,513
     - compact_3.0.rst
   * - Release 3.0 working run C1, first compact layout
     - before c5d4346
     - GDS; check-spares failed (32.2 um from a group, over 26 um)
     - +38.0 (flow)
     - 0
     - +8.8 at the fast corner (flow)
     - 43 edges over capacity, 31 after repair
     - 0
     - not measured
     - compact_3.0.rst
   * - Release 2.1, ``make signoff-fast-eco`` with ``--release`` on a clean checkout
     - 446ee69
     - GDS, SIGNOFF PASS on signoff/wue_fast_eco.toml with the release bars (31
       passed, frozen 18 of 18, record 23 of 23), every own check passing,
       models as committed; 0 cells added, removed, resized or moved, 21 nets
       rerouted, 6 masks changed
     - +55.2 (sign-off)
     - 0
     - +9.1 at FF (shift), +9.2 (func)
     - none (21 nets routed alone)
     - 0
     - 12,521
     - release_2.1.rst
   * - Release 2.0 built again, ``make signoff-fast`` with ``--release`` on a clean checkout
     - 446ee69
     - GDS, SIGNOFF PASS on signoff/wue_fast.toml with the release bars (30
       passed, record 23 of 23), every own check passing, final DEF as 2.0's
     - +55.1 (sign-off)
     - 0
     - +9.3 at FF (shift), +9.4 (func)
     - all over-capacity edges with free tracks
     - 0
     - 12,521
     - release_2.1.rst
   * - Release 1.3 built again, ``make signoff`` with ``--release`` on a clean checkout
     - 446ee69
     - GDS, SIGNOFF PASS on signoff/wue_eco.toml with the release bars (31
       passed, frozen 7 of 7), every own check passing, final DEF as 1.3's
     - +51.0 (sign-off)
     - 0
     - +7.1 at FF (func and shift)
     - as 1.3
     - 0
     - as 1.3
     - release_2.1.rst
   * - Release 2.1 working build, ``make signoff-fast-eco`` with ``--record``
     - 9992426
     - GDS, SIGNOFF FAIL: equiv (599 registers undecided against a new
       synthesis), power and ir (workload name); 26 passed, frozen 18 of 18
     - +55.2 (sign-off)
     - 0
     - +9.1 at FF (shift)
     - none (21 nets routed alone)
     - 0
     - 12,521
     - eco_2.1.rst (M3)
   * - Release 2.1 working build, ``signoff run --only`` equiv, power, ir, size with ``--record``
     - c2195ed
     - equiv 6 of 6 against the netlist of record, power 152.45 mW, IR 1.92%
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 12,521
     - eco_2.1.rst (M4)
   * - Release 2.0, ``make signoff-fast`` with ``--release`` on a clean checkout
     - cb1d654
     - GDS, SIGNOFF PASS on signoff/wue_fast.toml with the release bars (30
       passed, rebuilt 4 of 4, record 23 of 23), every own check passing,
       models as committed
     - +55.1 (sign-off)
     - 0
     - +9.3 at FF (shift), +9.4 (func)
     - all over-capacity edges with free tracks
     - 0
     - 12,521
     - release_2.0.rst
   * - Release 1.3 built again, ``make signoff`` with ``--release`` on a clean checkout
     - cb1d654
     - GDS, SIGNOFF PASS on signoff/wue_eco.toml with the release bars (31
       passed, frozen 7 of 7), every own check passing, final DEF as 1.3's
     - +51.0 (sign-off)
     - 0
     - +7.1 at FF (func and shift)
     - none over capacity
     - 0
     - 12,430
     - release_2.0.rst
   * - Fast grade W11, W10 with the leaf buffers that useful skew emptied removed
     - b53c05c
     - GDS, views, sign-off (28 passed, rebuilt waiting for the models)
     - +55.1 (sign-off)
     - 0
     - +9.3 at FF (shift), +9.4 (func)
     - all over-capacity edges with free tracks
     - 0
     - 12,521
     - fast_grade.rst
   * - Fast grade W10, setup repaired to 20 ps after global routing and in the ECO stage
     - 2ae2ee9
     - GDS
     - +40.0 (sign-off)
     - 0
     - +7.2 at FF (shift), +9.3 (func)
     - 84 edges over the adjusted capacity, all with free tracks
     - 0
     - 12,814
     - fast_grade.rst
   * - Fast grade W9, the plan review's fixes to useful skew and the gates
     - 2ae2ee9 (without the margin)
     - GDS
     - +14.6 (sign-off)
     - 0
     - +8.5 at FF
     - none over capacity
     - 0
     - 12,839
     - fast_grade.rst
   * - Fast grade W8, pins from the standard grade's pin order
     - 6356cf8
     - GDS, views
     - +30.7 (sign-off)
     - 0
     - +8.3 at FF
     - none over capacity
     - 0
     - not kept
     - fast_grade.rst
   * - Fast grade W7, spare cells moved off the macros, useful skew before the review
     - 2485a99
     - GDS
     - +20.5 (sign-off)
     - 0
     - +6.4 at FF
     - none over capacity
     - 0
     - 12,788
     - fast_grade.rst
   * - Fast grade W6, fast tree and useful skew on flip-flops before the setup repair
     - 2485a99 (variant)
     - GDS
     - +22.7 (sign-off)
     - 0
     - +6.0 at FF
     - none over capacity
     - 0
     - 12,813
     - fast_grade.rst
   * - Fast grade W5, fast tree with clusters of 32 pins within 30 um and the tree builder's skew
     - 2485a99 (variant)
     - GDS, power
     - +33.5 (sign-off)
     - 0
     - +9.4 at FF
     - none over capacity
     - 0
     - 12,891
     - fast_grade.rst
   * - Fast grade W4, stock LVT tree on W3's placement
     - 2485a99 (variant)
     - GDS
     - +18.6 (sign-off)
     - 0
     - +6.6 at FF
     - none over capacity
     - 0
     - 12,739
     - fast_grade.rst
   * - Fast grade W3, spare cells and the first fast tree (clusters of 20 within 15 um)
     - 2485a99 (variant)
     - GDS
     - +21.4 (sign-off)
     - 0
     - +9.6 at FF
     - none over capacity
     - 0
     - not kept
     - fast_grade.rst
   * - Fast grade W2, W1's placement with a stock tree of SLVT buffers
     - e39a19e with the fast constraints
     - GDS
     - +27.2 (sign-off)
     - 0
     - +9.4 at FF
     - none over capacity
     - 0
     - 12,554
     - fast_grade.rst
   * - Fast grade W1, the standard grade's flow with the fast grade's constraints
     - e39a19e with the fast constraints
     - GDS
     - +47.5 (sign-off)
     - 0
     - +5.6 at FF
     - none over capacity
     - 0
     - 12,700
     - fast_grade.rst
   * - Release 1.3, ``make signoff`` with ``--release`` on a clean checkout
     - ec03012
     - GDS, SIGNOFF PASS on signoff/wue_eco.toml with the release bars (31
       passed, frozen 7 of 7, 564 removed cells as except entries), every own
       check passing, models as committed
     - +51.0 (sign-off)
     - 0
     - +7.1 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,430
     - release_1.3.rst
   * - Functional ECO of release 1.3 (each read gated once, loadless start
       cells removed), working build, whole sign-off with ``--record``
     - 8bae549 to 4eb63f7, working build
     - GDS, SIGNOFF PASS on signoff/wue_eco.toml; both ECO proofs EQUIVALENT;
       own checks seen passing up to the models' check, which an environment
       restart cut off (the release run passed it)
     - +51.0 (sign-off; +40.2 on the flow's extraction, start +54.4)
     - 0
     - +7.1 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,430
     - eco_1.3.rst
   * - Release 1.2, ``make signoff`` with ``--release`` on a clean checkout
     - 311be53
     - GDS, SIGNOFF PASS with the release bars (31 passed, frozen 6 of 6),
       every own check passing, final DEF as the working build's
     - +19.1 (sign-off)
     - 0
     - +8.0 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,428
     - release_1.2.rst
   * - Functional ECO of release 1.2 (read gating and cone copy), working
       build, whole sign-off with ``--record``
     - 55317ee to f7d132f, working build
     - GDS, SIGNOFF PASS with the frozen check 6 of 6; both ECO proofs
       EQUIVALENT; every own check passing
     - +19.1 (sign-off; +8.1 on the flow's extraction, start +54.4)
     - 0
     - +8.0 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,428
     - eco_1.2.rst
   * - First functional ECO of release 1.2 on the rebuilt 1.1 layout, working build
     - 88a65bc (patch script before R5-1)
     - GDS inputs; frozen check 6 of 6; the register-paired proof failed (148
       points), so the patch was wrong
     - +11.1 (flow's extraction; start +54.4)
     - 0
     - +8.4 at FF (flow's extraction)
     - none over capacity
     - 0 (router)
     - not read
     - eco_1.2.rst
   * - Release 1.1, ``make signoff`` with ``--release`` on a clean checkout
     - d904bcc
     - GDS, SIGNOFF PASS with the release bars, every own check passing,
       final DEF as f6797da's
     - +69.7 (sign-off)
     - 0
     - +8.0 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,300
     - release_1.1.rst
   * - ``make signoff`` with ``--release`` on a clean checkout
     - f6797da
     - GDS, SIGNOFF PASS with the release bars, every own check passing; CI
       failed at the equivalence of the placed netlist
     - +69.7 (sign-off)
     - 0
     - +8.0 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,300
     - release_1.1.rst
   * - Port buffers kept at their pins, working build, whole sign-off with
       ``--record``
     - f6797da, working build
     - GDS, SIGNOFF PASS, goals 6 of 6, every own check passing
     - +69.7 (sign-off)
     - 0
     - +8.0 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,300
     - release_1.1.rst
   * - First 1.1 candidate, ``make signoff`` with ``--release`` on a clean
       checkout
     - cb3b9b1
     - GDS, SIGNOFF PASS with the release bars, model check failed at two
       ports
     - +67.3 (sign-off)
     - 0
     - +8.3 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,295
     - release_1.1.rst
   * - Nested gates, working build, whole sign-off with ``--record``
     - 4be07fa, working build
     - GDS, SIGNOFF PASS, goals 6 of 6
     - +67.3 (sign-off)
     - 0
     - +8.3 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,295
     - release_1.1.rst
   * - Release 1.0, ``make signoff`` with ``--release`` on a clean checkout
     - 59c7071
     - GDS, SIGNOFF PASS with the release bars
     - +94.7 (sign-off)
     - 0
     - +7.5 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,356
     - release_1.0.rst
   * - Closure, ``make signoff`` on a clean checkout
     - ba12c41
     - GDS, whole sign-off, one item failed (sdc, scan output budget)
     - +94.7 (sign-off)
     - 0
     - +7.5 at FF (func and shift)
     - none over capacity
     - 0 (router and deck)
     - 12,356
     - closure.rst
   * - Release check, ``make signoff`` on a clean checkout
     - 5ecf368
     - GDS, SIGNOFF PASS
     - +62.2 (sign-off)
     - 0
     - +11.3 at FF (func), +1.4 at FF (shift)
     - none over capacity
     - 0 (router and deck)
     - 12,561
     - first_full_pass.rst
   * - First full pass, second whole sign-off run
     - ddd800f
     - GDS, whole sign-off
     - +62.2 (sign-off)
     - 0
     - +11.3 at FF (func), +1.4 at FF (shift)
     - none over capacity
     - 0 (router and deck)
     - 12,561
     - first_full_pass.rst
   * - First full pass, first whole sign-off run
     - 3f8fa8e
     - GDS, whole sign-off
     - +43.4 (sign-off)
     - 0
     - +4.7 (sign-off)
     - none over capacity
     - 46 (M7.W.2)
     - 12,422
     - first_full_pass.rst
   * - First routed pass
     - 3f8fa8e
     - GDS, no sign-off
     - +36.1
     - 0
     - +5.3 at FF
     - none over capacity
     - 0 (router)
     - 12,722
     - first_route.rst
   * - Trial netlist, 60 trackers, mask reset
     - a670f80
     - detailed placement
     - +74.1
     - 0
     - not timed
     - 0.099 (global placement density)
     - not run
     - 11,966
     - trial_placement.rst
   * - Trial netlist, 60 trackers
     - 3b13100
     - detailed placement
     - +49.8
     - 0
     - not timed
     - 0.098 (global placement density)
     - not run
     - 11,915
     - trial_placement.rst
   * - Tracker sweep, 58 to 64
     - 203048b
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 10,114 to 10,424
     - ntrackers.rst
