Fast grade, working runs
========================

The fast grade lays the release's RTL out anew at 0.833 ns in the standard
grade's outline (doc/plan.rst, Fast grade). This record covers the working
layouts that decided its flow, up to the commit that removes the emptied leaf buffers, whose settings W11
ran. Each was taken to the
finished layout and timed by ``signoff run signoff/wue_fast.toml --only
slack``; the slacks below are sign-off's, in mode ``func``. The release run has
a record of its own (runs/release_2.0.rst).

Synthesis at 0.833 ns gives 63,487 cells (release 1.3's synthesis at 0.941 ns:
63,225), 4.4% of them SLVT, and estimates the period met with 4 ps to spare.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 32

   * - Run
     - Layout
     - SS setup (ps)
     - FF hold (ps)
     - Finding
   * - W1
     - The standard grade's flow with the fast grade's constraints: stock
       tree of LVT buffers, no spare cells
     - +47.5
     - +5.6
     - The ten worst paths are ``u_ingress.in_rd[0]`` to the staging write
       words. The launch is clocked at 334.0 ps through nine buffers of
       fanout 1 to 3 that pad the free branch, the capture at 283.3 ps through
       the root and staging gates, and they share only the first two buffers
       (88.7 ps). Skew 50.7 ps, 19.9 ps of it without derate.
   * - W2
     - W1's placement, stock tree of SLVT buffers
     - +27.2
     - +9.4
     - Insertion 303 ps against 354 ps, but the padding moved and the in_rd
       paths lost 20 ps.
   * - W3
     - Spare cells (124 groups), the fast tree: gates at the middle of their
       loads, SLVT gates and buffers, leaf clusters of 20 pins within 15 um
     - +21.4
     - +9.6
     - 2,445 clock buffers (W1: 940) for 273 to 298 ps of insertion; the
       small clusters cost buffers and no depth.
   * - W4
     - W3's placement, stock tree of LVT buffers (with and without the
       tree builder's own useful skew, which gave the same layout)
     - +18.6
     - +6.6
     - The same tree as W1 gave 29 ps less on another draw of placement:
       the spare cells changed the placement, and its draw moves the worst
       path by as much as the tree choices do.
   * - W5
     - W3's placement, the fast tree with clusters of 32 pins within 30 um
       and the tree builder's useful skew of 42 ps
     - +33.5
     - +9.4
     - 1,474 clock buffers. Power 152.27 mW at TT (goal 154), of which
       7.42 mW in clock buffers and 39.42 mW from the macros' Liberty models.
   * - W6
     - W5's tree without the builder's skew, and the project's useful skew on
       flip-flops before the setup repair
     - +22.7
     - +6.0
     - A bank macro read into ``l4_status`` became the worst path; the
       macro is clocked 41.5 ps after its capture register.
   * - W7
     - Spare cells moved off the macros to the nearest free place (103
       groups, 26.3 um reach), useful skew on flip-flops and macros
     - +20.5
     - +6.4
     - The plan's review (doc/design_review.rst, R7-6 to R7-9): the skew step
       could not reach a macro, moved a scan chain's last flop to 37.9 ps of
       the port-register limit, and chose its moves before the setup repair.
       The pin placer also put the pins elsewhere than the standard grade's.
   * - W8
     - Pins from the standard grade's pin order
     - +30.7
     - +8.3
     - ``views/wue.lef`` and ``views/wue_pins.csv`` equal the committed
       files to the byte.
   * - W9
     - The review's fixes: skew after the setup repair, each move timed and
       taken back unless it pays, macros through their gates, scan ends kept,
       SLVT gates held
     - +14.6
     - +8.5
     - 39 moves kept and 14 taken back. The flow's own slack after global
       routing fell from +21.1 to +8.9 ps with the new floorplan's draw, and
       the repair there stopped at 0.
   * - W10
     - W9's tree, setup repaired to 20 ps after global routing and in the ECO
       stage
     - +40.0
     - +7.2 (shift; func +9.3)
     - The flow's own slack is +28.3 ps after global routing and +36.8 ps
       at the end. The same commit's build in build/fast gave this DEF to the
       byte, and its ``make signoff-fast SIGNOFF_FLAGS=--record`` run passed
       28 sign-off checks, the rebuilt check waiting for the committed models.
       The loadless check found three leaf buffers that useful skew had left
       without load (``clkbuf_leaf_16__019676_`` and two more).
   * - W11
     - W10 with the emptied leaf buffers removed with their nets
     - +55.1
     - +9.3 (shift), +9.4 (func)
     - Three buffers removed; the loadless check passes. This is the release's
       layout.

Cause and fix
-------------

The fast grade's worst paths are the inbound read pointer into the staging
write words and the bank macros' reads into L4, as in release 1.1. Both cross a
free-to-gated or macro-to-register split of the tree, so their clock paths
share little, and the tree's balancing pads the shorter side with buffers of
fanout 1. The SLVT tree cut the insertion delay by about 50 ps, but between
layouts of one netlist the worst slack moved by 15 to 30 ps with the draw of
placement, as much as any choice of tree. The flow therefore repairs setup to
a margin of 20 ps after global routing and in the ECO stage, where the W9 run
had stopped at 0, and the release takes W11's settings.
