Functional ECO of release 1.2, first runs
=========================================

Release 1.2 defines every read past a table's end as zero and takes the change
into the routed layout of release 1.1 by a functional ECO (doc/plan.rst,
Reads past a table's end). This record covers the runs of the working build
up to commit 7a2395f. No release run of 1.2 has been made.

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

No complete patch has been found, so ``make final`` stops at the script, and
no 1.2 layout, views or sign-off figures exist yet. The next attempt is a patch
for the picks and the header multiplexer from the structure of their legs, in
which every entry select of the read is gated at its source, with the proof
deciding each step.

Open
----

- A complete patch for the inbound header, the ownership head and the three
  picks, proved by ``make equivalence-eco``.
- The release run of 1.2 and its record.
- R5-4: the setup margin at SS that the patch leaves.
- R5-9: the layout of the change against the requirements' rule for an ECO.
