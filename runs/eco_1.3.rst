Functional ECO of release 1.3, working runs
===========================================

Release 1.3 takes the change of release 1.2 (every read past a table's end is
zero, doc/plan.rst, Reads past a table's end) into the routed layout of release
1.1 once more, in the form that the requirements give an ECO, and with a patch
that gates each read once. This record covers the working build's runs up to
commit 8bae549 and the stage runs that followed it; the release run has a
record of its own (runs/release_1.3.rst).

Frozen design and reference
---------------------------

``make frozen`` finds the routed database of release 1.1 in build/wue with the
DEF and netlist checksums of eco/start.sha256 (bf4b7d91… and 6ef8a9d0…). The
synthesis of the patched copy (build/eco/rtl) is byte for byte the synthesis of
release 1.2's RTL, so the ECO's reference did not change.

Stage runs
----------

Each run is the patch script followed by the ECO stage on the frozen database,
about four minutes on 8 threads. The figures are the worst setup slack at SS in
mode func on the flow's own extraction, after the patch is routed and at the end
of the stage (after the repair round where there was one); release 1.1's start
gives +54.4 ps there, and release 1.2's stage ended at +8.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 12 18

   * - Run
     - Patch
     - Routed (ps)
     - Final (ps)
     - Worst path and cause
   * - 1
     - Legs gated with the in-range flag where the script's cost said so; copies
       read the start net with the most slack
     - -341.2
     - -228.5
     - ``l1_line[11]`` to ``alloc_idx_q[2]``: the copies read the far end of a
       buffered wire (``rebuffer4545``, 952 ps), whose slack was large only
       because its own loads were not critical
   * - 2
     - Copies read the start net that arrives first
     - -160.0
     - -15.0
     - ``in_rd[0]`` to ``stg_wr_word[439]``: the flag (a NOR2 on the index's
       outputs, then one buffer for 47 loads) reached the leg gate at 530 ps and
       its output at 587 ps, 80 ps after the selects
   * - V1
     - Every read gated at its output with SLVT gates
     - -46.8
     - +5.9
     - The copied L1 multiplexer, from ``entry_header[9]``
   * - 3
     - Legs gated with one index bit where the cell's selects set the other
       indexes apart; one buffer on a start net read twice
     - -200.8
     - +12.9
     - ``in_rd[1]`` to ``l1_data_error``: electrical repair strung three
       buffers of 28 loads one after another on the bit, whose far end was at
       757 ps, 370 ps after the register
   * - 4
     - As 3, with buffer trees of at most 24 sinks a group (BUFx4) built by
       the stage
     - -34.8
     - +11.7
     - The copied L1 multiplexer, from ``entry_request[12]``
   * - 5
     - As 4, copies and clones in SLVT, trees of BUFx8 with at most 16 sinks
     - +29.9
     - +29.9
     - ``in_rd[1]`` to ``stg_wr_word[439]``: the bit reaches the gate at 498 ps
       through two tree levels
   * - X1
     - As 5, with BUFx12f above the leaves and at most 12 sinks a leaf
     - +31.9
     - +31.9
     - As 5: the bit's inverter then drives eight BUFx12f
   * - 6
     - As 5, and the 16 costliest legs of each bit from a second buffer with no
       tree
     - +36.3
     - +36.3
     - ``queue_rd[3]`` to ``head_idx_q[4]``: the index register's output drives
       two more flag gates (165.6 ps against 1.1's 137); ``in_rd[0]`` next
   * - X7
     - As 6, each flag's inverse behind its OR, and the bits' buffers at x2
     - +32.8
     - +32.8
     - ``in_rd[1]``: the x2 inverter drives its four tree buffers in 40 ps
   * - 8
     - As 6, each flag's inverse behind its OR, bits' buffers at x4 (the patch
       of commit 8bae549)
     - +40.2
     - +40.2
     - ``in_rd[0]`` to ``stg_wr_word[439]``: three new loads on the index
       register's output (65 ps against 1.1's 59) ahead of the start's own
       select tree

Runs 5 and 6 were also timed by sign-off (``signoff run --only timing`` and
``--only slack`` on the working build): +40.3 ps and +47.4 ps of setup at SS,
+7.1 ps and +7.2 ps of hold at FF. Run 8 is the release's patch; its sign-off
figures are in runs/release_1.3.rst. Runs X1 and X7 were made in a scratch
build beside the working one and changed nothing that landed but the size of
the bits' buffers.

What the runs decided
---------------------

- A copy must read the earliest start net of its signature, not the one with
  the most slack (runs 1 and 2).
- A leg gate on the in-range flag costs more than a gate at the output, since
  the flag is a gate and a 700-pin tree behind the index register (run 2, and
  the review's R6-6). With one index bit, which the read cell's own selects
  make sufficient, the gate is a buffer tree behind the register and no more.
- Electrical repair does not build a tree on a 600-pin net; it strings buffers.
  The stage builds the trees itself (runs 3 and 4).
- What the start's worst path pays in the end is load on the index registers'
  outputs, a few ps each (runs 6 to 8).

Not run here: the equivalence proofs and the own checks, which ran on the
working build of run 8 with the sign-off run (runs/release_1.3.rst gives the
release run's).
