Functional ECO of release 1.2, working runs
===========================================

Release 1.2 defines every read past a table's end as zero and takes the change
into the routed layout of release 1.1 by a functional ECO (doc/plan.rst,
Reads past a table's end). This record covers the runs of the working build
up to commit f7d132f; the release run has a record of its own (runs/release_1.2.rst).

Start and RTL
-------------

``make start`` rebuilt release 1.1 from start/rtl with this flow in about 12
minutes on 8 threads. Its final DEF has 1.1's checksum (bf4b7d91…), and its
netlist 1.1's (6ef8a9d0…).

The strict equivalence of the 1.2 RTL with its placed netlist, with unknowns
of the reference free, passed (``make equivalence EQ_STAGE=global_place``,
EQUIVALENT). The same proof of the 1.1 RTL against its netlist, without
don't-care, gave no answer after 15 minutes, and so did the 1.2 RTL against
the 1.1 final netlist without hints. Sign-off's function checks on the 1.2 RTL
(``make ci-function``) passed: lock, design, bench (15 of 15), coverage and
mutants, with the same three survivors as 1.1 (11, 14 and 26). Branch
coverage is 97.14% against 1.1's 99.01%, since the guards' branches past the end
are out of reach, and line coverage 99.57%.

Register-paired proofs against the synthesis of the 1.2 RTL
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Points that differ
   * - Start (1.1 final)
     - NOT-EQUIVALENT (exit 1), in under a minute
     - 822, led by ``u_ingress.granted_corrected``
   * - First ECO (177 cells added)
     - NOT-EQUIVALENT (exit 1)
     - 148, all with ``in_rd`` or ``own_rd`` at 3

The first line is the bad case that ``make equivalence-eco-bad`` repeats: the
1.1 netlist does not give zero past the end. The inbound data, check and byte
enable reads gave entry 1, or entries 1 and 2 together, at ``in_rd`` 3, and
the tracker's reads gave entries 56 to 59 at indexes 60 to 63.

First ECO
---------

The first patch gated 168 select nets behind 176 new cells and moved 1,106
pins of start cells. The ECO stage placed the cells, rerouted 323 nets and
added one buffer in its repair round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - First ECO
   * - Worst setup at SS, flow's extraction
     - +54.4 ps
     - +11.1 ps (−705.5 ps before the repair round)
   * - Worst hold at FF, func and shift
     - +8.4 ps
     - +8.4 ps
   * - Router DRC and antenna faults
     - 0
     - 0

Sign-off's frozen check (``signoff run --only frozen``) passed 6 of 6, keeping
ports, pins, pin order, outline, placement and clock tree: cells_added 177,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 353.

A fresh review of the change found the patch wrong (R5-1 to R5-10 in
doc/design_review.rst), and the register-paired proof above agrees. The header
legs were judged against themselves (R5-1), and the set interlock picks were
not patched at all (R5-2).

Second patch script
-------------------

The script now judges a mended leg against the unmended one with every entry
zero, and then compares each register that an index reaches with the
synthesis of the 1.2 RTL, adding gated select pins until none differs (the
script of commit 7a2395f, run from a working copy that differed from it only by
an unused replay of proof states). The legs of the data, check, byte enable and tracker reads are mended
as before. Of the registers that each index reaches, these differed after the
leg mends and after the second stage:

.. list-table::
   :header-rows: 1

   * - Index
     - Registers and gates reached
     - Differ after the leg mends
     - Differ after the second stage
   * - ``in_rd``
     - 790
     - 94
     - 0 in 48 random states, 44 in 64 (``in_count`` and the grant logic)
   * - ``own_rd``
     - 153
     - 43
     - 5 (``alloc_idx_q`` among them), where no single gate helps
   * - ``queue_rd``
     - 12
     - 0
     - 0
   * - ``head_idx_q``
     - 44
     - 0
     - 0

The gates found for ``in_rd`` sit on the sources of the header multiplexer's
selects (``_106058_``, ``_106054_``, ``remap9164``), and for ``own_rd`` on two
whole select nets. Written anyway, that patch had 131 new cells and moved
1,140 pins. Applied to the start database without placement, its netlist
failed the register-paired proof against the synthesis of the 1.2 RTL with 146
points apart, led by ``granted_corrected``: the set interlock picks differ only
where a 10-bit key matches, which random states rarely give, and the proof's
differences come with partial states that the script can't replay. The search
also took 15 to 25 minutes a run and went astray in two of four variants.

A further variant held a quarter of its states low and a quarter high, so that
key compares match. It left 1 register differing on ``in_rd`` and none on
``own_rd`` by its own count, with 132 new cells and 1,047 moved pins, but its
netlist still failed the proof with 128 points apart, and a uniform sampling of
64 states found 59 registers apart at ``in_rd`` 3 (``alloc_onehot_q`` among
them), none with every index in range. The sampled search misses what it does
not draw, in both directions.

None of these three searches found a complete patch, so ``make final`` stopped
at the script.

Read gating and cone copy (commit f7eca16)
------------------------------------------

The fourth script compares the two netlists as a whole, not leg by leg. Both
are simulated on 16,384 shared states in classes (uniform, sparse, dense, and
grouped, where each group of registers is all 0 or all 1 in half of the
states), with the index registers always uniform. Step 1 gates, with the
index's in-range flag, each start net that gives what a synthesis net gives
wherever the index is in range and differs past the end, where the synthesis
net is constant; step 2 copies the synthesis's cells for each compare point
that is still apart, back to start nets that stand in for synthesis nets.

The first runs of the fourth script, each checked by the register-paired proof
on the start database with the patch applied and no placement (probe runs,
under 2 minutes each):

.. list-table::
   :header-rows: 1

   * - Variant
     - New cells
     - Proof
   * - 4,096 uniform states, any matching start net taken
     - 1,132
     - NOT-EQUIVALENT, 10 points (``granted_corrected``, ``in_held``,
       ``alloc_onehot_q``, ``alloc_idx_q``)
   * - Sparse and dense classes added (8,192 states)
     - 1,117
     - NOT-EQUIVALENT, 5 points
   * - The proof's partial states (the leaves that it names) fed back as
       samples, the rest drawn
     - 1,114
     - NOT-EQUIVALENT, 7 points; the partial states did not show the
       difference again in the simulation
   * - Points the proof found apart copied without start nets behind an index
       and its table, two rounds
     - 1,730 and 2,370
     - NOT-EQUIVALENT, 2 and 3 points
   * - The proof's difference waves (complete states) fed back as samples, nine
       rounds
     - 1,113 to 1,125
     - NOT-EQUIVALENT, 1 to 6 points each round
   * - Grouped class added (16,384 states)
     - 1,118
     - NOT-EQUIVALENT, 1 point (``alloc_onehot_q[9]``)
   * - Only trusted start nets stand in (untrusted: behind a read that step 1
       did not gate)
     - 1,231
     - NOT-EQUIVALENT, 1 point (``granted_corrected[3]``), not apart in the
       samples
   * - Every compare point behind an ungated read copied, apart in the samples
       or not (the committed script)
     - 1,236
     - EQUIVALENT

The differences that the proof found each needed the ownership index past its
end together with a rare compare: a 37-bit match of an inbound header with an
ownership entry behind a held entry, or a priority chain reaching its far end.
The samples rarely drew them, and each state fed back mended one stand-in and
left its neighbours. What closed the patch is structural: which points are
copied follows from the netlist, not from the samples. The waves replay did
not stay in the script.

The committed script gives 715 read gates, 8 flag cells and 513 copied cells
for 157 compare points (155 apart in the samples, 2 more behind an ungated
read), and moves 1,794 pins of start cells (``build/wue/eco_functional/patch.txt``).

ECO stage on the patch (commit 55317ee)
---------------------------------------

``make final`` on the working build: the stage placed the 1,236 patch cells in
two passes, buffered the flags in its electrical repair (20 buffers), routed
3,024 touched nets, and ran its repair round, since the patch left setup at SS
at −140.1 ps (total −29.7 ns, 512 endpoints). The round resized 109 patch cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - ECO of 55317ee
   * - Worst setup at SS, flow's extraction
     - +54.4 ps
     - +8.1 ps (−140.1 ps before the repair round)
   * - Worst hold at FF, func and shift
     - +8.4 ps, +8.3 ps
     - +8.4 ps, +8.3 ps
   * - Worst setup in shift at SS
     - +6.29 ns
     - +6.29 ns
   * - Router DRC and antenna faults
     - 0
     - 0
   * - Cells added, removed, resized, moved
     - 
     - 1,256, 0, 0, 0
   * - Nets rerouted
     - 
     - 3,024

The worst path at SS still runs from ``u_ingress.in_rd[0]`` to the staging write
word (``stg_wr_word[119]``), and now passes two patch gates: the read gate
``eco_715`` behind the read's first XNOR and ``eco_719`` on the word's data pin,
which a later gating round added where the correction, not the read, differed.
The two cost 67 ps on that path. The repair round's margin of 10 ps was missed
by 1.9 ps.

``make equivalence-eco`` on that build: the synthesis of the 1.2 RTL against the
RTL EQUIVALENT, and the final netlist against the synthesis with registers
paired by name EQUIVALENT (46 s for both). Sign-off's frozen check
(``signoff run --only frozen``) passed 6 of 6 in 307 s. The abstract and pin
order written from the ECO's layout equal 1.1's byte for byte; both timing
models are new.

Open
----

- R5-4: the setup margin at SS that the patch leaves (release record).
- R5-9: the layout of the change against the requirements' rule for an ECO.
