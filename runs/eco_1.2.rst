Functional ECO of release 1.2, first runs
=========================================

Release 1.2 defines every read past a table's end as zero and takes the change
into the routed layout of release 1.1 by a functional ECO (doc/plan.rst,
Reads past a table's end). This record covers the runs of the working build
up to commit 88a65bc. No release run of 1.2 has been made.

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
mutants, with the same three survivors as 1.1 (11, 14 and 26).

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
synthesis of the 1.2 RTL, adding gated select pins until none differs. On the
``in_rd`` index it reaches no difference in 48 random states, but 44 registers
(``in_count`` and the grant logic) still differ in 64, since the picks differ
only where a 10-bit key matches, which random states rarely give. On the
``own_rd`` index it mends one bit at a time. No complete patch has been found,
so ``make final`` stops at the script and no 1.2 layout, views or sign-off
figures exist yet.

Open
----

- A complete patch for the inbound header, the ownership head and the three
  picks, proved by ``make equivalence-eco``.
- The release run of 1.2 and its record.
- R5-4: the setup margin at SS that the patch leaves.
- R5-9: the layout of the change against the requirements' rule for an ECO.
