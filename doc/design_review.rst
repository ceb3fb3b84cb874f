Perthite-WUE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review of the
plan, by reading alone, found R2-1 to R2-4. Every finding below came
with a failing case and was fixed in the specification as stated. Runs are
those of the testbench (``tb/runs.txt``). The message and pipeline models are
``model/wue_messages.m`` and ``model/wue_pipeline.m``, and the fault named with
a model is the one that it finds when planted, as described in the Perthite-WUE
specification, section Protocol models.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The bank macros have one port. An ``OWN`` to bank 1 set 0x20 taken at
       L1 in cycle 100 writes its row in cycle 107. A write to bank 1 set 0x33
       taken at L1 in cycle 105 passes the set interlock and reads its row in
       cycle 107 too, so one of the two accesses is lost.
     - High
     - Bank write slot: no request to a bank is taken at L1 in the cycle in
       which an ownership operation to that bank is at L6.
     - Pipeline model (``NO_BANK_SLOT``); run ``ownership``
   * - DR-2
     - A tracker is held from L1, not from L6, for about 113 cycles in all.
       The 48 trackers of the first estimate then allow 425 lines per 1000
       cycles, and even 54 stay below the 500 that the specification
       requires.
     - High
     - Tracker held from its reservation at L1 until its completion is taken.
       ``N_TRACKERS`` is chosen in 58 to 64.
     - Run ``workload`` (``bench_lines_per_kcycle``)
   * - DR-3
     - After a reset every write misses. A miss freed its tracker at L6, so
       with ``cpl_ready`` low the completion queue overflowed, and slots of
       outcomes that push nothing were never freed.
     - High
     - Every tracker and its slot are held until the completion word is taken.
       The completion queue holds tracker indices, so back-pressure lowers
       ``in_ready``.
     - Run ``backpressure``
   * - DR-4
     - S0 writes X, pushed to S1 and S2. S1 then writes Y to the same bytes.
       X reaches S1 after S1 has written Y, so S1 keeps X while the other
       copies and memory hold Y.
     - High
     - Replaced by the fix of R2-2: the writer is a destination of every
       update that pushes.
     - Message model (``WRITER_NEVER``); run ``sameline``
   * - DR-5
     - A staging slot was freed when its last flit was read, about 100 cycles
       before the acknowledgments, while the line must be held until every
       target has acknowledged.
     - Medium
     - The slot index is the tracker index, and the slot is freed with its
       tracker.
     - Run ``backpressure``
   * - DR-6
     - Unit clock gates opened only on work. A core reset after an idle period
       reached no gated register, so the sweep never ran. The core side of the
       ring handshake sat behind a closed gate, so every ring access hung.
     - High
     - The synchronized reset opens every gate whose registers reset. Both
       synchronizers of the handshake run on the free clock, and the register
       block's gate opens from the synchronized request.
     - Runs ``reset`` and ``ring``
   * - DR-7
     - With ``cpl_ready`` registered, the output register cannot learn in time
       that its word was taken, so a completion is shown twice or the
       completion rate is halved.
     - High
     - ``cpl_ready`` loads the completion output register and pops the queue
       in the cycle it is presented.
     - Run ``backpressure``; placed timing of the ``cpl_ready`` path at SS
   * - DR-8
     - A unit gate near the clock root enabled by the raw ``in_valid`` gets
       its enable about 539 ps after the mean clock edge, but needs it by
       838 ps less the 300 to 480 ps of clock tree below the gate, a slack of
       -1 to -181 ps at SS.
     - High
     - Leaf gates beside the pins for the port data registers, enabled by the
       raw valid and the registered ready. Unit gates open one cycle later
       from the valid registers.
     - Placed timing at SS with clock-gating checks; run ``burst`` (first
       write after a long idle period)
   * - R2-1
     - The entry of a line shared by S0 and S1 is replaced. A ``SHARE`` for S2
       then misses and allocates an entry that names S2 alone, so later writes
       complete ``DONE`` and never reach S0 and S1.
     - High
     - The ``sole`` flag: a ``SHARE`` allocates only when the home agent knows
       no other sharer. A ``SHARE`` without it never allocates, and the line
       stays absent, so its writes miss.
     - Message model (``SHARE_ALLOCATES``); run ``ownership``
   * - R2-2
     - S1 writes X, pushed to S0. S0 writes Y, then X reaches S0 and is
       acknowledged before Y is decided. Under the rule "push to the writer
       only while an older tracker has it pending", Y is not pushed to S0,
       which keeps X.
     - High
     - The writer is in the destination mask of every update that pushes, in
       order behind every older update of the line.
     - Message model (``WRITER_WHILE_PENDING``); run ``sameline``
   * - R2-3
     - A write to line A waits in the inbound port register or skid buffer
       while an ``OWN`` of A overtakes it at the arbiter. No tracker holds A,
       so the ``OWN`` is answered ``CLEAR``, and the write is pushed after
       ownership was granted.
     - High
     - The ownership operation is compared against the writes in the port
       register and the skid buffer when it is taken at L1, and a match is
       answered ``CONFLICT``.
     - Message model (``CONFLICT_TRACKERS_ONLY``); run ``ownership``
   * - R2-4
     - S1 writes X, pushed to S0 and S1, then writes Y. The entry is replaced
       before Y is decided, so Y misses, and a miss pushed nothing. X reaches
       S1 after Y was written and stays there. A hit with no remote sharer
       fails the same way.
     - High
     - Every outcome but ``DATA_ERROR`` pushes to the writer (``MISS`` to the
       writer alone). After ``DATA_ERROR`` the home agent invalidates every
       copy, the writer's too.
     - Message model (``WRITER_WITH_REMOTE_ONLY``); runs ``sameline`` and
       ``ecc``

Clock structure of release 1.1
------------------------------

The nested clock gates and the bank macros' own gates (the specification,
section Clock gating and idle) were given, with the specification alone, to a
reviewer who had no part in them and who tried to break them by reading the
RTL, by running every testbench run and three runs from a random start with a
cycle check that each child gate's enable implies its parent's, and by timing
the first 1.1 layout's DEF and parasitics at SS and FF. No access lost its
edge, no reset or scan shift met a closed gate, and every gate's enable met
setup and hold. The findings are about the plan's figures and margins.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CG-1
     - The plan gave the root gate's enable about 600 ps after a 200 ps lead.
       On the layout the root gate's clock arrives at 89.5 ps and the
       launching register's (``u_tracker.unit_reset``) at 333.1 ps at SS, so
       after 114.5 ps of clock to output and 53.7 ps of latch setup about
       515 ps remain, for nine cells. Slack +100.2 ps, the tightest gate
       enable.
     - Low
     - The specification gives the measured lead and budget. Timing of each
       gate's latch setup stays the guard.
     - Sign-off's slack check (gating checks), runs/release_1.1.rst
   * - CG-2
     - The plan said the gates under the root are clocked after the
       registers' mean and take enables from their own unit. Their clocks
       arrive at 135.7 to 210 ps against a 340 ps mean, and the lookup gate's
       enable comes from all four banks and from L1, the tracker's from
       ingress and the acknowledgment port register (lookup gate +167.7 ps).
     - Low
     - Text corrected.
     - Sign-off's slack check
   * - CG-3
     - The idle list left out ingress control registers, the egress credit
       return, limit, load and drop registers, the decision input valid, the
       tracker's ownership commit, the idle detector and the ring node gate.
       The free tree keeps 49 buffers, 160 flip-flops and 8 gates spread over
       the die, so idle power falls by about half and the clock does not stop
       at the root alone.
     - Low
     - The list is completed with the counts. Driving each bank's reset from
       one register under the lookup gate would take the north and south free
       branches away, and is not done: the idle target is met without it.
     - ``make idle-ratio``, ``make check-clocks``
   * - CG-4
     - The bank macro's clock now arrives 28 to 37 ps after its own bank's
       registers at FF, where 1.0 clocked it ahead of the L7 registers. Worst
       FF hold at the macros: ``wd_in`` +12.2 ps (L7 row through the sweep
       multiplexer), ``ce_in`` +17.3 ps, ``addr_in`` +22.5 ps.
     - Low
     - The ECO stage holds the macros' data pins to 10 ps, 2 ps above the
       other ends. The margin is read again after every ECO.
     - Sign-off's hold at FF, ``make worst-paths``
   * - CG-5
     - A bank macro is never clocked with its enable low any more, so the
       model's unknown read data after an idle edge can no longer show a
       capture at L4 without a read, and such a fault would read a stale row.
     - Low
     - None in the RTL: L4 captures only after L3 valid, which follows an
       enabled read. The gating check fails on any macro edge without its
       enable and on any access without its edge, and the testbench compares
       every sharer vector read.
     - ``make check-gating``, testbench
   * - CG-6
     - The gate table counted 152 gates, leaving out the ring node's, gave the
       depth as two to four levels, and had the tree builder place the root
       gate near the clock root. No step places gates, and the placer put the
       root gate at the die's centre, (109.1, 134.2) um.
     - Low
     - Text corrected. The architecture's single unit gate near the clock
       root is replaced by the nested structure.
     -

Reads past a table's end and the ECO of release 1.2
---------------------------------------------------

The list of reads past a table's end, their defined value and the functional
ECO (the specification, sections Reads past a table's end and Functional ECO)
were given, with the specification alone, to a reviewer who had no part in
them. The reviewer compared the first ECO netlist with the synthesis of the
1.2 RTL by a bit-parallel simulation of both from random register states, with
each index forced past its end, read both DEFs cell by cell and net by net,
and read the timing reports of the ECO stage. The list was found complete, the
guards right and unseen at the ports, the new cells legal and every start cell
in place, and no scan pin moved. The findings are about the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - With ``in_rd`` at 3 the first ECO loaded ones into every bit of
       ``l1_line``, ``l1_tag`` and ``l1_writer``, since the patch script
       judged a gated leg against the same gated leg with zero entries, so a
       gate that made the leg constant passed.
     - High
     - A gated leg must now give what the ungated leg gives with every entry
       zero, and every register that an index reaches is compared with the
       synthesis of the 1.2 RTL before the patch is written.
     - ``make equivalence-eco``
   * - R5-2
     - The set interlock picks (``write_held``, ``own_held``,
       ``own_conflict_early``) pick compares, not registers, and the script
       left them out without a word. With ``own_rd`` at 3 the first ECO never
       granted the ownership port, where the 1.2 synthesis grants it in 637 of
       1,024 random states.
     - High
     - The patch script was written anew. Reads with an output of their own
       are gated there, and every compare point behind a read that has none
       (the picks and the header multiplexer among them) takes a copy of the
       1.2 synthesis's cells, back to start nets that no ungated read reaches;
       which points are copied follows from the netlist, not from sampled
       states. The register-paired proof of the final netlist against the
       1.2 synthesis is EQUIVALENT (runs/eco_1.2.rst, commit 55317ee).
     - ``make equivalence-eco``
   * - R5-3
     - Nothing in the ECO proved the patch: the script's sampled evaluation
       was its only check, and an equivalence of the final netlist against the
       RTL had no answer after 12 minutes.
     - Medium
     - ``make equivalence-eco`` proves the synthesis of the 1.2 RTL against
       the RTL, then the final netlist against that synthesis with registers
       paired by name, and is one of the own checks of ``make signoff``. The
       start netlist fails the second proof (``make equivalence-eco-bad``).
     - ``make equivalence-eco``, ``make equivalence-eco-bad``
   * - R5-4
     - Worst setup at SS on the flow's extraction fell from +54.4 to +11.1 ps,
       and the ten worst paths run through the patch: one in-range flag drives
       168 gates and about 1,100 pins. (First patch; for the released one the
       flow's figure is +8.1 ps.)
     - Medium
     - The first patch is replaced; the finding stood for the released one:
       +19.1 ps in the release run of 311be53, against +69.7 ps in 1.1. Closed
       in release 1.3 by R6-2.
     - Sign-off's slack check
   * - R5-5
     - The router changed the wires of 30 nets whose pins the patch left
       alone, a gated clock net among them (a 3 nm shift of one patch, same
       length), so the stage's 323 rerouted nets fell short of sign-off's 353.
     - Low
     - The specification states that detailed routing may patch neighbouring
       nets. Sign-off's frozen check gives the count, and the clock tree's
       cells, places and sinks are kept by it.
     - Sign-off's frozen check
   * - R5-6
     - Every start cell was written FIXED, since the stage locked them and
       never unlocked them.
     - Low
     - Each start cell gets its saved status back before the DEF is written.
     - Reading the final DEF
   * - R5-7
     - The checksum guarded the start DEF, but the stage read the start
       database and the patch script the start netlist.
     - Low
     - The netlist has a checksum too, and the stage writes the DEF of the
       database that it reads and compares it with 1.1's checksum.
     - ``make final``
   * - R5-8
     - Synthesis warns once for each array, not for each read, and warns at
       guarded reads too, so its warnings do not show the list complete.
     - Low
     - Text corrected: the strict equivalence of the 1.2 RTL with its
       synthesis is the completeness proof, and a reading of every read with a
       variable index found no other.
     - CI's equivalence
   * - R5-9
     - The requirements ask that an ECO leave the frozen design's RTL and
       scripts as they are, carry its RTL change as a patch in eco/ applied to
       a copy, and have its own sign-off configuration. Here rtl/ holds the 1.2
       RTL, start/rtl the 1.1 copy, and the frozen table is in the block's own
       configuration.
     - Medium
     - None in release 1.2, whose change request asked for rtl/ to hold the
       1.2 RTL and for the frozen table in the block's configuration. Closed
       in release 1.3 by R6-1.
     -
   * - R5-10
     - The script's evaluation samples random states, so a leg or register
       that rare states alone show (a 10-bit key match) can be judged right by
       chance.
     - Low
     - The samples now choose only which start net stands in for a synthesis
       net, and only among nets that no ungated read reaches; every point
       behind an ungated read is copied, apart in the samples or not. A
       grouped class of states makes compares of two tables match. A wrong
       stand-in that the samples still miss would fail the proof, which
       decides (runs/eco_1.2.rst).
     - ``make equivalence-eco``

The ECO of release 1.3
----------------------

Release 1.3 redoes the change of 1.2 as an ECO in the requirements' form and
with a patch that gates each read once. Rows R6-1 to R6-5 are the findings on
release 1.2 that asked for it. The plan's section Functional ECO was then given,
with the requirements, to a reviewer who had no part in it, before the patch
was written; rows R6-6 to R6-14 are that reviewer's, each shown on 1.1's and
1.2's netlists and reports. The reviewer ran no layout or timing tool, so their
delays come from existing reports.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - R5-9: rtl/ held the 1.2 RTL, start/rtl a copy of 1.1's, and the
       frozen table sat in the block's own configuration.
     - Medium
     - rtl/, the constraints, the layout flow and signoff/wue.toml are 1.1's
       again; the change is eco/reads_past_end.patch, applied to a copy in
       build/eco/rtl, and signoff/wue_eco.toml signs off the ECO with the
       same limits, its [frozen] table and its goals (commit 103e0ae).
     - Sign-off's lock check and the release run
   * - R6-2
     - R5-4: the worst SS path, ``in_rd[0]`` to ``stg_wr_word[370]``, lost
       52 ps (+71.4 to +19.1), to a gate behind each read and to two copies
       that loaded the read's select decode (``_087412_``, 19.9 to 42.6 ps).
     - Medium
     - Each read is gated once, at its output or at the legs of its read cell,
       whichever the start's timing says costs less; the legs take one index
       bit behind a buffer tree (R6-6). Copies never add loads to the select
       decode (R6-9, R6-10). Setup at SS is +51.0 ps (goal +45), and the worst path loses 18.7 ps against 1.1.
     - Sign-off's slack check and goal; the ten worst SS paths of 1.1, 1.2
       and 1.3 in runs/release_1.3.rst
   * - R6-3
     - Logic of 1.1 whose loads moved to the patch stayed placed, and 154
       cells of the 1.2 layout drove nothing.
     - Low
     - The 564 start cells that drive nothing after the patch are removed, in
       turn; each is an except entry of [frozen] (eco/removed_cells.toml),
       and the record counts them.
     - Sign-off's frozen and structure checks; ``make check-loadless`` (0
       cells; the bad case has one)
   * - R6-4
     - The worst slew at SS was a patch cell's input (``eco_988/B1``, 280.5
       ps of 320).
     - Low
     - The patch's nets are routed globally and repaired against those routes,
       as the layout flow repairs after its global route, and its wide nets get
       buffer trees. The worst input slew at SS of the ECO's cells is 179.5
       ps (``eco_36/A``), against 241.2 ps of the start's cells (a macro's
       data input; sign-off's worst limited pin is an ICG's test enable at
       237.9 ps, as in 1.1).
     - Sign-off's electrical check; runs/release_1.3.rst
   * - R6-5
     - The ECO stage's script opened with a summary of its steps, and so did
       the patch script.
     - Low
     - Both begin with their first statement, as do the ECO's new files.
     -
   * - R6-6
     - The plan costed the in-range flag at 90 ps behind the index register,
       so the script chose leg gates on the inbound reads; 1.2's flag reached
       its gates 190 ps behind. In the first run the flag's gate reached the
       leg at 587 ps, 80 ps after the selects, and setup at SS fell to -15 ps.
     - High
     - A leg is gated with one bit of the index where the read cell's own
       selects set the other indexes apart (at ``in_rd`` 3 a skid read picks
       entry 1, as at 1), and the bit is a buffer on the register's output.
       The stage builds each wide net's buffer tree, and the 16 costliest legs
       of each bit have a buffer of their own. The cost model uses 30 ps a
       gate, 100 ps for a bit and 130 ps for the flag, from the runs.
     - runs/eco_1.3.rst; sign-off's slack check
   * - R6-7
     - "One gate" was taken as 25 ps, where 1.2's gates took 45 to 51 ps, and
       30 ps of 1.2's loss came before any gate.
     - Medium
     - The read gates are SLVT (20 to 35 ps in the runs), and the loss before
       the gates is removed (R6-9, R6-10). The goal of +45 ps is kept, as
       asked.
     - Sign-off's goals check
   * - R6-8
     - The [frozen] table kept placement with no except entry, so each removed
       cell would fail it, and a list pasted by hand goes stale.
     - High
     - scripts/frozen_except.py writes the patch's list as eco/removed_cells.toml,
       which signoff/wue_eco.toml includes, and make stops if the committed
       file is not the patch's own. Hold at FF, which removal could shorten,
       is +7.1 ps (1.1: +8.0), at a scan input whose driver lost a read load.
     - Sign-off's frozen check; ``make final``
   * - R6-9
     - The clone rule could clone a register, copies read index registers'
       outputs directly, and both flags were gates on the index registers'
       outputs.
     - Medium
     - Registers are never cloned; a start net that the patch reads more than
       once is read through one buffer; each flag is one OR on the index
       outputs with its inverse behind it. The index outputs still carry the
       flag, the bits' buffers and that one buffer, which is what run 8 pays.
     - runs/eco_1.3.rst
   * - R6-10
     - The repairs released every touched net, so in 1.2 they put start loads
       behind new buffers (``load_slew17475`` took ``_071565_/B`` and two
       others from ``u_ingress.unit_reset``).
     - Medium
     - Both repairs keep every start net, and the stage fails if a pin of a
       start cell leaves its start net other than where the patch moves it.
     - ``make final``
   * - R6-11
     - 1.2's router changed the wires of 231 nets whose pins were kept, six
       clock nets among them, so "the tree of clk is not touched" overstated.
     - Low
     - Text corrected: the tree's cells, places and sinks are kept, and the
       router may move a via of its wires. Sign-off's frozen check counts the
       nets.
     - Sign-off's frozen check
   * - R6-12
     - The plan expected about 3,000 rerouted nets (1.2: 3,254 by sign-off)
       and said every index was past its end in a quarter of the states (the
       tracker's in about 6%).
     - Low
     - Figures corrected from the patch script's output before the stage ran.
     - runs/release_1.3.rst
   * - R6-13
     - A copy that reached an input port would read the pin's own net, which
       the Pins section closes to repairs. 1.2's patch did not.
     - Low
     - Copies read an input behind its port buffer, and port nets are never
       taken as stand-ins.
     - Reading the patch
   * - R6-14
     - The equivalence job lost ``golden_x: dont_care``, so the frozen
       design's own proof no longer passed with the repository's job.
     - Low
     - The frozen design's job is 1.1's again, and the release's RTL has a
       strict job of its own (commit 4eb63f7).
     - CI's equivalence

The fast grade (release 2.0)
----------------------------

Release 2.0 is the same engine laid out anew at 0.833 ns in the same outline
and pins (the specification, section Fast grade). Rows R7-1 to R7-5 are the
findings on release 1.1's layout that the fast grade had to answer. The plan's
section Fast grade was then given, with the requirements, to a reviewer who had
no part in it; rows R7-6 to R7-13 are that reviewer's, each shown on the fast
grade's working layouts (runs/fast_grade.rst), and were fixed before the
release build.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - On the 1.1 layout the ten worst SS paths each lose about 50 ps to the
       clock. ``u_ingress.in_rd[0]`` is clocked at 336.9 ps through eleven
       free-tree buffers, and the capture through the root gate and the
       staging word gate splits from it at 101.9 ps. At 0.833 ns that path
       would miss by about 38 ps.
     - High
     - The tree is built for the fast grade (doc/plan.rst, Fast grade clock tree):
       SLVT gates and buffers, each gate at the middle of its loads, so that
       the long wire runs ahead of the gate in the shared part. A free launch
       and a gated capture share only the path to the root gate's driver,
       since the root gate stands ahead of every gated branch, so the fix
       asked for cannot reach these paths by the tree's shape. They are
       shortened on both sides instead, useful skew clocks launch-bound
       registers earlier (R7-6 to R7-8), and setup is repaired to 20 ps after
       global routing. On the release layout the bank macro reads into L4 share 179 to 207
       ps of their clock paths and the free ``in_rd[0]`` shares 69.7 of
       296.1 ps; the ten worst paths keep 14.6 to 27.3 ps of skew without
       derate (1.1: 18.1 to 18.8), and setup at SS is +55.1 ps at 0.833 ns.
       The part about sharing stays open for the free-to-gated paths.
     - Sign-off's slack check; the ten worst SS paths with launch and capture
       arrival, common point and skew with and without derate, beside 1.1's,
       in runs/release_2.0.rst (``make clock-paths``)
   * - R7-2
     - Insertion delay at SS is 327 to 364 ps across the block, and the 5%
       derate applies to all of it outside the common path.
     - Medium
     - SLVT tree and gates, clusters of 32 pins within 30 um, target insertion
       under 300 ps at SS from the floorplan (doc/plan.rst, Fast grade clock
       tree). Insertion at SS 245.6 to 315.2 ps (1.1: 326.8 to 364.2), 10 to 13
       levels with the gates, 1,528 SLVT buffers; clock slew at registers at
       most 55.1 ps at SS and 49.8 ps at TT.
     - ``make check-clocks`` at SS, TT and FF, figures in the release record
   * - R7-3
     - The 1.1 layout has no spare cells, so the 1.3 ECO placed 1,991 new
       cells and rerouted 4,840 nets, which a metal-only change could not do.
     - Medium
     - One group of eight logic cells and a tie-low cell for about every
       800 cells, on a lattice over the core after global placement, moved off
       the macros to the nearest free place, inputs tied, outputs open, kept
       from repairs (flow/spare_cells.tcl). 103 groups of 824 cells and 103 ties, 1.09% of the finished
       block's other cells, every point of the core within 25.8 um of a
       group.
     - ``make check-spares`` (groups, ties, open outputs, count and spread)
       with its bad case; ``make check-loadless`` exempts ``spare_*`` by name
   * - R7-4
     - Hold at FF is +7.1 ps at a tracker entry's scan input.
     - Medium
     - Hold is repaired where it arises: the chains are stitched by location,
       the repair holds every end to 5 ps after the tree and 10 ps after global
       routing, and useful skew is bounded and followed by the hold repair.
       Hold at FF is +9.4 ps in ``func`` and +9.3 ps in ``shift``, at
       input-port and scan-input paths into the inbound entries; the first
       register-to-register end is a tracker entry's scan input at +10.3 ps.
     - Sign-off's hold at FF in both modes; the ten worst hold endpoints in
       the release record (``make worst-hold``)
   * - R7-5
     - The free part of 1.1's tree reaches 160 flip-flops on every side of
       the die, so 49 clock buffers toggle in idle.
     - Low
     - The free registers are those that the RTL leaves on the free clock, which
       must see a port's first valid or an acknowledgment in their own cycle;
       the fast tree reaches no other register from the free clock. The free
       part is not smaller by construction, since the same 160 flip-flops stay
       on every side of the die, and the fast tree's idle clock power is
       measured. Idle ratio 4.5% against 4.0% in 1.3; the free tree draws 0.826 mW of
       the 1.129 mW of idle standard-cell power (1.1: 0.571 mW at 0.941 ns).
       The finding stays open.
     - ``make idle-ratio`` and ``make check-gating``
   * - R7-6
     - The useful-skew step could not move a macro: every macro's clock pin
       is driven by its own gate, and the step moved only pins behind a
       buffer. The worst path of the second working layout was a bank macro
       read into ``l4_word`` (+20.5 ps), with the macro clocked 41.5 ps after
       the capture register through three buffers of fanout 1.
     - High
     - A macro is the only load of its gate, so the gate's clock pin moves
       one level up instead (``flow/clock_skew.tcl``, commit 2ae2ee9).
     - The moves listed in the release record; sign-off's slack check
   * - R7-7
     - The step moved ``u_ingress.l1_own``, the last flop of scan chain 23,
       whose output ``scan_out[23]`` is timed in ``func``. Sign-off counts it
       as a port register, and it came to 37.9 ps of the 41.65 ps limit at
       SS.
     - High
     - The scan outputs join the ports whose registers stay in place
       (commit 2ae2ee9).
     - Sign-off's port-register skew in the slack check
   * - R7-8
     - The step chose its moves from slacks before the setup repair and
       applied them in rounds, so moves onto a gate's output delayed their
       siblings: ``l1_idx[2]`` went from 21.6 to 16.4 ps, and 32 moves gained
       nothing at SS (+21.4 ps without, +20.5 ps with) while the register
       clock spread doubled.
     - Medium
     - The step runs after the setup repair, no pin moves onto a gate's
       output, each move is timed at once and taken back unless the cell's
       paths out gain and the block's worst slack holds, and at most 48 moves
       are made (commit 2ae2ee9). A leaf buffer that the moves leave without
       load is removed (commit b53c05c), which the loadless check asked for.
     - The moves and take-backs in the CTS log and the release record
   * - R7-9
     - The tree script swapped every gate to SLVT, but the repairs swapped 50
       of them back to LVT and RVT after the tree was balanced, each moving
       its branch by 4 to 6 ps.
     - Medium
     - The fast grade bars the LVT and RVT clock gates from every repair
       (``flow/platform.tcl``, ``flow/corners.tcl``, commit 2ae2ee9).
     - The gate count by Vt in the release record
   * - R7-10
     - The plan's register budget took 50 ps of clock to output and 25 ps of
       setup; the scan flop has 103 ps and 39 ps at SS, which leaves about
       640 ps, not 700. The clock's part of the 1.1 miss did not add up.
     - Low
     - Budget restated from the library figures (commit 9bdf704).
     - The plan, section Timing budget
   * - R7-11
     - The plan did not say what a metal-only change can do with the spares,
       and its reason for having no spare flip-flop did not hold for a flop
       on a gated leaf.
     - Low
     - The plan gives the class of change that the pool serves and the real
       reason: a spare flop would be a register that the RTL lacks, which the
       paired proof of the final netlist refuses (commit 9bdf704).
     - The plan, section Spare cells
   * - R7-12
     - The only evidence that the standard grade is unchanged was a ``make
       frozen`` run before later edits of shared flow files.
     - Low
     - ``make frozen`` and release 1.3's ``make signoff`` run again at the
       release commit.
     - The release runs in runs/release_2.0.rst
   * - R7-13
     - Text that the scripts did not do: hold margins after the tree, a Vt
       count by sign-off (the floorplan check makes it), a 25 ps skew step,
       a cluster of twenty registers and dropped lattice points in comments,
       and a stray configuration file.
     - Low
     - Text and comments corrected, file removed (commit 9bdf704).
     - Reading the plan against the scripts

Release 2.1, the revision register
----------------------------------

Release 2.1 adds the ``REVISION`` register to the fast grade as a metal-only
ECO on release 2.0's routed layout (the specification, section Revision
register). Rows R8-1 to R8-5 are the findings that the change had to answer
before it was made. The plan's section Revision register was then given, with
the requirements, to a reviewer who had no part in it; rows R8-6 to R8-16 are
that reviewer's, checked on the working build and fixed or answered before the
release build.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R8-1
     - The usual incremental route destroys and reroutes each touched net, and
       its repair passes move neighbouring wires too. A touched net that runs
       partly on M5 to M7 in 2.0 would change a held mask when rerouted.
     - High
     - The plan lists the 21 touched nets with their 2.0 layers, all within
       M1 to M4, and picks the cut points for that (the address register's QN
       pins, the AO32's A3 pin, the answer registers' data pins). The touched
       nets are routed alone in M2 to M4 on a copy in which every other net is
       special and cannot move, and only their routes are spliced into the
       patched DEF (commits 53818e0, 377b2fe). After the ECO every touched net
       uses M1 to M4 and V1 to V3, and the GDS differs from 2.0's in six masks
       (V1, M2, V2, M3, V3, M4).
     - Sign-off's frozen check with the held layers; ``make metal-nets``
       (layers before and after) and the mask comparison, in the release
       record
   * - R8-2
     - The decode of 0x0A, the two OR terms into read data and the change to
       ``error`` need about a dozen gates of the pool's kinds, and the groups
       nearest ``u_regs`` may not hold enough of each.
     - High
     - The patch reads 2.0's own decode of address bits 7:4 and its inverted
       address outputs, so it needs eight gates: NAND2x1 twice, AO22x1 three
       times, one AOI22x1, OAI22x1 and NOR2x1, with paired pins standing in for
       NOR2, NAND2 and OR2. ``scripts/spare_patch.py`` maps them before routing
       onto groups 67 (six gates), 66 and 68, at most 32.2 um from the farthest
       pin.
     - ``make check-spares`` (each used spare with its distances) and the
       spare table in the plan and the release record
   * - R8-3
     - A testbench that simply expects ``REVISION`` fails 1.3 and 2.0, and
       one that accepts either answer tests nothing.
     - Medium
     - ``+revision=XXXX`` gives the expected value, and release 2.1's design
       description passes it to every bench run. Without it, 0x0A is unmapped
       as before (commit 4a809da).
     - Sign-off's bench check of all three configurations; ``make
       bench-revision-bad``: 2.0's RTL with the value and 2.1's without it
       must both fail
   * - R8-4
     - Hold at FF is +9.4 and +9.3 ps in 2.0, and an incremental route can move
       neighbouring wires and clock trunks.
     - Medium
     - No wire but the touched nets' moves: the other nets are special in the
       routing copy and their DEF lines are 2.0's, and the final database must
       write the final DEF to the byte. The clock nets are untouched. In the
       release run hold at FF is +9.2 ps in ``func`` and +9.1 ps in ``shift``
       (2.0's rerun at the same commit: +9.4 and +9.3 ps), at the same
       input-port ends, whose launch (the mean clock arrival at the port
       registers) came 0.2 ps earlier.
     - Sign-off's hold at FF in both modes; the ten worst hold endpoints
       before and after in the release record
   * - R8-5
     - No committed checksum held 2.0's routed database, and the testbench
       change is an input to the 1.3 and 2.0 builds.
     - Medium
     - ``make frozen-fast`` rebuilds 2.0 and checks its final DEF and netlist
       against eco/fast_start.sha256. The sign-off of 1.3 and of 2.0 runs
       again in full at the release commit, beside 2.1's.
     - The reruns' verdicts in the release record: at 446ee69, 2.0 SIGNOFF
       PASS (30 passed, final DEF ab40885e…) and 1.3 SIGNOFF PASS (31 passed,
       frozen 7 of 7, final DEF df8723c1…), every own check passing
   * - R8-6
     - Nothing compares the masks with 2.0's: the frozen check reads the DEF,
       and 2.0's GDS has no checksum, since its bytes differ between builds.
     - Medium
     - ``make metal-masks`` (``scripts/mask_diff.py``) compares the two GDS
       files layer by layer and cell by cell, and fails on a difference outside
       M1 to M4 and V1 to V3, in any cell but the top, or in a via placement
       that draws outside them. On the working build: six masks differ, all 264
       child cells are equal, in 26 s.
     - ``make metal-masks`` and its bad case (an M5 shape moved and a V4 via
       added)
   * - R8-7
     - ``make signoff`` builds release 1.3 alone; release 2.1 needs its own
       command.
     - Medium
     - No change: the block is one level, and each release of it is built by
       its own command from the same commit (``make signoff``, ``make
       signoff-fast``, ``make signoff-fast-eco``), which the README lists.
     - The release record holds all three runs
   * - R8-8
     - The plan's section on a later value said the select and the tie-offs
       stay, but every change reroutes the access strobe, the select, the data
       nets and the ties whole, in the same seven masks; groups 66 to 68 have
       no AO22 left; bit 0's gate 32 um away took its path from +371 to +267 ps.
     - Medium
     - The plan gives that cost, the nearest free AO22 (17 to 25 um away) and
       how a change could be made cheaper in advance (commit e8195a2).
     - The plan, section Setting a later value
   * - R8-9
     - The plan argued timing from 2.0's figures alone and did not say what was
       run on 2.1.
     - Low
     - The release record gives every check that ran on 2.1, its figures and
       what was not run.
     - runs/release_2.1.rst
   * - R8-10
     - Five touched nets are scan links, which the plan did not mention.
     - Low
     - They keep their scan pins, so the chains keep their order (commit
       e8195a2).
     - ``make check-scan SCAN_STAGE=final`` on 2.1's netlist
   * - R8-11
     - A special net keeps only the kit's spacing, so the routing copy drops the
       clock nets' double-spacing rule.
     - Low
     - The copy widens those nets' wires by the rule's extra spacing, and the
       splice stops if any item of the router's report names a touched net
       (commit 377b2fe). The routes came out the same.
     - ``make metal-splice-bad``
   * - R8-12
     - "Seven of the fifteen masks" is wrong: M1 to M9 and V1 to V9 are
       eighteen.
     - Low
     - Corrected (commit e8195a2).
     - The plan
   * - R8-13
     - The plan said the register lets the firmware tell the grades apart, but
       1.3 and 2.0 both answer 0x0A with ``error``.
     - Low
     - Reworded: it tells release 2.1 from the others (commit e8195a2).
     - The plan and the interface
   * - R8-14
     - Comments cited a section "Metal-only ECO", which is called Revision
       register, and by file name.
     - Low
     - Cited by title and section (commit 377b2fe).
     - Reading the files
   * - R8-15
     - ``make metal-nets`` could not fail, and the final stage writes the
       antenna report without stopping on it.
     - Low
     - ``make metal-nets`` is a report and stands among the reports of the
       sign-off target, not among the checks; the held layers are sign-off's
       frozen check, and the antennas sign-off's antenna check, which the
       project does not repeat. The final stage stops on the router's own
       violations.
     - Sign-off's frozen and antenna checks
   * - R8-16
     - The bench read no address one bit from 0x0A but 0x0B, so a decode that
       ignores a bit could pass on the RTL.
     - Low
     - 0x0E, 0x1A, 0x2A, 0x4A and 0x8A join the unmapped addresses (0x02 and
       0x08 are registers and read as such) (commit e2a3e08).
     - Sign-off's bench and mutant checks

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 lays the standard grade out anew in the compact outline of the
specification (the specification, section Compact derivative). Rows R9-1 to
R9-7 are the findings that the derivative had to answer before its layout
work. The plan's section Compact derivative was then given, with the
requirements, to a reviewer who had no part in it; rows R9-8 to R9-15 are that
reviewer's, answered in the plan and on the working build before the release
build.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R9-1
     - The core is 160.92 um wide. Two bank pairs and the staging columns
       leave 31.96 um beside them, against 42.22 um at 53%, so the shares of
       the standard grade give an ingress strip of about 8 um behind 807 west
       pins, a gap of about 4.8 um between the bank pairs and an egress strip
       of about 12.8 um.
     - High
     - The strips are derived anew from release 1.1's region densities at
       global placement (the plan, Compact derivative, Floorplan): the bank
       pairs stand apart by their halos alone, since the gap held 54 um2 in
       the bank rows, the ingress strip is 7.56 um, the gap before the staging
       columns 6.45 um and the egress strip 13.78 um. No macro moves or turns,
       and the plan gives the reason. Each region's expected cells and density
       are tabled (commit f3c4e08).
     - Region densities at global placement (``scripts/region_density.py``)
       and the congestion map, in the release record
   * - R9-2
     - Between two bank rows of 84 um the centre band is 75.5 um high, against
       90.9 um at 53%, and holds the tracker, the lookup arbiter and the ring
       registers, while the staging write word and the lookup crossbar cross
       it or the macros.
     - High
     - The plan gives the band's 5,037 um2 of cells at about 0.63 in 8,058 um2
       and the tracks of the wide crossings on M4 and M6, the binding cut being
       M6 over the western staging column (R9-9).
     - Global-route over-capacity edges and the detailed router's violations
       (0), in the release record
   * - R9-3
     - About 134 mW now flows through 11% less core, and the grid's straps must
       line up with the new macro positions.
     - Medium
     - The grid keeps the standard grade's pitches from the new core's corner,
       and the macro grid follows each macro. The plan estimates the drop near
       2%.
     - Sign-off's grid and IR-drop checks (at most 3% a rail)
   * - R9-4
     - The standard grade's hold at FF is +7.1 ps at a tracker entry's scan
       input. Shorter wires cut it, and hold buffers need room beside those
       flops.
     - Medium
     - Hold is repaired where it arises (5 ps after the tree, 10 ps after
       global routing, 8 ps at the ECO stage), and the band's expected density
       leaves room for the buffers.
     - Hold of at least 0 at FF in both modes, and the ten worst hold
       endpoints, in the release record
   * - R9-5
     - The derivative adds a variant to flow scripts that 1.1, 1.3, 2.0 and 2.1
       also read.
     - Medium
     - The derivative's floorplan is a script of its own
       (``flow/compact/floorplan.tcl``). The shared scripts switch on the grade
       (``new_layout`` for the fast grade's tree, spares and margin in both new
       layouts, ``spare_fill_reach`` for the derivative alone), and no setting
       of the standard or fast grade changes.
     - ``make frozen`` and ``make frozen-fast`` match their checksums, and
       full sign-off reruns of 1.3, 2.0 and 2.1 with ``--release`` at the
       release commit, in the release record
   * - R9-6
     - 3.0 and 2.1 differ in ``REVISION`` alone, so a wrong value or a build
       that takes the wrong patch passes every check but a read of 0x0A.
     - Medium
     - The value is read from ``eco/compact_revision.txt`` alone, the build
       checks that the copy of 2.1's RTL differs in that line, and the bench
       runs with ``+revision=0300``.
     - ``make bench-revision-compact-bad`` (3.0's RTL with 0201 fails at 0x0A
       alone) and ``make equivalence-compact-bad`` (3.0's synthesis against
       2.1's RTL fails)
   * - R9-7
     - The README has grown to about 27,000 characters with a narrative of
       every release.
     - Low
     - Cut to the design, one picture, the releases table, one table of
       targets with a column a release, the build commands and what is open;
       the narratives stay in runs/ (commit 3b513ed).
     - Reading the README
   * - R9-8
     - The plan's lattice of 10 by 15 with 103 groups, kept by an even share of
       its points, leaves one group in the ingress strip beside bank 0, whose
       rows are 3.6 um wide outside the halo. The core's west edge at
       (2.16, 67.16) is 32.2 um from the nearest group, over the 26 um reach.
     - Medium
     - The derivative alone adds groups at the nearest left-over lattice point
       until every core point outside the halos is within 23 um of a group's
       corner (``flow/spare_cells.tcl``, ``spare_fill_reach``): 109 groups,
       the farthest point 17.6 um from a group. The plan says so.
     - ``make check-spares`` at 26 um, in CI at global placement and in the
       release run
   * - R9-9
     - The write word is 640 bits, not 576, and the binding cut is M6 over the
       western staging column, where M1 to M4 are blocked and M5 and M7 run
       north and south: about 800 tracks after straps and derating within the
       band, crossed by 751 nets on the working build (291 of them write data).
       The global router left 31 edges over capacity, all at x 116.9 to 125.4.
     - Medium
     - The plan restates the crossing on that cut, and defines the gate before
       detailed routing as in release 2.0: no edge over capacity without free
       tracks beside it, and no violation after detailed routing. The
       standard grade's and the fast grade's own runs left 39 and 74 such
       edges, and detailed routing ended clean in every run.
     - The congestion map and the router's violations (0), in the release
       record
   * - R9-10
     - The region table breaks its own targets on release 1.1's cells: the
       staging gap at 0.54 against 0.50, the band at 0.625 against 0.60, and
       the split of the last 5.24 um is not in proportion.
     - Low
     - Arithmetic corrected: the egress strip gives 3.2 um and the staging gap
       2.0 um, the targets are those expected at global placement (staging gap
       under 0.55, band 0.65), and no blockage bounds them.
     - Region densities at global placement, in the release record
   * - R9-11
     - Power and the idle ratio are not budgeted. Release 1.3 had 1.54 mW under
       the 136 mW goal, and the fast grade's tree adds about 0.84 mW at this
       clock, for an estimate of 135.3 to 135.7 mW and an idle ratio near 4.5%.
     - Medium
     - The plan gives the budget. The first sign-off run with the fast grade's
       tree drew 134.9 mW but idled at 5.5%, over the 5% target, since the
       tree's free part held 65 SLVT buffers. The derivative takes the
       standard grade's LVT tree, with 41 buffers in its free part, and idles
       at 3.7% (commit 3d1197f).
     - Sign-off's power goal and ``make idle-ratio``, in the release record
   * - R9-12
     - The plan expects 240 to 300 ps of insertion delay at SS, and the working
       build has 297 to 326 ps. The root gate leads the registers by about
       254 ps, its enable was the worst endpoint after the tree (-6.9 ps), and
       the worst routed path captures 49 ps early.
     - Low
     - The plan gives the standard grade's tree (R9-11), whose insertion delay
       is expected at 300 to 345 ps, the root gate's lead and its enable's
       budget, and useful skew as the remedy should either path fall under the
       20 ps margin after routing. The working build's tree gives 329 to
       354 ps at SS, and no useful skew was needed.
     - ``make check-clocks`` and the ten worst setup paths with their clock
       arrivals (``make clock-paths``), in the release record
   * - R9-13
     - The interface gives ``REVISION`` as 0x0201 in release 2.1 alone, and its
       rule for setting ``clk`` does not say that 0x0300 is a part at the
       standard rate.
     - Low
     - The interface gives the value by release and the clock by major
       release, and the integration notes give 3.0's outline, abstract, pins
       and models.
     - Reading the interface and the integration notes
   * - R9-14
     - The plan says that the inbound data pins face the band and the southern
       row; 166 of them lie along bank 2 in the northern row.
     - Low
     - Sentence corrected: the inbound data pins run from the southern row
       across the band and along bank 2, as in the standard outline.
     - Reading the plan against ``views/compact/wue_pins.csv``
   * - R9-15
     - The plan does not commit to rerunning the older releases' sign-off after
       the shared scripts and own checks change, and is silent on CI, where
       mutants of an RTL that differs from 2.1's in one constant take
       7 to 15 minutes.
     - Low
     - The plan states the reruns of 1.3, 2.0 and 2.1 at the release commit
       and what CI runs. The mutant and coverage runs stay, because the
       derivative is a release of its own whose testbench results must stand
       on its own RTL.
     - The reruns in the release record, and CI's time on the last commit

The cache and acknowledge mends (releases 1.4, 2.2 and 3.1)
-----------------------------------------------------------

Two faults were found in the RTL that every release shared: the sharer cache
compared ``line[36:12]`` alone, and a core reset cut the ring acknowledge
short. The mends (the specification, section Functional ECO) were given, with
the requirements and the specification, to a reviewer who had no part in them,
who worked cases through the mended RTL in simulation and in the flow's timing
of the working builds. The reviewer found no fault in the compare, the
allocation, the check bits, the edits of hit ways, the sweep, the acknowledge
across core, ring and both resets, the access gate or the idle gating; the L4
to L5 paths from the new bits have at least 139.8 ps of setup slack at SS in
the fast grade's working build (104.0 ps is the stage's worst, from other bits)
and 238.6 ps in the standard grade's ECO. Rows R10-1 to R10-6 are that
reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R10-1
     - The crossing's reason says request and acknowledgment are levels held
       until the other side answers, but a ring reset 6 ring cycles after the
       acknowledge rises drops the request unanswered, and the acknowledge
       then falls less than one ``ring_clk`` period after it rose (7 of 90
       offsets).
     - Low
     - The reason stands as it is. The request falls unanswered only while the
       node is in reset, or while ``core_up`` is low and the core does not act
       on it, and the node raises no new request until it sees the
       acknowledge low.
     - ``make check-ring-reset``, whose ring reset sweep requires that the node
       raises no request while its synchronized acknowledge is high
   * - R10-2
     - The specification resets every control register from its unit's reset
       register, which the acknowledge no longer follows, and never asks for
       both resets at power-up: with ``ring_rst_n`` held high and the node in
       an unknown state with its request high, the acknowledge stays unknown
       after the sweep.
     - Low
     - The specification names the acknowledge as the one exception and adds
       the held acknowledge to the access gate's enable; the interface asks
       for both resets at power-up, with both clocks running.
     - ``make check-reset-x`` (both resets from an unknown state)
   * - R10-3
     - The pipeline table put the entry correction at L5, but the RTL corrects
       the ways before the L4 register, so L4 to L5 holds the tag compare and
       way choice alone, on which the widened compare's timing rests.
     - Low
     - The table says what the RTL does.
     - Sign-off's slack check in each release run
   * - R10-4
     - The flip-flop counts of the scan capacity and of the fast grade's tree
       predate the 32 new tag registers.
     - Low
     - The release records give the new counts and chain lengths.
     - ``make check-scan`` and the floorplan check in each release run
   * - R10-5
     - The cache's entry format is given nowhere, though ``INJECT`` and the
       shortened code refer to it and bits 37:36 now hold ``line[1:0]``.
     - Low
     - The specification gives it in a table (section Operation).
     - The testbench's ecc and ownership runs
   * - R10-6
     - The ring reset test ran only at 0.941 ns. At 0.833 ns its 30-cycle core
       reset ended before the 6-cycle ring reset and a later wait became a
       negative delay.
     - Low
     - The test takes the grade's period and derives its waits from both
       clocks.
     - ``make check-ring-reset GRADE=fast``

Lesser items
------------

.. list-table::
   :header-rows: 1
   :widths: 44 8 28 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L5 is the deepest stage, about 980 ps in RVT for syndrome, correction,
       tag compare and way select.
     - Low
     - The syndrome may be computed in L4 behind the macro read.
     - Synthesis and placed timing at SS
   * - The oldest-first egress pick into the staging read address is about
       1.2 ns in RVT.
     - Low
     - The pick is registered ahead of the staging read address (E0).
     - Placed timing at SS
   * - Gated and free port registers see different clock latencies.
     - Low
     - Both must stay within the sign-off port-register skew of 5% of the
       period.
     - Sign-off port-register skew check
   * - The 2,524 macro inputs need about 50 ps of hold each, so hold buffers
       crowd the bank and staging channels.
     - Low
     - None in the plan. Hold is repaired in the channels and checked at FF.
     - Placed hold at FF
   * - A row rewrite could rewrite an uncorrectable way with a new code word
       and hide the error.
     - Low
     - The untouched ways' code words are written back exactly as read.
     - Run ``ecc``
   * - ``in_ready`` stays high for two or three cycles after ``rst_n`` falls.
     - Low
     - The interface states what a transfer in those cycles becomes.
     - Run ``reset``
   * - The ring node's copy of the core reset could come out of reset before
       the core.
     - Low
     - It resets to the in-reset value.
     - Runs ``reset`` and ``ring``
   * - A duplicated acknowledgment decremented a count twice, and two in one
       cycle for one tracker counted once.
     - Low
     - The count is the mask of destinations still to acknowledge.
     - Message model (``ONE_ACKNOWLEDGMENT_PER_CYCLE``); run ``random``
   * - Acknowledgments and credits of abandoned updates arrive during the
       256-cycle sweep.
     - Low
     - They find every tracker free or every counter full, and are dropped
       and counted.
     - Run ``reset``
   * - Credits returned while egress is gated were lost.
     - Low
     - Credit counters run on the free clock.
     - Run ``credits``
   * - A chained tracker can point at an older tracker that is freed and
       reused in its own L6 cycle.
     - Low
     - A pointer is dropped when its predecessor leaves the chain, also in
       the decision cycle of the tracker that holds it.
     - Pipeline model (``NO_FREED_CORRECTION``); run ``sameline``
   * - Up to three trackers become ready to complete in one cycle.
     - Low
     - One enters the completion queue each cycle, and the others wait in
       their entries.
     - Run ``random``
   * - Holds at L1 lengthen the lookup beyond six cycles.
     - Low
     - The lookup latency is reported for a request taken at once and under
       load.
     - Runs ``burst`` and ``workload``
   * - Steady ownership traffic halves the inbound rate through alternation.
     - Low
     - The sustained window carries writes alone.
     - Run ``workload``
   * - The grid has no M7 straps, so M8 reaches M6 through stacked vias over
       the 30 mW staging region.
     - Low
     - None in the plan. The static drop is checked against the 3% limit.
     - Sign-off IR drop
   * - Choosing ``N_TRACKERS`` by cell count could be read as logic added to
       reach a size.
     - Low
     - None needed: the count stays in the range that the requirements
       accept, and the rate sets its lower end.
     -
