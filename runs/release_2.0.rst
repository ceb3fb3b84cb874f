Release 2.0
===========

Release 2.0 of ``wue`` is the fast grade, commit cb1d654. It is the release's
RTL (rtl/ with eco/reads_past_end.patch, the function of release 1.3) laid out
anew with the core clock at 0.833 ns, in the standard grade's outline, pins,
abstract and power grid (doc/plan.rst, Fast grade). It is built by ``make
signoff-fast`` and signed off by signoff/wue_fast.toml, which includes the
specification's limits for the grade (signoff/wue_fast.limits.toml).

Release run
-----------

The release run was ``make signoff-fast SIGNOFF_FLAGS=--release
SIGNOFF_FULL_JOBS=5`` on a clean clone of cb1d654, with the lock beside it and
build/ a link to an empty cache folder, beside the run of release 1.3 below. It
took 82 min 13 s. It synthesized the release's RTL at 0.833 ns, ran the layout
flow with the fast grade's settings to GDS, wrote the views, ran the whole
sign-off of signoff/wue_fast.toml in both modes at SS, TT and FF, wrote the
worst paths, the clock-path table and the worst hold endpoints, and then ran
every own check. ``make signoff-fast`` exited with status 0. The excerpt is
runs/signoff/make_signoff_fast_cb1d654.txt (scripts/signoff_excerpt.sh).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  slack        36 of 36 items passed, 1530 s
    PASS  clocks       16 of 16 items passed, 3000 s
    PASS  rtl          7 of 7 items passed, 1452 s
            note: not a full proof: 1685 of 57322 compare points rest on 20000 random cycles
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue_fast: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending holds no row. The record check compared the run's figures with
the wue_fast rows of runs/signoff.csv, which the working build's run with
``--record`` wrote (commit b53c05c, W11), and all 23 agreed. The timing models
built in the run equal those in views/fast byte for byte, and the abstract and
pin order equal views/wue.lef and views/wue_pins.csv (sign-off's rebuilt check,
4 of 4). The final DEF is ab40885e…, the same as the recorded build's.

Own checks in the release run, all passing:

- the proofs: the fast grade's synthesis against the release's RTL, and the
  final netlist against that synthesis with registers paired by name, both
  EQUIVALENT; their bad case, release 1.1's synthesis against the same
  synthesis, NOT-EQUIVALENT (exit status 1, 826 points apart);
- spare cells (103 complete groups, 1.09%, reach 25.8 um), no cell without
  load (927 spare cells exempted by name);
- floorplan and SLVT share (5.6% of 76,215 cells), scan (48 chains, longest
  382, all 17,993 flops, every chain shifting), the four-state reset, latency
  (6 and 1 cycles), clock gating (0 misses);
- idle ratio (4.5%) and bank macro power (4.395 mW, at most 6.78);
- clock insertion, skew and slew at SS, TT and FF;
- the abstract, port timing against sign-off, both timing models and the
  stand-alone constraints.

Release 1.3 built again
-----------------------

The fast grade changed files that release 1.3's build reads (the Makefile,
the shared flow stages, the synthesis script, two own checks' scripts), each
without effect on the standard grade. Release 1.3 was therefore built again at
the release commit: ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FULL_JOBS=5`` on a second clean clone of cb1d654, run beside the fast
grade's, 82 min 28 s, exit status 0 (runs/signoff/make_signoff_cb1d654.txt).
``make frozen`` matched eco/start.sha256 (bf4b7d91…), the ECO gave release
1.3's final DEF (df8723c1…), and sign-off gave SIGNOFF PASS on
signoff/wue_eco.toml with the release bars: 31 passed, frozen 7 of 7, goals 7
of 7, record 23 of 23 against the unchanged wue_eco rows. Every own check
passed with release 1.3's figures (idle ratio 4.0%, bank macros 4.012 mW,
SLVT 4.7% of 76,229 cells, the ECO's bad case 823 points apart).

Targets against release 1.3
---------------------------

The fast grade's figures are the release run's; release 1.3's come from its
release run of ec03012 (runs/release_1.3.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - 2.0, fast grade at 0.833 ns
     - 1.3, standard grade at 0.941 ns
   * - Sign-off with the release bars
     - SIGNOFF PASS on signoff/wue_fast.toml, 30 passed, pending empty
     - SIGNOFF PASS on signoff/wue_eco.toml, 31 passed
   * - Setup, ``func``, SS / TT / FF (at least 0)
     - +55.1 / +193.9 / +252.2 ps
     - +51.0 / +217.6 / +276.2 ps
   * - Hold, ``func``, SS / TT / FF (at least 0)
     - +27.1 / +16.7 / +9.4 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Setup, ``shift``, SS / TT / FF
     - +6.381 / +6.572 / +6.679 ns
     - +6.312 / +6.534 / +6.658 ns
   * - Hold, ``shift``, SS / TT / FF (at least 0)
     - +27.1 / +15.5 / +9.3 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Port-register skew at SS (at most 5% of the period)
     - 13.3 ps (limit 41.65)
     - 26.7 ps (limit 47.05)
   * - Clock slew at registers, TT (at most 60 ps)
     - 49.8 ps
     - 33.2 ps
   * - IR drop, worst rail (at most 3%)
     - 1.92%
     - 1.70%
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Signal layers
     - M2 to M7 (sign-off's routing check)
     - M2 to M7
   * - Die area (goal 46,199 to 46,201 um2)
     - 46,200.4 um2
     - 46,200.4 um2
   * - Power at TT (goal at most 154 and 136 mW)
     - 152.45 mW
     - 134.46 mW
   * - Macros' Liberty power (goal at most 42.0 and 37.2 mW)
     - 39.47 mW
     - 35.16 mW
   * - Bank macros' Liberty power (at most 6.78 and 6 mW)
     - 4.395 mW
     - 4.012 mW
   * - Idle ratio, standard cells (at most 5%)
     - 4.5%
     - 4.0%
   * - Throughput, sustained / peak (lines per 1000 cycles)
     - 513 / 1000
     - 513 / 1000
   * - SLVT share (at most 28%)
     - 5.6% of 76,215 cells
     - 4.7% of 76,229 cells
   * - Scan chains (at most 400 flops)
     - 48 chains, longest 382, all shifting
     - the same
   * - Latency, lookup / staging read (at most 6 / 5 cycles)
     - 6 / 1
     - 6 / 1
   * - Clock gating
     - 18 macros, 30,462 accesses and edges, 0 misses
     - the same
   * - Abstract and pin order equal to views/wue.lef and views/wue_pins.csv
     - yes (sign-off's rebuilt check)
     - yes
   * - Timing models written and checked
     - views/fast, both passing the model check
     - views/eco
   * - Strict proofs
     - synthesis against the RTL and final netlist against synthesis with
       registers paired: EQUIVALENT; bad case, release 1.1's synthesis: NOT
       EQUIVALENT (826 points)
     - the same, with 1.1's final netlist as the bad case (823 points)
   * - Spare cells
     - 103 groups, 824 cells and 103 ties, 1.09%, reach 25.8 um
     - none

Worst setup paths and their clock
---------------------------------

The ten worst setup paths at SS in ``func``, with the launch's late and the
capture's early clock arrival, the last pin that both clock paths pass and
the skew with and without derate (``make clock-paths``: OpenROAD with
sign-off's libraries and SS parasitics). The 2.0 rows are from the release
layout; the 1.1 rows are release 1.1's layout as ``make frozen`` rebuilds it
(DEF bf4b7d91…), timed on the parasitics of ``signoff run signoff/wue.toml
--only slack`` in this release's working build.

.. list-table::
   :header-rows: 1

   * - Layout
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Common point
     - Common arrival (ps)
     - Skew (ps)
     - Reconvergence credit (ps)
     - Skew without derate (ps)
     - Clock gates on launch / capture path
   * - 2.0
     - ``u_lookup.g_bank[3].u_bank.g_macro[1].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[3][32]``
     - +55.1
     - 304.3
     - 261.5
     - ``u_lookup.g_bank[3].u_bank.u_bank_gate.u_icg/GCLK``
     - 207.2
     - +42.8
     - 29.5
     - +14.6
     - 4 / 4
   * - 2.0
     - ``u_lookup.g_bank[2].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[2].u_bank.l4_word[0][44]``
     - +58.6
     - 303.5
     - 248.7
     - ``u_lookup.g_bank[2].u_bank.u_bank_gate.u_icg/GCLK``
     - 202.5
     - +54.8
     - 29.2
     - +27.3
     - 4 / 4
   * - 2.0
     - ``u_lookup.g_bank[3].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[0][10]``
     - +59.4
     - 306.8
     - 260.9
     - ``u_lookup.g_bank[3].u_bank.u_bank_gate.u_icg/GCLK``
     - 207.2
     - +45.9
     - 29.5
     - +17.6
     - 4 / 4
   * - 2.0
     - ``u_lookup.g_bank[3].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[0][5]``
     - +60.8
     - 306.8
     - 260.9
     - ``u_lookup.g_bank[3].u_bank.u_bank_gate.u_icg/GCLK``
     - 207.2
     - +45.9
     - 29.5
     - +17.5
     - 4 / 4
   * - 2.0
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[487]``
     - +61.8
     - 296.1
     - 251.9
     - ``clkbuf_leaf_0_clk/Y``
     - 69.7
     - +44.2
     - 9.5
     - +16.8
     - 0 / 2
   * - 2.0
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[265]``
     - +61.9
     - 296.1
     - 251.4
     - ``clkbuf_leaf_0_clk/Y``
     - 69.7
     - +44.7
     - 9.5
     - +17.3
     - 0 / 2
   * - 2.0
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[258]``
     - +62.5
     - 296.1
     - 251.4
     - ``clkbuf_leaf_0_clk/Y``
     - 69.7
     - +44.7
     - 9.5
     - +17.4
     - 0 / 2
   * - 2.0
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[97]``
     - +62.8
     - 296.1
     - 251.0
     - ``clkbuf_leaf_0_clk/Y``
     - 69.7
     - +45.1
     - 9.5
     - +17.7
     - 0 / 2
   * - 2.0
     - ``u_lookup.g_bank[2].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[2].u_bank.l4_word[0][13]``
     - +64.1
     - 303.5
     - 249.9
     - ``u_lookup.g_bank[2].u_bank.u_bank_gate.u_icg/GCLK``
     - 202.5
     - +53.6
     - 29.2
     - +26.0
     - 4 / 4
   * - 2.0
     - ``u_lookup.g_bank[0].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[0].u_bank.l4_word[0][38]``
     - +64.4
     - 296.9
     - 246.5
     - ``u_lookup.g_bank[0].u_bank.u_bank_gate.u_icg/GCLK``
     - 179.0
     - +50.4
     - 25.4
     - +23.3
     - 4 / 4
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[439]``
     - +69.7
     - 336.9
     - 287.0
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.9
     - 13.4
     - +18.8
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[370]``
     - +71.4
     - 336.9
     - 287.6
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.3
     - 13.4
     - +18.1
     - 0 / 2
   * - 1.1
     - ``u_ingress.l1_idx[0]``
     - ``u_tracker.alloc_idx_q[1]``
     - +72.2
     - 340.0
     - 286.0
     - ``clkbuf_leaf_0__019809_/Y``
     - 169.0
     - +54.0
     - 25.9
     - +22.7
     - 2 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[400]``
     - +73.3
     - 336.9
     - 286.8
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +50.1
     - 13.4
     - +19.0
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[435]``
     - +74.1
     - 336.9
     - 287.7
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.2
     - 13.4
     - +18.1
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[410]``
     - +75.8
     - 336.9
     - 286.4
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +50.5
     - 13.4
     - +19.4
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[404]``
     - +76.3
     - 336.9
     - 287.2
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.7
     - 13.4
     - +18.6
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[402]``
     - +76.3
     - 336.9
     - 287.4
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.5
     - 13.4
     - +18.4
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.l1_data_error``
     - +76.8
     - 336.9
     - 288.6
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +48.3
     - 13.4
     - +17.1
     - 0 / 2
   * - 1.1
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[406]``
     - +76.8
     - 336.9
     - 287.4
     - ``clkbuf_leaf_0_clk/Y``
     - 101.9
     - +49.5
     - 13.4
     - +18.4
     - 0 / 2

Six of the ten are bank macro reads into L4. A macro is clocked through its
bank gate and its own macro gate, and its capture register through the bank
gate and the L4 stage gate, so the two clock paths share 179 to 207 ps, about
two thirds, and the skew without derate is 14.6 to 27.3 ps. The other four
start at the free inbound read pointer ``u_ingress.in_rd[0]``, as in 1.1. Its
clock and the staging words' part after the first buffer of the tree, at
69.7 ps against 101.9 ps in 1.1, because the staging words are behind the root
gate; both sides are shorter (296.1 and 251 ps against 336.9 and 287 ps), and
the skew without derate is 16.8 to 17.7 ps against 18.1 to 18.8 ps.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min / mean / max (ps)
     - Skew (ps)
     - Worst slew at a register / in the tree (ps)
     - ``ring_clk`` insertion, min / mean / max (ps)
   * - SS
     - 245.6 / 297.1 / 315.2
     - 69.6
     - 55.1 / 79.0
     - 95.9 / 105.8 / 108.9
   * - TT
     - 193.7 / 231.8 / 245.0
     - 51.3
     - 49.0 / 60.5
     - 74.8 / 82.0 / 84.2
   * - FF
     - 167.0 / 198.2 / 208.8
     - 41.8
     - 47.9 / 59.1
     - 63.8 / 69.6 / 71.5

The figures are ``make check-clocks`` at each corner. The tree builder made
1,528 SLVT buffers on ``clk`` in 10 to 13 levels with the gates (278.5 to
305.6 ps and 27.1 ps of skew before repair, on its own estimate); the stock
settings had made 956 LVT buffers with 317 to 335 ps on an earlier placement
(runs/fast_grade.rst, W4). All 153 clock gates
and every clock buffer of the finished netlist are SLVT. The skew is wider than
the builder's because useful skew clocks some registers earlier: its step kept
39 clock pin moves, took back 14, and removed 3 leaf buffers that the moves had
left without load (build/fast/cts.log). The moved cells are L1 registers
(``l1_valid``, ``l1_idx``), bank L5 flags, tracker acknowledgment fields and
generation bits, and egress read pointers; no macro and no port register moved.
Sign-off's worst clock slew at a register at TT, 49.8 ps, is at a register that
useful skew moved up a level.

Power
-----

.. list-table::
   :header-rows: 1

   * - Part, sustained workload at TT
     - 2.0 (mW)
     - 1.3 (mW)
   * - Clock network
     - 8.26
     - not split in its record
   * - Registers
     - 10.25
     - not split in its record
   * - Logic
     - 6.33
     - not split in its record
   * - Standard cells in all
     - 24.84
     - 21.30
   * - Macros' Liberty models
     - 39.47
     - 35.16
   * - Macros' estimate added by sign-off
     - 88.14
     - 78.0
   * - Total
     - 152.45
     - 134.46

The standard-cell rows are sign-off's power groups (leakage 2.48 mW of the
total). The idle window draws 1.129 mW of standard-cell power, 0.826 mW of it
in the free part of the tree (``make idle-ratio``), against 0.571 mW in 1.1
at 0.941 ns (doc/measurement.rst). The clock's part grew with the rate, the
SLVT buffers' leakage and the extra buffers of the smaller clusters.

Cells
-----

Synthesis at 0.833 ns gives 63,487 cells (release 1.3's synthesis: 63,186),
4.4% SLVT. After placement there are 69,718 cells, spare cells included, after
the tree 74,043, and the finished block has 76,215. The spare cells are 103
groups of INVx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1 and XOR2x1 with
a TIELOx1 each: 824 logic cells, 1.09% of the other standard cells, every point
of the core within 25.8 um of a group (``make check-spares``), inputs tied and
outputs open (runs/pictures/fast_2.0_spares.png).

Worst hold endpoints
--------------------

The ten worst hold endpoints at FF in each mode, from sign-off's endpoint
tables (``make worst-hold``).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (func FF)
     - func FF (ps)
   * - ``u_ingress.g_in_entry[0].entry_data[393]$_DFF_P_``
     - ``in_data[393]``
     - +9.4
   * - ``u_ingress.g_in_entry[1].entry_header[23]$_DFF_P_``
     - ``in_header[23]``
     - +9.8
   * - ``u_ingress.g_in_entry[0].entry_data[417]$_DFF_P_``
     - ``in_data[417]``
     - +9.9
   * - ``u_tracker.g_entry[17].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[16].entry_home_tag[6]$_DFF_P_``
     - +10.3
   * - ``u_tracker.cpl_word_q[3]$_DFFE_PP_``
     - ``u_tracker.cpl_word_q[7]$_DFFE_PP_``
     - +10.4
   * - ``u_tracker.g_entry[26].entry_home_tag[0]$_DFF_P_``
     - ``u_tracker.g_entry[25].entry_home_tag[0]$_DFF_P_``
     - +10.4
   * - ``u_ingress.g_in_entry[0].entry_data[394]$_DFF_P_``
     - ``in_data[394]``
     - +10.6
   * - ``u_ingress.g_in_entry[1].entry_byte_en[5]$_DFF_P_``
     - ``in_byte_en[5]``
     - +10.6
   * - ``u_tracker.l4_tag[0]$_DFF_P_``
     - ``u_tracker.l3_tag[3]$_DFF_P_``
     - +10.7
   * - ``u_tracker.g_entry[20].entry_line[27]$_DFF_P_``
     - ``u_lookup.g_bank[1].u_bank.l4_tag[10]$_DFF_P_``
     - +10.7

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (shift FF)
     - shift FF (ps)
   * - ``u_ingress.g_in_entry[2].entry_data[199]$_DFF_P_``
     - ``scan_in[26]``
     - +9.3
   * - ``u_ingress.g_in_entry[0].entry_data[393]$_DFF_P_``
     - ``in_data[393]``
     - +9.4
   * - ``u_ingress.g_in_entry[1].entry_header[23]$_DFF_P_``
     - ``in_header[23]``
     - +9.8
   * - ``u_ingress.g_in_entry[0].entry_data[417]$_DFF_P_``
     - ``in_data[417]``
     - +9.9
   * - ``u_tracker.g_entry[17].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[16].entry_home_tag[6]$_DFF_P_``
     - +10.3
   * - ``u_ingress.g_in_entry[1].entry_data[239]$_DFF_P_``
     - ``scan_in[29]``
     - +10.4
   * - ``u_tracker.cpl_word_q[3]$_DFFE_PP_``
     - ``u_tracker.cpl_word_q[7]$_DFFE_PP_``
     - +10.4
   * - ``u_tracker.g_entry[26].entry_home_tag[0]$_DFF_P_``
     - ``u_tracker.g_entry[25].entry_home_tag[0]$_DFF_P_``
     - +10.4
   * - ``u_ingress.g_in_entry[0].entry_data[394]$_DFF_P_``
     - ``in_data[394]``
     - +10.6
   * - ``u_tracker.pred_idx[57][4]$_DFFE_PP_``
     - ``scan_in[28]``
     - +10.6

The worst ends are the inbound entries' data bits behind their input ports and
scan inputs, whose budget starts at zero, and tracker entries' scan inputs from
the neighbouring entry. Useful skew moved no register on these paths.

What was run and what was not
-----------------------------

Run in the release run: everything that ``make signoff-fast`` runs, listed
above, on 8 flow threads and 5 sign-off jobs. Sign-off judged no antenna rule
(the kit has none), no hardened level and no fault list, as in release 1.3. Run
outside it, in the working build of this release: the clock-path table for
release 1.1 (its rows above) and the working layouts W1 to W11
(runs/fast_grade.rst). Not run: a protocol model run (the RTL is release
1.3's, unchanged), and a timing of the fast grade's models at a top, which
belongs to the hub. The figures that rest on the SRAM models (latency, macro
power and everything that includes it) are estimates.
