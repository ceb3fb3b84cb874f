Release 3.0
===========

Release 3.0 of ``wue`` is the standard grade, ``clk`` at 0.941 ns, laid out
anew in the compact outline of 165.24 by 247.86 um (doc/plan.rst, Compact
derivative), commit |release30|. Its function is release 2.1's with
``REVISION`` reading 0x0300 (doc/interface.rst, Registers). It has its own
synthesis, floorplan, grid, scan, tree, placement, routing, ECO stage, GDS and
views, and its own abstract and pin positions, so it does not drop into the
place of 1.x or 2.x. It is built by ``make signoff-compact`` and signed off by
signoff/wue_compact.toml, which includes the specification's limits for the
derivative (signoff/wue_compact.limits.toml). The working runs are in
runs/compact_3.0.rst.

.. |release30| replace:: 4930013

Release run
-----------

The release run was ``make signoff-compact SIGNOFF_FLAGS=--release
SIGNOFF_FULL_JOBS=5`` on a clean clone of 4930013, with the lock beside it and
build/ a link to an empty cache folder, beside the rerun of release 1.3 below.
It took 76 min 27 s. It made 3.0's RTL (release 2.1's with the value of
eco/compact_revision.txt), synthesized it at 0.941 ns, ran the layout flow to
GDS and the views, ran the whole sign-off of signoff/wue_compact.toml in both
modes at SS, TT and FF, wrote the worst paths, the clock-path table and the
worst hold endpoints, and then ran every own check. ``make signoff-compact``
exited with status 0. The excerpt is
runs/signoff/make_signoff_compact_4930013.txt (scripts/signoff_excerpt.sh).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  slack        36 of 36 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  mutants      2 of 2 items passed, 2349 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue_compact: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending holds no row. The goals check held the die area to 40,955 to
40,958 um2, power to 136 mW and the macros' Liberty part to 37.2 mW, with the
locked limits' goals. The record check compared the run with the wue_compact
rows of runs/signoff.csv, which the working build's run with ``--record``
wrote (runs/compact_3.0.rst, C3), and all 23 agreed. The timing models, the
abstract and the pin order built in the run equal views/compact byte for byte
(rebuilt, 4 of 4), and the final DEF is 8f9315d6…, the same as the working
build's, so the figures below from the working build are the release's.

Own checks in the release run, all passing:

- the proofs: 3.0's synthesis against its RTL and the final netlist against it
  with registers paired, both EQUIVALENT; the bad case, 3.0's synthesis
  against release 2.1's RTL, NOT-EQUIVALENT (exit status 1) at exactly two
  points, the read data bits 0 and 8 in which 0x0300 and 0x0201 differ;
- the ``REVISION`` bench runs: the ring test passes on 3.0's RTL with
  ``+revision=0300``, and fails with ``+revision=0201`` on the read of 0x0A
  alone;
- spare cells (109 groups, 1.16%, the farthest core point 17.3 um from a
  group, none used), no cell without load;
- floorplan with the compact outline (starting utilization 0.597, placed
  0.670), SLVT share (1.9% of 76,045 cells), scan (48 chains, longest 382,
  every chain shifting), the four-state reset, latency (6 and 1 cycles), clock
  gating (0 misses);
- idle ratio (3.7%) and bank macro power (4.011 mW, at most 6.0);
- clock insertion, skew and slew at SS, TT and FF;
- the abstract (1,661 pins, 165.24 by 247.86 um), port timing against
  sign-off, both timing models and the stand-alone constraints.

Reruns of the other releases
----------------------------

Releases 1.3, 2.0 and 2.1 were built again at 4930013, each by its own target
with ``SIGNOFF_FLAGS=--release SIGNOFF_FULL_JOBS=5`` on a clean clone (review
row R9-5). The shared stage scripts now switch on the grade for the derivative,
and every own check that the releases share ran again with them.

.. list-table::
   :header-rows: 1

   * - Release
     - Command
     - Verdict
     - Final DEF
     - Time
   * - 1.3
     - ``make signoff``
     - SIGNOFF PASS wue_eco, 31 passed (frozen 7 of 7, record 23 of 23), every
       own check passing, ``make frozen`` as eco/start.sha256
     - df8723c1…, 1.3's
     - 76 min 37 s, beside 3.0's release run
   * - 2.0
     - ``make signoff-fast``
     - SIGNOFF PASS wue_fast, 30 passed (record 23 of 23), every own check
       passing
     - ab40885e…, 2.0's
     - 86 min 15 s
   * - 2.1
     - ``make signoff-fast-eco``
     - SIGNOFF PASS wue_fast_eco, 31 passed (frozen 18 of 18, record 23 of 23), every own check passing, ``make frozen-fast`` as eco/fast_start.sha256
     - fa7d5030…, 2.1's
     - 95 min 35 s, run again after the kernel stopped the first for memory

The excerpts are runs/signoff/make_signoff_4930013.txt,
runs/signoff/make_signoff_fast_4930013.txt and
runs/signoff/make_signoff_fast_eco_4930013.txt. The bad cases of 1.3 and 2.0,
which prove release 1.1's netlists against the release's synthesis, counted
826 differing points each; 1.3's counted 826 at 446ee69 too, and 823 in its
earliest runs. The first rerun of 2.1 was stopped
by the kernel for memory while two other sign-off runs and CI ran beside it,
and was run again alone beside 2.0's own checks.

Targets
-------

The figures of 3.0 are those of its release run, and 1.3's those of its rerun
at 446ee69 (run record Release 2.1), whose final DEF is 1.3's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 3.0
     - 1.3
   * - Sign-off
     - SIGNOFF PASS with ``--release``, signoff/pending empty
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Die area
     - 40,955 to 40,958 um2 (3.0), 46,199 to 46,201 um2 (1.3)
     - 40,956.4 um2
     - 46,200.4 um2
   * - Setup, ``func``, SS / TT / FF
     - at least 0
     - +51.2 / +219.2 / +284.5 ps
     - +51.0 / +217.6 / +276.2 ps
   * - Hold, ``func``, SS / TT / FF
     - at least 0
     - +23.3 / +15.1 / +8.2 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Setup, ``shift``, SS / TT / FF
     - at least 0
     - +6.304 / +6.534 / +6.657 ns
     - +6.312 / +6.534 / +6.658 ns
   * - Hold, ``shift``, SS / TT / FF
     - at least 0
     - +15.9 / +14.8 / +8.2 ps
     - +23.9 / +15.9 / +7.1 ps
   * - Port-register skew, SS
     - at most 47.05 ps
     - 10.4 ps
     - 26.7 ps
   * - SLVT share
     - at most 28%
     - 1.9% of 76,045 cells
     - 4.7% of 76,229 cells
   * - Idle ratio
     - at most 15% (specification), target 5%
     - 3.7%
     - 4.0%
   * - Scan chains
     - at most 400 flops
     - 48 chains, 66 to 382 flops, all shifting
     - 48 chains, 66 to 382 flops, all shifting
   * - Latency, lookup / staging read
     - 6 / 5 cycles
     - 6 / 1
     - 6 / 1
   * - Clock gating
     - no miss
     - 0 misses
     - 0 misses
   * - Clock slew at registers, TT (sign-off)
     - at most 60 ps
     - 32.1 ps
     - 33.2 ps
   * - Power at TT
     - at most 136 mW
     - 134.26 mW
     - 134.46 mW
   * - Macros' Liberty part
     - at most 37.2 mW
     - 35.17 mW
     - 35.16 mW
   * - Static drop, worst rail
     - at most 3%
     - 1.56%
     - 1.70%
   * - Router and sign-off DRC violations, LVS
     - none
     - 0 and 0, LVS passing
     - 0 and 0, LVS passing
   * - Strict proofs
     - synthesis against RTL, final against synthesis paired, bad case
     - EQUIVALENT, EQUIVALENT, bad case NOT-EQUIVALENT
     - EQUIVALENT, EQUIVALENT, bad case NOT-EQUIVALENT
   * - Views
     - own abstract of 165.24 by 247.86 um, pin order, SS and FF models
     - written, checked, equal to views/compact
     - 1.1's views
   * - Coverage, lines / branches; mutants, all / control
     - at least 90%; 85% / 70%
     - 99.57% / 97.14%; 27 of 30 / 20 of 20
     - 99.57% / 97.14%; 27 of 30 / 20 of 20

Floorplan
---------

The strips were derived from release 1.1's region densities at global
placement (doc/plan.rst, Compact derivative). Every region stays within its
expected density at global placement. The densities count cell area against
the region's area less the macros, halos included (``scripts/region_density.py``
on the global placement and finished DEFs).

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Width, 3.0 (1.1)
     - Cells at global placement, 3.0
     - Density at global placement, 3.0 (1.1)
     - Density finished, 3.0
   * - Ingress strip
     - bank rows
     - 7.56 um (10.53 um)
     - 395 of 1,276 um2
     - 0.31 (0.16)
     - 0.32
   * - Ingress strip
     - centre band
     - 7.56 um (10.53 um)
     - 337 of 565 um2
     - 0.60 (0.25)
     - 0.67
   * - Bank 0/2 channel
     - bank rows
     - 15.09 um (15.09 um)
     - 1,045 of 2,546 um2
     - 0.41 (0.38)
     - 0.45
   * - Bank 0/2 channel
     - centre band
     - 15.09 um (15.09 um)
     - 650 of 1,128 um2
     - 0.58 (0.57)
     - 0.64
   * - Bank gap
     - bank rows
     - 4.29 um (6.34 um)
     - 0 of 723 um2
     - 0.00 (0.05)
     - 0.00
   * - Bank gap
     - centre band
     - 4.29 um (6.34 um)
     - 175 of 320 um2
     - 0.54 (0.45)
     - 0.58
   * - Bank 1/3 channel
     - bank rows
     - 15.09 um (15.09 um)
     - 1,023 of 2,546 um2
     - 0.40 (0.39)
     - 0.44
   * - Bank 1/3 channel
     - centre band
     - 15.09 um (15.09 um)
     - 643 of 1,128 um2
     - 0.57 (0.54)
     - 0.63
   * - Staging gap
     - bank rows
     - 6.45 um (8.44 um)
     - 313 of 1,088 um2
     - 0.29 (0.37)
     - 0.30
   * - Staging gap
     - centre band
     - 6.45 um (8.44 um)
     - 184 of 482 um2
     - 0.38 (0.43)
     - 0.39
   * - Staging channel
     - bank rows
     - 15.08 um (15.08 um)
     - 1,246 of 2,545 um2
     - 0.49 (0.30)
     - 0.51
   * - Staging channel
     - centre band
     - 15.08 um (15.08 um)
     - 418 of 1,127 um2
     - 0.37 (0.36)
     - 0.41
   * - Egress strip
     - bank rows
     - 13.78 um (17.02 um)
     - 1,194 of 2,326 um2
     - 0.51 (0.36)
     - 0.53
   * - Egress strip
     - centre band
     - 13.78 um (17.02 um)
     - 495 of 1,030 um2
     - 0.48 (0.39)
     - 0.49
   * - Centre band under the banks' columns
     - centre band
     - 107.78 um (111.83 um)
     - 4,332 of 8,058 um2
     - 0.54 (0.50)
     - 0.59
   * - Core
     - all
     - 160.92 um (171.18 um)
     - 11,670 of 25,614 um2
     - 0.46 (0.38)
     - 0.49

The starting utilization is 0.597 of the 39,190.5 um2 core (9,822.0 um2 of
synthesized cells and 13,576.6 um2 of macros), against 0.528 in the standard
outline. The finished layout holds 12,687.8 um2 of cells with taps, spares,
tree and repairs, 0.670 of the core with the macros (floorplan check on the
final DEF); release 1.3's finished layout is at 0.593 of its larger core.

The global router's over-capacity edges after its repair, on a map of 10 um
squares (``scripts/congestion_map.py``), lie over the western staging column
and the gap before it, where only M6 crosses east and west (review row R9-9).
Release 1.1's lay in the same place. The detailed router ended with 0
violations in both.

::

    3.0: 41 edges over capacity, counted in squares of 10 um, north at the top, columns and rows by their lower edge in um
            0     30    60    90    120   150   
       180   . . . . . . . . . . . . 1 . . . .
       160   . . . . . . . . . . . 1 . . . . .
       150   . . . . . . . . . . . 1 2 . . . .
       140   . . . . . . . . . . .11 4 . . . .
       130   . . . . . . . . . . . 4 4 . . . .
       120   . . . . . . . . . . . 6 3 . . . .
       110   . . . . . . . . . . . . 2 . . . .
       100   . . . . . . . . . . . . 2 . . . .

    1.1: 39 edges over capacity, counted in squares of 10 um, north at the top, columns and rows by their lower edge in um
            0     30    60    90    120   150   
       180   . . . . . . . . . . . . 3 . . . . .
       170   . . . . . . . . . . . . 2 . . . . .
       160   . . . . . . . . . . . . 6 8 . . . .
       150   . . . . . . . . . . . . . 3 . . . .
       140   . . . . . . . . . . . . 5 1 . . . .
       130   . . . . . . . . . . . . 2 1 . . . .
       120   . . . . 1 . . 1 . . . . . 2 . . . .
       110   . . . . . . . . . . . . 1 2 . . . .
        90   . . . . . . . . . . . . 1 . . . . .

Rows without an edge are left out.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic cells
     - Spare cells
     - Taps
   * - Synthesis (3.0's RTL at 0.941 ns)
     - 63,090, 17,993 of them flip-flops, 9,822.0 um2
     - none
     - none
   * - Global placement
     - 68,115
     - 981 in 109 groups
     - 8,509
   * - Detailed placement
     - 68,720
     - 981
     - 8,509
   * - Finished
     - 75,064
     - 981
     - 8,509

Worst paths
-----------

The ten worst ``func`` setup endpoints at SS of each release, from sign-off's
endpoint tables, side by side (``scripts/worst_endpoints.py``). Every one
starts at the inbound read registers except two bank read paths and a tracker
path, as in 1.3.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (1.3 SS)
     - 3.0 SS (ps)
     - 1.3 SS (ps)
   * - ``u_ingress.stg_wr_word[439]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +86.7
     - +51.0
   * - ``u_ingress.stg_wr_word[400]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +64.9
     - +52.9
   * - ``u_ingress.stg_wr_word[435]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +75.8
     - +55.1
   * - ``u_ingress.l1_data_error$_DFF_P_``
     - ``u_ingress.in_rd[1]$_DFFE_PP_``
     - +51.2
     - +55.7
   * - ``u_ingress.stg_wr_word[402]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +103.6
     - +56.0
   * - ``u_ingress.stg_wr_word[404]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +76.0
     - +56.3
   * - ``u_ingress.stg_wr_word[406]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +95.9
     - +56.4
   * - ``u_ingress.stg_wr_word[396]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +102.0
     - +56.7
   * - ``u_ingress.stg_wr_word[119]$_DFF_P_``
     - ``u_ingress.in_rd[1]$_DFFE_PP_``
     - +89.0
     - +57.0
   * - ``u_ingress.stg_wr_word[410]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +65.2
     - +57.7
   * - ``u_ingress.stg_wr_word[370]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +53.5
     - +62.7
   * - ``u_ingress.stg_wr_word[345]$_DFF_P_``
     - ``u_ingress.in_rd[1]$_DFFE_PP_``
     - +54.0
     - +81.5
   * - ``u_ingress.stg_wr_word[324]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +55.8
     - +92.7
   * - ``u_ingress.stg_wr_word[480]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +55.8
     - +97.0
   * - ``u_ingress.stg_wr_word[479]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +56.0
     - +100.0
   * - ``u_ingress.stg_wr_word[294]$_DFF_P_``
     - ``u_ingress.in_rd[0]$_DFFE_PP_``
     - +53.4
     - +117.8
   * - ``u_lookup.g_bank[1].u_bank.l4_status[2][0]$_DFF_P_``
     - ``u_lookup.g_bank[1].u_bank.g_macro[1].u_sram.u_macro``
     - +51.8
     - +120.3
   * - ``u_tracker.ready_q[26]$_DFF_P_``
     - ``u_tracker.ack1_valid$_DFF_P_``
     - +55.9
     - +122.1
   * - ``u_lookup.g_bank[1].u_bank.l4_status[2][1]$_DFF_P_``
     - ``u_lookup.g_bank[1].u_bank.g_macro[1].u_sram.u_macro``
     - +55.8
     - +144.4

The ten worst hold endpoints at FF of each release in ``func``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (1.3 FF)
     - 3.0 FF (ps)
     - 1.3 FF (ps)
   * - ``u_tracker.g_entry[10].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[3].entry_home_tag[1]$_DFF_P_``
     - +16.6
     - +7.1
   * - ``u_tracker.g_entry[21].entry_home_tag[4]$_DFF_P_``
     - ``u_tracker.word_buffer[1][6]$_DFFE_PP_``
     - +22.1
     - +8.0
   * - ``u_ingress.g_in_entry[0].entry_data[505]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[505]$_DFF_P_``
     - +22.5
     - +8.0
   * - ``u_ingress.g_in_entry[0].entry_header[46]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_header[46]$_DFF_P_``
     - +14.7
     - +8.1
   * - ``u_ingress.g_in_entry[0].entry_check[5]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[41]$_DFF_P_``
     - +23.6
     - +8.2
   * - ``u_tracker.g_entry[10].entry_home_tag[4]$_DFF_P_``
     - ``u_tracker.g_entry[9].entry_home_tag[2]$_DFF_P_``
     - +17.1
     - +8.3
   * - ``u_ingress.g_in_entry[2].entry_header[41]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_header[41]$_DFF_P_``
     - +14.0
     - +8.4
   * - ``u_ingress.g_in_entry[0].entry_data[183]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[323]$_DFF_P_``
     - +23.2
     - +8.4
   * - ``u_ingress.g_in_entry[0].entry_data[475]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[460]$_DFF_P_``
     - +20.7
     - +8.4
   * - ``u_tracker.g_entry[57].entry_home_tag[7]$_DFF_P_``
     - ``u_tracker.g_entry[25].entry_home_tag[1]$_DFF_P_``
     - +23.8
     - +8.5
   * - ``u_ingress.g_in_entry[0].entry_data[144]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[144]$_DFF_P_``
     - +9.3
     - +8.7
   * - ``u_tracker.g_entry[17].entry_home_tag[3]$_DFF_P_``
     - ``u_tracker.g_entry[15].entry_home_tag[2]$_DFF_P_``
     - +9.1
     - +13.9
   * - ``u_ingress.g_in_entry[2].entry_check[26]$_DFF_P_``
     - ``u_ingress.g_in_entry[0].entry_check[27]$_DFF_P_``
     - +8.9
     - +15.3
   * - ``u_tracker.g_entry[46].entry_line[25]$_DFF_P_``
     - ``u_tracker.g_entry[47].entry_line[26]$_DFF_P_``
     - +9.6
     - +15.8
   * - ``u_ingress.g_in_entry[0].entry_data[133]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_check[29]$_DFF_P_``
     - +9.2
     - +17.5
   * - ``u_ingress.g_in_entry[0].entry_byte_en[29]$_DFF_P_``
     - ``u_ingress.g_in_entry[2].entry_byte_en[29]$_DFF_P_``
     - +8.4
     - +21.5
   * - ``u_lookup.g_bank[2].u_bank.l5_word[1][54]$_DFF_P_``
     - ``u_lookup.g_bank[2].u_bank.l4_word[1][51]$_DFF_P_``
     - +9.6
     - +22.3
   * - ``u_tracker.decided[4]$_DFF_P_``
     - ``u_tracker.decided[14]$_DFF_P_``
     - +8.2
     - +27.5
   * - ``u_tracker.g_entry[41].entry_line[33]$_DFF_P_``
     - ``u_tracker.g_entry[41].entry_line[34]$_DFF_P_``
     - +9.3
     - +29.5
   * - ``u_tracker.pred_valid[56]$_DFF_P_``
     - ``u_tracker.unit_reset$_DFF_P_``
     - +9.6
     - +52.6

and in ``shift``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint (1.3 FF)
     - 3.0 FF (ps)
     - 1.3 FF (ps)
   * - ``u_tracker.g_entry[10].entry_home_tag[6]$_DFF_P_``
     - ``u_tracker.g_entry[3].entry_home_tag[1]$_DFF_P_``
     - +16.6
     - +7.1
   * - ``u_tracker.g_entry[21].entry_home_tag[4]$_DFF_P_``
     - ``u_tracker.word_buffer[1][6]$_DFFE_PP_``
     - +22.1
     - +8.0
   * - ``u_ingress.g_in_entry[0].entry_data[505]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[505]$_DFF_P_``
     - +22.5
     - +8.0
   * - ``u_ingress.g_in_entry[0].entry_header[46]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_header[46]$_DFF_P_``
     - +14.7
     - +8.1
   * - ``u_ingress.g_in_entry[0].entry_check[5]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[41]$_DFF_P_``
     - +23.6
     - +8.2
   * - ``u_tracker.g_entry[10].entry_home_tag[4]$_DFF_P_``
     - ``u_tracker.g_entry[9].entry_home_tag[2]$_DFF_P_``
     - +17.1
     - +8.3
   * - ``u_ingress.g_in_entry[2].entry_header[41]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_header[41]$_DFF_P_``
     - +14.0
     - +8.4
   * - ``u_ingress.g_in_entry[0].entry_data[183]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[323]$_DFF_P_``
     - +23.2
     - +8.4
   * - ``u_ingress.g_in_entry[0].entry_data[475]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[460]$_DFF_P_``
     - +20.7
     - +8.4
   * - ``u_tracker.g_entry[57].entry_home_tag[7]$_DFF_P_``
     - ``u_tracker.g_entry[25].entry_home_tag[1]$_DFF_P_``
     - +23.8
     - +8.5
   * - ``u_ingress.g_in_entry[0].entry_data[144]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_data[144]$_DFF_P_``
     - +9.3
     - +8.7
   * - ``u_tracker.g_entry[17].entry_home_tag[3]$_DFF_P_``
     - ``u_tracker.g_entry[15].entry_home_tag[2]$_DFF_P_``
     - +9.1
     - +13.9
   * - ``u_ingress.g_in_entry[2].entry_check[26]$_DFF_P_``
     - ``u_ingress.g_in_entry[0].entry_check[27]$_DFF_P_``
     - +8.9
     - +15.3
   * - ``u_tracker.g_entry[46].entry_line[25]$_DFF_P_``
     - ``u_tracker.g_entry[47].entry_line[26]$_DFF_P_``
     - +9.6
     - +15.8
   * - ``u_ingress.g_in_entry[0].entry_data[133]$_DFF_P_``
     - ``u_ingress.g_in_entry[1].entry_check[29]$_DFF_P_``
     - +9.2
     - +17.5
   * - ``u_ingress.g_in_entry[0].entry_byte_en[29]$_DFF_P_``
     - ``u_ingress.g_in_entry[2].entry_byte_en[29]$_DFF_P_``
     - +8.4
     - +21.5
   * - ``u_lookup.g_bank[2].u_bank.l5_word[1][54]$_DFF_P_``
     - ``u_lookup.g_bank[2].u_bank.l4_word[1][51]$_DFF_P_``
     - +9.6
     - +22.3
   * - ``u_tracker.decided[4]$_DFF_P_``
     - ``u_tracker.decided[14]$_DFF_P_``
     - +8.2
     - +27.5
   * - ``u_tracker.g_entry[41].entry_line[33]$_DFF_P_``
     - ``u_tracker.g_entry[41].entry_line[34]$_DFF_P_``
     - +9.3
     - +29.5
   * - ``u_tracker.pred_valid[56]$_DFF_P_``
     - ``u_tracker.unit_reset$_DFF_P_``
     - +9.6
     - +52.6

Clock tree
----------

The tree is the standard grade's kind, built anew (doc/plan.rst, Compact
derivative, Clock tree). Figures from ``make check-clocks`` on the finished
layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion min / mean / max, 3.0 (ps)
     - Skew, 3.0 (1.3) (ps)
     - Worst sink slew, 3.0 (1.3) (ps)
   * - SS
     - ``clk``
     - 329.2 / 341.4 / 353.8 (1.3: 326.8 / 339.8 / 364.3)
     - 24.6 (37.4)
     - 44.3 (42.4)
   * - TT
     - ``clk``
     - 246.0 / 256.6 / 265.9 (1.3: 248.3 / 257.2 / 282.6)
     - 19.8 (34.3)
     - 33.3 (33.6)
   * - FF
     - ``clk``
     - 198.6 / 210.0 / 219.8 (1.3: 203.0 / 211.8 / 237.5)
     - 21.2 (34.5)
     - 28.9 (30.5)
   * - SS
     - ``ring_clk``
     - 111.4 / 114.7 / 116.1 (1.3: 110.7 / 115.7 / 117.9)
     - 4.7 (7.2)
     - 29.7 (29.9)

The plan expected 300 to 345 ps at SS; the longest branch is 9 ps over it,
and the port-register skew (10.4 ps) is far inside its limit.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Part (TT, sustained window)
     - 3.0
     - 1.3
   * - Standard cells
     - 21.08 mW
     - 21.30 mW
   * - of which the clock network
     - 6.53 mW
     - 6.38 mW
   * - Macros (Liberty part and the specification's 78 mW)
     - 113.17 mW
     - 113.16 mW
   * - Total
     - 134.26 mW
     - 134.46 mW
   * - Static drop, worst rail
     - 1.56% (10.9 mV)
     - 1.70% (11.9 mV)

The same power flows through 11% less core and the drop is lower, since the
straps are shorter between the M9 pins. The bank macros draw 4.011 mW from
their Liberty models (at most 6.0 mW), and the staging macros 31.16 mW.

Spare cells
-----------

109 groups of eight cells and a tie, 872 logic cells, 1.16% of the other
75,064 standard cells. The lattice is 10 by 15; 103 groups take its points in
an even share and the derivative's fill step adds 6 where a core point was
farther than 23 um from every group. Every point of the core outside the
macros' halos is within 17.3 um of a group's middle (the farthest at
(2.16, 92.16), in the ingress strip beside bank 0). No spare is used.

What was run and what was not
-----------------------------

Run: the release run above and the three reruns, each a whole ``make`` target
from a clean clone with every own check; the working runs C1 to C3
(runs/compact_3.0.rst); CI on a clean clone of 4930013 with an empty home
(``.ci/run``, exit 0, 20 min 7 s, beside the working build's own checks) and
of 4fe328c (exit 0, 26 min 43 s, beside two release runs), which
runs 3.0's lock, design, bench, mutant and coverage checks, its ``REVISION``
bench runs and bad case, and its flow through global placement with the
floorplan and spare checks, the floorplan check's bad cases, the early
sign-off run and the proof of the placed netlist.

Not run: no sign-off of 3.0 at another thread count, so the figures are those
of the pinned counts; no detailed routing of a floorplan with a wider gap
before the staging columns (review row R9-9), since the router cleared the
over-capacity edges in every run; no measurement of routing margin on M6 over
the western staging column beyond the global router's edges. The power and
drop figures rest on typical SRAM models and the specification's macro power,
so they are estimates.
