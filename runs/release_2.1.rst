Release 2.1
===========

Release 2.1 of ``wue`` is the fast grade with the read-only ``REVISION``
register at 0x0A, which reads 0x0201 (doc/interface.rst, Registers), commit
446ee69. It is a metal-only ECO on the routed layout of release 2.0
(doc/plan.rst, Revision register): the patch's eight gates are spare cells of
2.0, 21 nets are routed again, and no cell is added, removed, resized or moved.
It is built by ``make signoff-fast-eco`` and signed off by
signoff/wue_fast_eco.toml, which includes the specification's limits for the
fast grade (signoff/wue_fast.limits.toml). The working runs are in
runs/eco_2.1.rst.

Release run
-----------

The release run was ``make signoff-fast-eco SIGNOFF_FLAGS=--release
SIGNOFF_FULL_JOBS=5`` on a clean clone of 446ee69, with the lock beside it and
build/ a link to an empty cache folder, beside the rerun of release 2.0 below.
It took 69 min 49 s. It rebuilt release 2.0's layout by its own flow and
checked it against eco/fast_start.sha256 (DEF, netlist and synthesis OK), made
2.1's RTL, its new synthesis and its netlist of record, ran the ECO stage, wrote
the GDS and the views, ran the whole sign-off of signoff/wue_fast_eco.toml in
both modes at SS, TT and FF, wrote the worst paths, the clock-path table, the
worst hold endpoints and the touched-net table, and then ran every own check.
``make signoff-fast-eco`` exited with status 0. The excerpt is
runs/signoff/make_signoff_fast_eco_446ee69.txt (scripts/signoff_excerpt.sh).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       18 of 18 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 623 s
    PASS  slack        36 of 36 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 1543 s
            note: not a full proof: 1683 of 57322 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2441 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue_fast_eco: 31 passed; not applicable: antenna, levels, faults

signoff/pending holds no row. The frozen check held ports, pins, pin order,
outline, placement, clock tree and base layers to 2.0's final DEF and the
wires and vias of M5 to M9 and V4 to V9 with them, and counted 0 cells added,
removed, resized and moved and 21 nets rerouted; the goals check held those
four counts to 0, power to 154 mW, the macros' Liberty part to 42.0 mW and
``func`` setup at SS to +45 ps. The record check compared the run with the
wue_fast_eco rows of runs/signoff.csv, which the working build's runs with
``--record`` wrote (runs/eco_2.1.rst, M3 and M4), and all 23 agreed. The timing
models built in the run equal views/fast_eco byte for byte, and the abstract
and pin order equal views/wue.lef and views/wue_pins.csv (rebuilt, 4 of 4).
The final DEF is fa7d5030…, the same as the working build's.

Own checks in the release run, all passing:

- the proofs: 2.1's new synthesis against its RTL and the final netlist against
  it with registers paired, both EQUIVALENT; the netlist of record (2.0's
  synthesis with the patch) against 2.1's RTL and the final netlist against it
  with registers paired, both EQUIVALENT; the bad case, 2.0's final netlist
  against each of the two, NOT-EQUIVALENT (exit status 1) at exactly three
  points, ``access_rdata[0]``, ``access_rdata[9]`` and ``access_error``;
- the masks: six changed against 2.0's GDS (V1, M2, V2, M3, V3, M4), all 264
  child cells equal; the bad cases, 2.0 against itself (no mask), an M5 wire
  moved (M5 alone) and a V4 via added (the via, V4 and its M5 pad), as
  expected;
- the splice's bad case (a router report that names ``revision_select``
  stops it), and the revision register's bench runs: the ring test passes on
  2.1 with ``+revision=0201`` and on 2.0 without it, and fails on 2.0 with it
  and on 2.1 without it, on 0x0A alone;
- spare cells (8 used and wired, 816 unused held to the 2.0 rules, reach
  25.8 um), no cell without load (919 unused spares exempted by name, the 8
  used ones checked);
- floorplan and SLVT share (5.6% of 76,215 cells), scan (48 chains, longest
  382, all 17,993 flops, every chain shifting), the four-state reset, latency
  (6 and 1 cycles), clock gating (0 misses);
- idle ratio (4.5%) and bank macro power (4.395 mW, at most 6.78);
- clock insertion, skew and slew at SS, TT and FF;
- the abstract, port timing against sign-off, both timing models and the
  stand-alone constraints.

Releases 2.0 and 1.3 built again
--------------------------------

The testbench changed for 2.1, gaining the revision register's checks with
none removed. It is an input to both earlier releases, and
the Makefile changed around their builds, so both were signed off again in
full at 446ee69, each on a clean clone.

Release 2.0: ``make signoff-fast SIGNOFF_FLAGS=--release SIGNOFF_FULL_JOBS=5``,
run beside 2.1's, 64 min 58 s, exit status 0: SIGNOFF PASS wue_fast, 30 passed
(not applicable: frozen, antenna, levels, faults), record 23 of 23, every own
check passing, the final DEF ab40885e… as eco/fast_start.sha256 holds, bad case
826 points apart (runs/signoff/make_signoff_fast_446ee69.txt). Its bench runs
pass without the plusarg, so 0x0A is unmapped in 2.0 as before.

Release 1.3: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FULL_JOBS=5``,
started as the 2.0 and 2.1 runs reached their own checks, beside the CI run
of the same tree, 64 min 59 s, exit status 0: SIGNOFF PASS wue_eco, 31 passed
(not applicable: antenna, levels, faults), frozen 7 of 7, rebuilt 4 of 4,
record 23 of 23, every own check passing. ``make frozen`` gave release 1.1's
DEF and netlist to the byte (eco/start.sha256), and the ECO gave 1.3's final
DEF df8723c1… (runs/signoff/make_signoff_446ee69.txt). Its bench runs pass
without the plusarg. Its bad case, 1.1's final netlist against 1.3's synthesis,
was NOT-EQUIVALENT with 826 points apart, where the release runs of ec03012 and
cb1d654 counted 823; the verdict is the same, and why the diagnosis counted
three more was not looked into.

Targets against release 2.0
---------------------------

Both columns are the release runs at 446ee69: 2.1's and 2.0's rerun.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 2.1
     - 2.0
   * - Sign-off
     - SIGNOFF PASS with the release bars
     - PASS, 31 passed, frozen 18 of 18
     - PASS, 30 passed
   * - Setup slack, ``func``, SS / TT / FF
     - at least 0; at SS at least +45 ps (2.1's goal)
     - +55.2 / +194.0 / +252.5 ps
     - +55.1 / +193.9 / +252.2 ps
   * - Hold slack, ``func``, SS / TT / FF
     - at least 0
     - +27.1 / +16.7 / +9.2 ps
     - +27.1 / +16.7 / +9.4 ps
   * - Setup slack, ``shift``, SS / TT / FF
     - at least 0
     - +6.379 / +6.571 / +6.678 ns
     - +6.381 / +6.572 / +6.679 ns
   * - Hold slack, ``shift``, SS / TT / FF
     - at least 0
     - +27.1 / +15.7 / +9.1 ps
     - +27.1 / +15.5 / +9.3 ps
   * - Port-register skew, SS
     - at most 41.65 ps
     - 13.3 ps
     - 13.3 ps
   * - Clock slew at registers, TT; insertion at SS
     - at most 60 ps; none
     - 49.8 ps; 245.6 to 315.2 ps, skew 69.6 ps
     - the same
   * - Power at TT (goal)
     - at most 154 mW
     - 152.45 mW
     - 152.45 mW
   * - Macros' Liberty part (goal)
     - at most 42.0 mW
     - 39.47 mW
     - 39.47 mW
   * - IR drop, worst rail
     - at most 3%
     - 1.92%
     - 1.92%
   * - SLVT share; idle ratio
     - at most 28%; at most 5%
     - 5.6% of 76,215 cells; 4.5%
     - the same
   * - Cells added, removed, resized, moved (goals)
     - 0 each
     - 0, 0, 0, 0
     - not an ECO
   * - Nets rerouted; masks changed; spares used
     - counted
     - 21; 6 of the 7 allowed (V1, M2, V2, M3, V3, M4); 8 in groups 66 to 68
     - none
   * - Wire length; vias
     - none
     - 714,599 um (M2 +25, M3 +48, M4 +124 um); 778,950
     - 714,403 um; 778,841
   * - Router and DRC violations
     - none
     - 0 and 0 (49,938 stock markers)
     - 0 and 0 (49,936)
   * - Abstract and pin order
     - views/wue.lef and views/wue_pins.csv
     - equal
     - equal
   * - Timing models
     - renewed and checked
     - views/fast_eco, equal to the build; at most 2.8 ps from 2.0's at SS
       (``ring_in[7]``, ``ring_clk``) and 1.0 ps at FF
     - views/fast
   * - Strict proofs
     - EQUIVALENT, and the bad case NOT-EQUIVALENT
     - four EQUIVALENT; 2.0's netlist 3 points apart
     - two EQUIVALENT; 1.1's synthesis 826 points apart
   * - Coverage, lines / branches; mutants
     - at least 90%; 26 of 30 and 14 of 20
     - 99.57% / 97.14%; 27 of 30 and 20 of 20
     - the same
   * - Throughput, sustained / peak (lines per 1000 cycles)
     - at least 500; 1000
     - 513 / 1000
     - 513 / 1000
   * - Synthesized cells (netlist of record); finished cells
     - at most 104,000
     - 63,495 (2.0's 63,487 and the 8 gates); 76,215
     - 63,487; 76,215
   * - Crossings found
     - every one listed
     - 154 (24 more: the address register to the answer registers)
     - 130

The hold and shift-setup figures moved by 0.2 ps at most. The worst hold ends
are the inbound entries behind their input and scan ports, whose launch is the
mean clock arrival at the port registers. That arrival is 170.4 ps at FF in
2.1 against 170.6 ps in 2.0, with the same paths, since the extraction of the
new wires near the register block changes the coupling of its clock wires a
little. The crossings check counts 24 more paths into the answer registers, all
from the ring node's address register under its listed scheme.

Worst setup paths at SS
-----------------------

The ten worst setup paths in ``func`` at SS (``make clock-paths``), with 2.1's
skew without derate and 2.0's slack of the same path. None touches the patch.

.. list-table::
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - 2.1 slack (ps)
     - Skew without derate (ps)
     - 2.0 slack (ps)
   * - 1
     - ``u_lookup.g_bank[3].u_bank.g_macro[1].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[3][32]``
     - +55.2
     - +14.5
     - +55.1
   * - 2
     - ``u_lookup.g_bank[2].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[2].u_bank.l4_word[0][44]``
     - +58.6
     - +27.3
     - +58.6
   * - 3
     - ``u_lookup.g_bank[3].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[0][10]``
     - +59.5
     - +17.6
     - +59.4
   * - 4
     - ``u_lookup.g_bank[3].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[3].u_bank.l4_word[0][5]``
     - +60.8
     - +17.5
     - +60.8
   * - 5
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[487]``
     - +61.8
     - +16.8
     - +61.8
   * - 6
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[265]``
     - +61.9
     - +17.3
     - +61.9
   * - 7
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[258]``
     - +62.5
     - +17.4
     - +62.5
   * - 8
     - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[97]``
     - +62.8
     - +17.7
     - +62.8
   * - 9
     - ``u_lookup.g_bank[2].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[2].u_bank.l4_word[0][13]``
     - +64.1
     - +26.0
     - +64.1
   * - 10
     - ``u_lookup.g_bank[0].u_bank.g_macro[0].u_sram.u_macro``
     - ``u_lookup.g_bank[0].u_bank.l4_word[0][38]``
     - +64.4
     - +23.3
     - +64.4

Worst hold endpoints at FF
--------------------------

The ten worst hold endpoints at FF in each mode (``make worst-hold``), with
2.0's rank and slack of the same endpoint.

``func``:

.. list-table::
   :header-rows: 1

   * - Rank
     - Endpoint
     - Startpoint
     - 2.1 func FF (ps)
     - 2.0 rank and slack (ps)
   * - 1
     - ``u_ingress.g_in_entry[0].entry_data[393]$_DFF_P_``
     - ``in_data[393]``
     - +9.2
     - 1, +9.4
   * - 2
     - ``u_ingress.g_in_entry[1].entry_header[23]$_DFF_P_``
     - ``in_header[23]``
     - +9.6
     - 2, +9.8
   * - 3
     - ``u_ingress.g_in_entry[0].entry_data[417]$_DFF_P_``
     - ``in_data[417]``
     - +9.7
     - 3, +9.9
   * - 4
     - ``u_tracker.g_entry[17].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[16].entry_home_tag[6]$_DFF_P_``
     - +10.3
     - 4, +10.3
   * - 5
     - ``u_ingress.g_in_entry[0].entry_data[394]$_DFF_P_``
     - ``in_data[394]``
     - +10.4
     - 7, +10.6
   * - 6
     - ``u_tracker.cpl_word_q[3]$_DFFE_PP_``
     - ``u_tracker.cpl_word_q[7]$_DFFE_PP_``
     - +10.4
     - 5, +10.4
   * - 7
     - ``u_ingress.g_in_entry[1].entry_byte_en[5]$_DFF_P_``
     - ``in_byte_en[5]``
     - +10.4
     - 8, +10.6
   * - 8
     - ``u_tracker.g_entry[26].entry_home_tag[0]$_DFF_P_``
     - ``u_tracker.g_entry[25].entry_home_tag[0]$_DFF_P_``
     - +10.4
     - 6, +10.4
   * - 9
     - ``u_ingress.g_in_entry[0].entry_header[23]$_DFF_P_``
     - ``in_header[23]``
     - +10.6
     - not among 2.0’s ten
   * - 10
     - ``u_ingress.g_in_entry[1].entry_data[393]$_DFF_P_``
     - ``in_data[393]``
     - +10.6
     - not among 2.0’s ten

``shift``:

.. list-table::
   :header-rows: 1

   * - Rank
     - Endpoint
     - Startpoint
     - 2.1 shift FF (ps)
     - 2.0 rank and slack (ps)
   * - 1
     - ``u_ingress.g_in_entry[2].entry_data[199]$_DFF_P_``
     - ``scan_in[26]``
     - +9.1
     - 1, +9.3
   * - 2
     - ``u_ingress.g_in_entry[0].entry_data[393]$_DFF_P_``
     - ``in_data[393]``
     - +9.2
     - 2, +9.4
   * - 3
     - ``u_ingress.g_in_entry[1].entry_header[23]$_DFF_P_``
     - ``in_header[23]``
     - +9.6
     - 3, +9.8
   * - 4
     - ``u_ingress.g_in_entry[0].entry_data[417]$_DFF_P_``
     - ``in_data[417]``
     - +9.7
     - 4, +9.9
   * - 5
     - ``u_ingress.g_in_entry[1].entry_data[239]$_DFF_P_``
     - ``scan_in[29]``
     - +10.1
     - 6, +10.4
   * - 6
     - ``u_tracker.g_entry[17].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[16].entry_home_tag[6]$_DFF_P_``
     - +10.3
     - 5, +10.3
   * - 7
     - ``u_ingress.g_in_entry[0].entry_data[394]$_DFF_P_``
     - ``in_data[394]``
     - +10.4
     - 9, +10.6
   * - 8
     - ``u_tracker.pred_idx[57][4]$_DFFE_PP_``
     - ``scan_in[28]``
     - +10.4
     - 10, +10.6
   * - 9
     - ``u_tracker.cpl_word_q[3]$_DFFE_PP_``
     - ``u_tracker.cpl_word_q[7]$_DFFE_PP_``
     - +10.4
     - 7, +10.4
   * - 10
     - ``u_ingress.g_in_entry[1].entry_byte_en[5]$_DFF_P_``
     - ``in_byte_en[5]``
     - +10.4
     - not among 2.0’s ten

Power
-----

Sustained power at TT on the workload, from sign-off's power check. The totals
differ by 0.4 uW (152.4493 against 152.4489 mW), the switching power of the
new wires and gates.

.. list-table::
   :header-rows: 1

   * - Part
     - 2.1 (mW)
     - 2.0 (mW)
   * - Total
     - 152.449
     - 152.449
   * - Macros (Liberty 39.468 and the specification's 88.14)
     - 127.608
     - 127.608
   * - Clock network
     - 8.264
     - 8.264
   * - Sequential
     - 10.248
     - 10.248
   * - Combinational
     - 6.329
     - 6.329
   * - Leakage
     - 2.482
     - 2.482

The idle ratio is 4.5% (1.129 mW idle of 24.863 mW sustained standard-cell
power) and the bank macros draw 4.395 mW, as in 2.0.

What was run and what was not
-----------------------------

Run on 2.1: every sign-off check but antenna (the kit has no rules), levels
(no hardened block) and faults (none listed), and every own check above. Not
run: sign-off's DRC deck reads 98 of the die's 486 windows, so the windows
around the patch are read only where they fall among those (the router's own
check of the whole layout found no violation); the NDR spacing of the clock nets
to the new wires is held by the routing copy and the splice, and sign-off's
routing check reads only the LEF spacing; the new synthesis of 2.1's RTL is not
what sign-off's equivalence check reads (it reads the netlist of record, and
the project's own proofs read both). No silicon exists for any release.

The patch in gates
------------------

The patch (eco/revision_gates.txt) reads release 2.0's nets by a pin on each,
cuts three pins and adds eight gates. ``scripts/spare_patch.py`` mapped them
onto the unused spares of 2.0's layout with the least total half-perimeter of
the touched nets (240.6 um). Distances run from the spare's place to the other
cells on its nets. The address register's QN pins carry the inverted address,
and ``upper_zero`` is 2.0's own AND of address bits 7:4 low.

.. list-table::
   :header-rows: 1

   * - Gate
     - Connections
     - Spare
     - Kind
     - Place (um)
     - Farthest / mean pin (um)
   * - ``revision_bits_31``
     - ``Y=bits_31 A1=address_1_n A2=address_1_n B1=address_3_n B2=address_3_n``
     - ``spare_g67_aoi22x1``
     - AOI22x1
     - 80.730, 165.510
     - 9.0 / 7.3
   * - ``revision_low_n``
     - ``Y=low_n A=upper_zero B=address_0_n``
     - ``spare_g67_nand2x1``
     - NAND2x1
     - 79.974, 166.050
     - 11.9 / 7.3
   * - ``revision_high_n``
     - ``Y=high_n A1=address_2_n A2=address_2_n B1=bits_31 B2=bits_31``
     - ``spare_g67_oai22x1``
     - OAI22x1
     - 81.648, 166.050
     - 9.7 / 6.4
   * - ``revision_select``
     - ``Y=select A=low_n B=high_n``
     - ``spare_g67_nor2x1``
     - NOR2x1
     - 80.298, 166.050
     - 17.0 / 7.2
   * - ``revision_read_n``
     - ``Y=read_n A=select B=write_n``
     - ``spare_g68_nand2x1``
     - NAND2x1
     - 97.254, 165.780
     - 32.2 / 16.8
   * - ``revision_mapped``
     - ``Y=mapped_low A1=mapped_low.start A2=read_n``
     - ``spare_g68_ao22x1``
     - AO22x1
     - 99.144, 166.050
     - 16.5 / 11.7
   * - ``revision_data_0``
     - ``Y=data_0 A1=data_0.start A2=data_0.start B1=access B2=select``
     - ``spare_g66_ao22x1``
     - AO22x1
     - 65.016, 165.780
     - 32.2 / 19.0
   * - ``revision_data_9``
     - ``Y=data_9 A1=data_9.start A2=data_9.start B1=access B2=select``
     - ``spare_g67_ao22x1``
     - AO22x1
     - 82.188, 166.050
     - 17.2 / 4.9

``make check-spares`` on the final layout lists the same eight spares as used
and wired, and holds the other 816 to the 2.0 rules: inputs on their tie,
outputs open, 1.08% of the other cells, and every point of the core within
25.8 um of a group that is whole (100 groups; groups 66 to 68 are left out of
the reach, since they lost spares).

Touched nets and masks
----------------------

The 21 nets whose pins changed lost their wires and were routed again alone,
with the other 77,910 routed nets special in the routing copy (``make
metal-nets``). None of them used a layer above M4 in 2.0, and none does in 2.1.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins before / after
     - Layers in 2.0
     - Layers in 2.1
   * - ``_000009_``
     - 10 / 11
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_000010_``
     - 11 / 13
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_000011_``
     - 11 / 13
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_000012_``
     - 10 / 12
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_017459_``
     - 4 / 5
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_033186_``
     - 11 / 12
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_044489_``
     - 2 / 3
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3
   * - ``_045072_``
     - 2 / 2
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - ``_054028_``
     - 2 / 3
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - ``net2516``
     - 21 / 23
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - ``revision_bits_31``
     - 0 / 3
     - new
     - M1, V1, M2, V2, M3
   * - ``revision_data_0``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3, V3, M4
   * - ``revision_data_9``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3
   * - ``revision_high_n``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3
   * - ``revision_low_n``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3
   * - ``revision_mapped_low``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3, V3, M4
   * - ``revision_read_n``
     - 0 / 2
     - new
     - M1, V1, M2, V2, M3
   * - ``revision_select``
     - 0 / 4
     - new
     - M1, V1, M2, V2, M3, V3, M4
   * - ``spare_g66_low``
     - 21 / 17
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3
   * - ``spare_g67_low``
     - 21 / 5
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3
   * - ``spare_g68_low``
     - 21 / 17
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3

Nets rerouted: 21 (sign-off's ``nets_rerouted``). Their wires and vias lie on
M1, V1, M2, V2, M3, V3 and M4. The GDS comparison (``make metal-masks``) finds
six masks changed against 2.0's GDS: V1, M2, V2, M3, V3 and M4. The M1 shapes
of the new routes are the VIA12 landings inside the cells' pins, so the M1
mask is 2.0's. All 264 child cells are equal, and the top cell's placements
differ only in VIA12 (49 added, 42 removed), VIA23 (123 added, 73 removed)
and VIA34 (59 added, 7 removed).

.. list-table::
   :header-rows: 1

   * - Mask
     - XOR area (um2)
     - Box of the change (um)
   * - V1
     - 0.029
     - 65.0, 165.7 to 99.6, 172.7
   * - M2
     - 0.851
     - 63.1, 165.7 to 99.6, 174.4
   * - V2
     - 0.064
     - 63.1, 165.7 to 99.6, 174.4
   * - M3
     - 1.499
     - 63.1, 165.6 to 99.6, 174.6
   * - V3
     - 0.029
     - 65.2, 165.8 to 99.6, 174.6
   * - M4
     - 3.173
     - 65.1, 165.8 to 99.6, 174.6
