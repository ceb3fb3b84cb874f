Release 2.1, working runs
=========================

Release 2.1 adds the ``REVISION`` register to release 2.0 by a metal-only ECO
(doc/plan.rst, Revision register). The ECO stage takes about a minute, so each
working run below is the whole stage on the rebuilt 2.0 database
(``build/fast`` at eco/fast_start.sha256), followed by the checks named. The
release run has a record of its own (runs/release_2.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - What ran
     - Finding and fix
   * - M1
     - 53818e0
     - The first stage: patch, routing of the 21 touched nets alone in M2 to
       M4 with the other 77,910 nets special, splice, and a final session
       that read the spliced DEF into a new database. ``signoff run --only
       frozen``: 18 of 18. The strict proofs against the new synthesis:
       EQUIVALENT, and 2.0's netlist NOT-EQUIVALENT at three points.
     - The abstract written from that database listed ``VDD`` and ``VSS``
       first, since a database read from a DEF takes the supply pins in the
       DEF's order, so it differed from views/wue.lef in its pin order. The
       final database is now 2.0's with the patch and the touched nets'
       routes encoded from the final DEF, and the stage stops unless it
       writes the final DEF to the byte. The abstract and the pin order then
       equalled views/wue.lef and views/wue_pins.csv.
   * - M2
     - 377b2fe
     - The routing copy with the clock nets' wires widened by their
       double-spacing rule.
     - The router reported 589 items in the copy, all between held nets that
       the widening pushes together, and none on a touched net; the touched
       nets' routes and the final DEF (fa7d5030…) came out as in M1. The
       splice now stops on any item that names a touched net.
   * - M3
     - 9992426
     - ``make signoff-fast-eco SIGNOFF_FLAGS=--record`` on the working build,
       64 min.
     - SIGNOFF FAIL: 26 passed, and equiv, power, ir and goals failed.
       Sign-off's equivalence check left 599 of 18,027 registers undecided
       (``u_ingress.granted_uncorrectable[0]``, ``u_ingress.stg_wr_word[13]``,
       ``u_lookup.g_bank[1].u_bank.l4_word[1][0]`` and others) between the
       final netlist, whose structure is 2.0's, and a new synthesis of 2.1's
       RTL, whose flat structure differs across the ingress and lookup
       datapaths. The project's own strict proof of the same pair passed in
       8 s. The power and drop checks found no bench run named
       ``test=workload``, since 2.1's runs carry ``+revision=0201``. Fixes
       (8a50144, 0d83741): the netlist of record is 2.0's synthesis with the
       same patch, proved against 2.1's RTL and paired with the final
       netlist; the power workload names the run with its plusarg. Every own
       check that ran passed but the bank macro power, which needs the
       failed power check's table.
   * - M4
     - c2195ed
     - ``signoff run`` with ``--record`` on the same layout, ``--only
       power,ir``, ``--only equiv`` and ``--only size``, and ``--only
       gatesim,structure`` on the netlist of record.
     - Power 152.45 mW at TT (macros' Liberty part 39.47 mW), IR drop 1.92%,
       as in 2.0. Equiv 6 of 6 in 69 s against the patched synthesis. Size
       gives 63,495 synthesized cells (2.0's 63,487 and the eight gates).
       Gatesim 22 of 22, structure 7 of 7. ``make check-macro-power`` on the
       power table: bank macros 4.395 mW. The wue_fast_eco rows of
       runs/signoff.csv are M3's and M4's figures.
