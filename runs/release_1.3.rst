Release 1.3
===========

Release 1.3 of ``wue`` is commit ec03012. It has the function of release 1.2
(every read past a table's end is zero, doc/plan.rst, Reads past a table's
end) and takes it into the routed layout of release 1.1 (commit d904bcc) by a
functional ECO in the requirements' form (doc/plan.rst, Functional ECO): rtl/,
the constraints, the layout flow and signoff/wue.toml are 1.1's, the change is
eco/reads_past_end.patch applied by make to a copy in build/eco/rtl, and
signoff/wue_eco.toml signs off the ECO with the same locked limits, its
[frozen] table and its own goals. The patch gates each read once, where the
start's timing says it costs least, and the 564 cells of 1.1 that it leaves
without load are removed.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of ec03012, with a copy of the lock beside it, on 8 cores. It took 64 min 44 s.
It rebuilt release 1.1 from rtl/ with the layout flow (``make frozen``: the
final DEF and netlist matched eco/start.sha256, bf4b7d91… and 6ef8a9d0…),
applied the patch to the copy, synthesized it, found the patch, ran the ECO
stage, wrote the views, ran the whole sign-off of signoff/wue_eco.toml in both
modes at SS, TT and FF, wrote the worst paths and the slew figures, and then
ran every own check. ``make signoff`` exited with status 0. The excerpt is
runs/signoff/make_signoff_ec03012.txt (scripts/signoff_excerpt.sh).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  frozen       7 of 7 items passed, 415 s
            note: placement: frozen.except allows 564 changes
    PASS  slack        36 of 36 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 1905 s
            note: not a full proof: 1687 of 57322 compare points rest on 20000 random cycles (u_ingress.granted_corrected[0], ...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue_eco: 31 passed; not applicable: antenna, levels, faults

signoff/pending holds no row. The record check compared the run's figures with
the wue_eco rows of runs/signoff.csv, which the working build's sign-off run
with ``--record`` wrote (commit 5fb06e5), and all 23 agreed. The timing models
built in the run equal those committed in views/eco byte for byte, and the
abstract and pin order built from the ECO's layout equal 1.1's
(views/wue.lef, views/wue_pins.csv; sign-off's rebuilt check, 4 of 4). The
final DEF is df8723c1…, the netlist 74841a28… and the GDS e4b2838e….

Own checks in the release run, all passing:

- the ECO's proofs: the synthesis of the patched copy against the copy, and
  the final netlist against that synthesis with registers paired by name, both
  equivalent under the strict job (no unknown may take a value); and their bad
  case, 1.1's final netlist against the same synthesis, not equivalent (exit
  status 1, 823 points apart);
- no cell without load (``make check-loadless``: every cell of the final
  netlist drives a load or a port, taps, fill and ties aside);
- floorplan and SLVT share (4.7% of 76,229 cells; at most 28%);
- scan (48 chains of 66 to 382 flops, all 17,993 scan flops, every chain
  shifting), the four-state reset, latency (6 cycles at once and from the
  grant, 1 from the staging read), clock gating (30,462 accesses and as many
  edges in the workload, 0 misses);
- idle ratio (4.0%) and bank macro power (4.012 mW);
- clock insertion and skew (``clk`` at SS 326.8 to 364.3 ps, 37.4 ps);
- the abstract, port timing against sign-off (within 0.0098 ps) and both
  timing models (3,132 figures each, none outside its port's window).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - 1.3 (release run of ec03012)
     - 1.2 (311be53)
     - 1.1 (d904bcc)
   * - Sign-off with the release bars
     - SIGNOFF PASS on signoff/wue_eco.toml, 31 passed, frozen 7 of 7,
       pending empty
     - SIGNOFF PASS on the block's own configuration, frozen 6 of 6
     - SIGNOFF PASS
   * - Setup, ``func`` at SS (goal at least +45 ps)
     - +51.0 ps
     - +19.1 ps
     - +69.7 ps
   * - Hold at FF, ``func`` / ``shift`` (at least 0)
     - +7.1 / +7.1 ps
     - +8.0 / +8.0 ps
     - +8.0 / +8.0 ps
   * - Power at TT, sustained workload (goal at most 136 mW)
     - 134.46 mW
     - 134.28 mW
     - 134.09 mW
   * - Macros' Liberty power (goal at most 37.2 mW)
     - 35.16 mW
     - 35.16 mW
     - 35.16 mW
   * - Idle ratio, standard cells (at most 5%)
     - 4.0%
     - 3.9%
     - 3.9%
   * - Abstract and pin order equal to 1.1's
     - yes, byte for byte
     - yes, byte for byte
     - (the reference)
   * - Timing models renewed, model check passing
     - yes (views/eco)
     - yes
     - yes
   * - Start cells without load (taps, fill and ties aside)
     - 0; 564 removed, each an except entry
     - 154
     - 0
   * - ECO proofs and bad case
     - both equivalent (strict), bad case 823 points apart
     - both equivalent, bad case 822 points apart
     - (no ECO)

Frozen figures
--------------

Sign-off's frozen check compares the final layout with the rebuilt start
(``build/wue/final/wue.def``, release 1.1's DEF, bf4b7d91…), keeping ports,
pins, pin order, outline, placement and clock tree. Its only except entries are
the 564 removed cells (eco/removed_cells.toml, each with its reason); no other
change was found, and no except entry matched nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate for 1.3
     - Release 1.3
     - Release 1.2
   * - cells_added
     - about 2,000
     - 1,991
     - 1,256
   * - cells_removed
     - 564
     - 564
     - 0
   * - cells_resized
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - about 4,100
     - 4,840
     - 3,254
   * - placed cells, fill and taps left out
     -
     - 76,229
     - 76,058

The 1,991 added cells are the patch's 1,875 and the 116 buffers of the trees
that the stage builds on the patch's wide nets (the index bits and flags). The
electrical repair against the global routes found no net to repair and added
no cell, and the repair round after routing changed no net. The stage rerouted 4,113 touched nets; sign-off
counts 4,840, since detailed routing also moved wires of neighbouring nets,
as the plan allows (review row R6-11). The plan's net estimate, written from
the patch script's figures before the stage ran, fell short by about 15%, as
1.2's did by a fifth.

The 564 removed cells are 517 cells of the synthesis netlist, 28 cells that
the 1.1 flow remapped, 14 of its timing buffers and 5 of its hold buffers, each
of which drove nothing once its loads had moved to the patch, in turn. By
kind, the largest groups are AO32 (98), AO221 (79), OA332 (76), AO21 (41),
AND4 (40) and inverters (36). Removing the hold buffers shortened no checked
path below the limits: hold at FF is +7.1 ps in both modes, at a tracker
entry's scan input whose driver lost a read load (review row R6-8).

Patch cells by read
-------------------

``scripts/patch_by_read.py`` counts each patch's cells by the table read that
they gate, from the patch script's map and Tcl and the start's netlist (1.3:
the release run's build; 1.2: a clean clone of 311be53 built with ``make
final``, whose final DEF is 1.2's, 454d0022…). A read gated at its output takes
one gate; a read gated at the legs of its read cell takes a gate on each leg
that an index past the end can select, and gates are shared between reads of
one cell.

.. list-table::
   :header-rows: 1

   * - Read index
     - Reads gated, 1.2 / 1.3
     - At output, 1.2 / 1.3
     - At legs, 1.3
     - Gate cells, 1.2 / 1.3
     - Flag and bit cells, 1.2 / 1.3
   * - ``in_rd`` (inbound head)
     - 641 / 641
     - 641 / 27
     - 614
     - 641 / 705
     - 2 / 5
   * - ``own_rd`` (ownership head)
     - 28 / 28
     - 28 / 1
     - 27
     - 28 / 55
     - 2 / 5
   * - ``queue_rd`` (completion queue)
     - 37 / 37
     - 37 / 19
     - 18
     - 37 / 49
     - 2 / 5
   * - ``head_idx`` (tracker head)
     - 9 / 9
     - 9 / 9
     - 0
     - 9 / 9
     - 1 / 1
   * - Not by read: copied cells, clones, buffers on start nets
     -
     -
     -
     -
     - 514 / 1,041

Each patch gates the same 715 reads. 1.2 put a gate on every read's output and
took the in-range flag from gates on the index registers' outputs; 1.3 gates
659 reads at 762 legs with one index bit behind a buffer, and 56 at the output.
In 1.3 the 1,041 cells not by read are 513 copied cells, 163 clones and 365
buffers that keep each start net to one new load; in 1.2 they are the 513
copied cells and one flag that feeds no gate (1.2's patch made eight flags and
used seven).

Ten worst setup paths at SS, 1.1, 1.2 and 1.3
---------------------------------------------

The slacks are sign-off's own endpoint table (``timing/func/SS/sta.tsv``) of
three runs: the release run of ec03012 for 1.3, and ``signoff run
signoff/wue.toml --only slack`` on the 1.1 database that the release run
rebuilt (with the configuration of ec03012, which is 1.1's) and on the 1.2
database built from a clean clone of 311be53 (with that commit's
configuration). Their worst slacks equal those of the 1.1 and 1.2 release runs
(+69.7 and +19.1 ps). ``scripts/worst_endpoints.py`` lists the union of each
layout's ten worst endpoints, the startpoint of 1.3's worst path to each, and
each endpoint's worst slack in every layout.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (1.3)
     - 1.1 (ps)
     - 1.2 (ps)
     - 1.3 (ps)
   * - ``u_ingress.stg_wr_word[439]``
     - ``u_ingress.in_rd[0]``
     - +69.7
     - +21.7
     - +51.0
   * - ``u_ingress.stg_wr_word[400]``
     - ``u_ingress.in_rd[0]``
     - +73.3
     - +25.0
     - +52.9
   * - ``u_ingress.stg_wr_word[435]``
     - ``u_ingress.in_rd[0]``
     - +74.1
     - +26.1
     - +55.1
   * - ``u_ingress.l1_data_error``
     - ``u_ingress.in_rd[1]``
     - +76.8
     - +19.3
     - +55.7
   * - ``u_ingress.stg_wr_word[402]``
     - ``u_ingress.in_rd[0]``
     - +76.3
     - +28.4
     - +56.0
   * - ``u_ingress.stg_wr_word[404]``
     - ``u_ingress.in_rd[0]``
     - +76.3
     - +29.1
     - +56.3
   * - ``u_ingress.stg_wr_word[406]``
     - ``u_ingress.in_rd[0]``
     - +76.8
     - +28.6
     - +56.4
   * - ``u_ingress.stg_wr_word[396]``
     - ``u_ingress.in_rd[0]``
     - +77.1
     - +29.1
     - +56.7
   * - ``u_ingress.stg_wr_word[119]``
     - ``u_ingress.in_rd[1]``
     - +97.8
     - +20.4
     - +57.0
   * - ``u_ingress.stg_wr_word[410]``
     - ``u_ingress.in_rd[0]``
     - +75.8
     - +29.1
     - +57.7
   * - ``u_ingress.stg_wr_word[334]``
     - ``u_ingress.in_rd[1]``
     - +81.1
     - +26.9
     - +60.2
   * - ``u_ingress.stg_wr_word[370]``
     - ``u_ingress.in_rd[0]``
     - +71.4
     - +19.1
     - +62.7
   * - ``u_tracker.alloc_idx_q[1]``
     - ``u_ingress.l1_valid``
     - +72.2
     - +35.3
     - +72.2
   * - ``u_tracker.alloc_onehot_q[50]``
     - ``u_ingress.l1_idx[3]``
     - +115.8
     - +25.6
     - +101.0
   * - ``u_tracker.alloc_onehot_q[28]``
     - ``u_ingress.g_own_entry[1].entry_request[14]``
     - +163.3
     - +26.4
     - +106.6
   * - ``u_tracker.alloc_onehot_q[7]``
     - ``u_ingress.g_own_entry[1].entry_request[14]``
     - +142.3
     - +24.5
     - +108.2

Against 1.1, the paths from the inbound read pointer ``u_ingress.in_rd`` into
the staging words and ``l1_data_error`` lose 18.1 to 21.1 ps, against 46.7 to 57.5
ps in 1.2, and the one that was 1.2's worst, into ``stg_wr_word[370]``, loses
8.7 ps. No read gate is left on them: what they pay
is the load that the patch puts on the read pointer's register outputs (the
in-range flag's OR, the index bit's buffers and one buffer for the copies,
65 ps on the register against 1.1's 59 in the working runs), ahead of the
start's own select tree (runs/eco_1.3.rst, run 8). The path into
``stg_wr_word[119]`` from ``in_rd[1]``, the index bit that gates the legs,
loses 40.8 ps: its bit drives the leg gates' tree from the same output. The
allocation prefetch paths (``u_tracker.alloc_onehot_q``) lose 15 to 57 ps
against 1.1 through the copied set interlock picks, but keep at least
+101.0 ps, and the tracker path into ``alloc_idx_q[1]`` is unchanged at
+72.2 ps.

Slew
----

``make eco-slew`` (scripts/slew_by_origin.tcl, OpenSTA with sign-off's SS
libraries and parasitics and the functional constraints) gives the worst input
slew at SS of the start's cells and of the ECO's cells:

- start cells: 241.2 ps, at a staging macro's data input
  (``u_staging.g_lane[9].u_sram.u_macro/wdata_in[3]``);
- ECO cells: 179.5 ps, at ``eco_36/A``;
- in 1.2 the worst was a patch cell's input, ``eco_988/B1``, at 280.5 ps.

Sign-off's electrical check names the ICG test enable
``u_tracker.g_entry[32].u_entry_gate.u_icg/SE`` at 237.9 ps as the worst
limited pin at SS (limit 320 ps), as in 1.1; its limit applies to pins that
Liberty limits, which the macro's data input is not.

Release 1.1, 1.2 and 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - 1.3
   * - Standard cells after synthesis
     - 63,037
     - 63,186
     - 63,186 (the patched copy's synthesis, the ECO's reference)
   * - Placed cells, fill and taps left out
     - 74,802
     - 76,058
     - 76,229
   * - Cell area
     - 12,299.8 um2
     - 12,427.5 um2
     - 12,429.6 um2
   * - Utilization
     - 59.06%
     - 59.34%
     - 59.35%
   * - Wire length
     - 694,545 um
     - 702,000 um
     - 701,085 um
   * - Power at TT, sustained workload
     - 134.09 mW
     - 134.28 mW
     - 134.46 mW
   * - Standard cells' part of it
     - 20.92 mW
     - 21.12 mW
     - 21.30 mW
   * - IR drop, VDD / VSS
     - 1.49% / 1.70%
     - 1.49% / 1.70%
     - 1.49% / 1.70%
   * - Setup, ``func``, SS / TT / FF
     - +69.7 / +217.9 / +276.4 ps
     - +19.1 / +214.9 / +277.3 ps
     - +51.0 / +217.6 / +276.2 ps
   * - Hold, ``func``, SS / TT / FF
     - +23.9 / +15.9 / +8.0 ps
     - +23.9 / +15.9 / +8.0 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6.312 / +6.534 / +6.658 ns
     - +6.313 / +6.534 / +6.658 ns
     - +6.312 / +6.534 / +6.658 ns
   * - Hold, ``shift``, SS / TT / FF
     - +23.4 / +15.9 / +8.0 ps
     - +22.1 / +15.9 / +8.0 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Clock skew, ``clk`` (sign-off's figure)
     - 37.8 ps
     - 37.9 ps
     - 37.8 ps
   * - Port-register skew, TT
     - 26.8 ps
     - 26.8 ps
     - 26.7 ps
   * - Clock slew at registers, TT
     - 33.1 ps
     - 33.3 ps
     - 33.2 ps
   * - DRC markers in rules that stock blocks break too (not judged)
     - 47,382
     - 48,482
     - 47,625
   * - Coverage, lines / branches
     - 99.55% / 99.01%
     - 99.57% / 97.14%
     - 99.57% / 97.14%
   * - Mutants, all / control logic
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Sign-off's RTL check, compare points on random cycles
     - 1,697 of 57,322
     - 1,688 of 57,322
     - 1,687 of 57,322
   * - Run time of ``make signoff SIGNOFF_FLAGS=--release``, 8 cores
     - 92 min 33 s
     - 90 min 28 s
     - 64 min 44 s (another machine of the same kind)

The 1.3 hold at FF, +7.1 ps, is 0.9 ps under 1.1's, at the scan input of
``u_tracker.g_entry[10].entry_home_tag[6]`` from
``u_tracker.g_entry[3].entry_home_tag[1]``, whose output lost a read load to
the patch. The shift hold at SS is 1.1's path again.

What was run and what was not
-----------------------------

Run: the release run above in full; the two ``--only slack`` sign-off runs of
1.1 and 1.2 for the path table; the 1.2 rebuild (``make final`` on a clean clone
of 311be53, 4 min 53 s, final DEF 454d0022…, as 1.2's release); the patch count
by read; ``make picture-eco`` on the release build (runs/pictures/eco_1.3.png,
the patch's cells highlighted).

Not run: a full sign-off of the rebuilt 1.1 or 1.2 layouts on this machine
(their release records stand); the hold of the paths that the removed hold
buffers served was not traced one by one, beyond sign-off's hold check of every
endpoint at every corner; the protocol models (``make model``), which do not
run in CI and whose RTL is not touched by the ECO.

Open
----

- Sign-off's RTL check rests 1,687 of 57,322 compare points on random cycles,
  led by ``u_ingress.granted_corrected``; the project's strict proofs of the
  same RTL are complete.
- The ECO added 1,991 cells where 1.2's added 1,256: the 163 clones and 365
  buffers keep the start's nets to one new load each, and cost area (12,429.6
  against 12,427.5 um2) and 0.18 mW.
- Hold at FF is 0.9 ps thinner than in 1.1 (+7.1 ps).
