Releases 1.4, 2.2 and 3.1
=========================

Releases 1.4, 2.2 and 3.1 mend two faults of the RTL that releases 1.3, 2.0,
2.1 and 3.0 share, each in the form of the release before it in its line.

- The sharer cache took ``line[36:12]`` alone as its tag, so the four lines
  that differ only in ``line[1:0]`` shared one entry. The specification's
  testbench compares all 37 bits, and its ownership run failed on the RTL of
  1.3 (``signoff run --only bench``: flit of line 1fff014050 to socket 5,
  which is no destination, cycle 499). eco/sharer_line_bits.patch carries
  ``line[1:0]`` with the tag from L2 to L5 (eight new registers a bank),
  compares it with way bits 37:36 and writes it there when a ``SHARE``
  allocates a way.
- The register block cleared its acknowledge at a core reset whatever the
  ring node's request, so a reset in the cycle after the access left a
  one-cycle acknowledge that the ring domain caught at some phases of
  ``ring_clk`` and missed at others. tests/ring_reset sweeps a core reset
  across every core cycle of a write's handshake at 40 ring phases: on rtl/
  reset cycle 0 answers E0 (done) at 29 phases and F0 (error) at 11.
  eco/ring_acknowledge.patch sets the acknowledge only out of reset and clears
  it only when the request falls; every reset cycle then gives one answer at
  all 40 phases, and a ring reset alone swept the same way leaves the
  handshake whole.

Both patches follow eco/reads_past_end.patch in the standard grade's change
list, so every RTL that main builds takes them. While they were missing, the
ownership run's bench, gate-level and mutant rows stood in signoff/pending
(commit 2820a95); they went with the mend (ed645c0).

.. list-table::
   :header-rows: 1

   * - Release
     - Form
     - RTL
     - Build
   * - 1.4
     - Functional ECO on 1.1's routed layout, as 1.3
     - rtl/ with the three patches of eco/
     - ``make signoff``, signoff/wue_eco.toml
   * - 2.2
     - New layout at 0.833 ns in the standard grade's outline and pins, as
       2.0
     - 1.4's with eco/revision.patch and ``REVISION`` 0x0202
       (eco/fast_revision.txt)
     - ``make signoff-fast``, signoff/wue_fast.toml
   * - 3.1
     - New layout in the compact outline and pins, as 3.0
     - 2.2's with ``REVISION`` 0x0301 (eco/compact_revision.txt)
     - ``make signoff-compact``, signoff/wue_compact.toml

Release 2.1 was a metal-only ECO on 2.0. That form cannot carry the cache
mend: a change of the metal layers can add no register, and the spare groups
hold none. The fast grade is therefore laid out anew, as 2.0 was. The
metal-only ECO's files stay in the tree outside the build and CI, and build
2.1 at commit 4930013.

Working runs
------------

W1. The fast grade and the compact derivative from synthesis to GDS with the
mended RTL (commit ed645c0, 8 threads, about 7 minutes each side by side). The
flow's own timing at the end: the fast grade +36.0 ps of setup at SS and
+10.1 ps of hold at FF, the worst setup path a bank 2 macro read into
``l4_word[2][2]``; the compact derivative +44.8 and +8.5 ps. The abstracts and
pin orders came out byte-equal to the committed ones, and the timing models
were committed as make views wrote them (e007522).

W2. The first ``--record`` runs of both, started side by side while a partial
sign-off of the ECO ran beside them, were both killed by the kernel for want of
memory about six minutes in (exit 137). They were run again one after the
other, with at most two sign-off runs at a time from then on.

W3. In the fast grade's own checks, its bad proof case (release 1.1's
synthesis against the fast grade's) ended inconclusive (exit 2) instead of
NOT-EQUIVALENT: the mended RTL has 32 tag registers that 1.1's synthesis
lacks, so the proof could not pair them. The bad case became the fast grade's
synthesis against the standard grade's RTL, which has no ``REVISION``:
NOT-EQUIVALENT at 3 points, read data bits 1 and 9 and the error bit (commit
1f135a1).

W4. The functional ECO with the longer change list. The patch script paired
every register of the reference with a start register by name, so the 32 new
tag registers stopped it. A register with no start register now becomes a
scan flop of its sibling's master on the sibling's clock leaf net and scan
enable, stitched behind it and placed on its site (abb0422); all 32 went behind
16 siblings on 8 chains, the longest chain now 394, each at most 2.27 um from
its sibling. The same run found that the staging macros' read data pins were
compared as inputs by net name, and the names had moved with the new
synthesis; they are outputs of the simulation now. The first layout met setup
at sign-off by +41.6 ps at SS, under the ECO's 45 ps goal, on the copied grant
cone of the inbound and ownership heads (``u_ingress.granted_uncorrectable[0]``):
the copies took the reference's drives, which were sized without wires. A
copied cell that drives three pins or more now takes the next drive of its
function (89 of 1,257 copies, 0962bdb), and a partial sign-off then gave
+51.5 ps at SS and +6.97 ps of hold at FF. The frozen check failed on the
clock tree's 32 new sinks alone, and the new registers became except entries
beside the removed cells (10fb3fd).

W5. The ECO's bad proof case (1.1's start netlist against the reference) ended
inconclusive on the same 32 registers. The release job on the RTL without the
ring acknowledge mend against the final netlist also ended inconclusive, with
no relation found between the registers. The bad case is now the final netlist
against a synthesis of that RTL, with registers paired: NOT-EQUIVALENT at
``u_regs.access_ack`` alone (10fb3fd).

W6. The first ``--record`` run of release 1.4 (working build of 10fb3fd)
failed on sign-off's parasitics check at every corner: 108 of 79,368 loaded
nets had no or partial parasitics, the first five of them the scan nets from
the siblings' outputs to the new registers, and power, drop and the goals
failed behind it. The SPEF's own networks were whole; the names were not. The
stage had created the new registers under their plain reference names, while
the database holds every other register with its brackets escaped, so the DEF
and the parasitics named the 32 registers differently from the netlist. The
patch now gives them the escaped name (c2d77c2), the layout, the proofs and the
models are otherwise unchanged (the models came out byte-equal), and the next
``--record`` run passed the parasitics check at every corner and the frozen
check with 7 of 7 items. The partial figures that the failed run wrote into
runs/signoff.csv were taken back before the record run.

Release runs
------------

Each release run was ``make TARGET SIGNOFF_FLAGS=--release
SIGNOFF_FULL_JOBS=5`` on a clean clone of the release commit, with build/ a
link to an empty cache folder and the default thread counts of the flow (8 for
synthesis, placement, the tree and routing). Releases 2.2 and 3.1 were run
from e3575ed, one after the other beside the record run of 1.4; release 1.4
from 526ccb2 beside the run of 3.1. Commit 526ccb2 differs from e3575ed in
scripts/eco_patch.py (the standard grade's ECO), the tools notes and 1.4's
record rows alone, so it builds 2.2 and 3.1 as e3575ed does.

.. list-table::
   :header-rows: 1

   * - Release
     - Command and commit
     - Verdict
     - Time
     - Final DEF
   * - 2.2
     - ``make signoff-fast``, e3575ed
     - SIGNOFF PASS wue_fast, 30 passed (record 23 of 23), every own check
       passing
     - 67 min 28 s
     - a5019c60…
   * - 3.1
     - ``make signoff-compact``, e3575ed
     - SIGNOFF PASS wue_compact, 30 passed (record 23 of 23), every own check passing
     - 58 min 12 s
     - 6ff57494…
   * - 1.4
     - ``make signoff``, 526ccb2
     - SIGNOFF PASS wue_eco, 31 passed (frozen 7 of 7, record 23 of 23), make frozen matching eco/start.sha256, every own check passing
     - 60 min 31 s
     - 8b9d2ec0…

The excerpts are runs/signoff/make_signoff_fast_e3575ed.txt,
make_signoff_compact_e3575ed.txt and make_signoff_526ccb2.txt
(scripts/signoff_excerpt.sh). Every final DEF is the working build's to the
byte, and each report gives the working build's figures, all equal but the
simulation's run time. CI (``.ci/run`` on a clean clone of 526ccb2 with an
empty HOME, beside the run of 1.4) passed in 16 min 12 s.

Targets against the releases before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - 1.4 (1.3)
     - 2.2 (2.0)
     - 3.1 (3.0)
   * - Setup, ``func``, SS / TT / FF, ps
     - +51.5 / +217.4 / +274.8 (+51.0 / +217.6 / +276.2)
     - +40.3 / +176.1 / +233.5 (+55.1 / +193.9 / +252.2)
     - +49.9 / +223.4 / +286.5 (+51.2 / +219.2 / +284.5)
   * - Hold, ``func``, SS / TT / FF, ps
     - +23.9 / +15.9 / +7.0 (+23.9 / +15.9 / +7.1)
     - +25.9 / +19.2 / +9.8 (+27.1 / +16.7 / +9.4)
     - +28.0 / +18.3 / +9.9 (+23.3 / +15.1 / +8.2)
   * - Hold, ``shift``, SS / TT / FF, ps
     - +22.9 / +15.9 / +7.0 (+23.9 / +15.9 / +7.1)
     - +25.9 / +14.6 / +9.1 (+27.1 / +15.5 / +9.3)
     - +23.7 / +14.8 / +9.9 (+15.9 / +14.8 / +8.2)
   * - Setup, ``shift``, SS, ns
     - +6.313 (+6.312)
     - +6.354 (+6.381)
     - +6.309 (+6.304)
   * - Port-register skew, ps
     - 26.7 (26.7)
     - 10.2 (13.3)
     - 11.6 (10.4)
   * - Clock slew at registers, TT, ps
     - 33.2 (33.2)
     - 49.1 (49.8)
     - 31.8 (32.1)
   * - ``clk`` insertion at SS, ps
     - 1.1's tree
     - 228.4 to 291.2 (245.6 to 315.2)
     - 330.2 to 352.6 (329.2 to 353.8)
   * - Power at TT, mW
     - 134.56 (134.46)
     - 152.19 (152.45)
     - 133.73 (134.26)
   * - Macros' Liberty part, mW
     - 35.16 (35.16)
     - 39.45 (39.47)
     - 35.15 (35.17)
   * - Drop, worst rail
     - 1.70% (1.70%)
     - 1.92% (1.92%)
     - 1.56% (1.56%)
   * - Idle ratio
     - 4.1% (4.0%)
     - 4.4% (4.5%)
     - 4.0% (3.7%)
   * - SLVT share
     - 6.1% of 76,834 (4.7% of 76,229)
     - 7.1% of 77,137 (5.6% of 76,215)
     - 1.5% of 76,517 (1.9% of 76,045)
   * - Spare cells
     - none (the ECO form)
     - 104 groups, 1.09%, farthest core point 29.8 um (103 groups)
     - 109 groups, 1.15%, 17.2 um (109 groups, 1.16%, 17.3 um)
   * - Scan
     - 48 chains, longest 394
     - 48 chains, longest 383 (382)
     - 48 chains, longest 383 (382)
   * - Cells added, removed (ECO)
     - 3,162 and 1,130, 7,767 nets rerouted (1,991 and 564)
     - 
     - 
   * - Coverage, lines / branches; mutants all / control
     - 99.57% / 97.13%; 27 of 30 / 20 of 20, in each release, with the
       survivors of runs/mutants.rst
     - as 1.4
     - as 1.4

The fast grade's setup at SS is 14.8 ps below 2.0's. Its worst path is a bank
macro's read into the corrected word register, from bank 2's macro 1 to
``u_lookup.g_bank[2].u_bank.l4_word[2][2]`` (713.7 ps through 15 cells, 239.8
ps of it the macro's read), a path that the mend does not change; why the new
placement gives it less room than 2.0's was not traced. The compare's paths
from the new bits keep at least 139.8 ps in the flow's timing of the working
build (review, the cache and acknowledge mends). 2.2 meets every limit and
goal. The worst hold paths at FF are scan links (bank 2's ``l4_set[3]`` to
``l6_set[3]`` in 2.2, an inbound entry's check bit to the next entry in 3.1).

Proofs and own checks
---------------------

- 1.4: the synthesis against the RTL and the final netlist against the
  synthesis with registers paired, EQUIVALENT; the bad case, NOT-EQUIVALENT at
  ``u_regs.access_ack`` alone.
- 2.2: the same two proofs, EQUIVALENT; the bad case (its synthesis against
  1.4's RTL), NOT-EQUIVALENT at 3 points, read data bits 1 and 9 and the error
  bit.
- 3.1: the same two proofs, EQUIVALENT; the bad case (its synthesis against
  2.2's RTL), NOT-EQUIVALENT at 3 points, read data bits 0, 1 and 8.
- ``make check-ring-reset`` at each grade's clock: 1,520 core resets and 1,520
  ring resets at 0.941 ns, 1,720 and 1,720 at 0.833 ns, one answer in each
  cycle at all 40 phases.
- Every other own check passed in each run (floorplan, scan and its shift,
  reset from unknown, latency, gating, idle ratio, macro power, clocks,
  spares, loadless cells, abstract, port timing, both models, stand-alone
  constraints, the ``REVISION`` bench runs and their bad cases).

Not run, or not checked
-----------------------

- The earlier releases were not built again at these commits: 1.3, 2.0, 2.1
  and 3.0 are built at 4930013, and their RTL lacks the mends, so they fail
  the specification's testbench at any later commit.
- Sign-off's DRC deck read 98 of 486 windows (85 of 425 in the compact
  outline); 1.4's run left 48,562 markers in 13 rules that stock blocks break
  too, one rule more than the new layouts show. The router's own check found
  no violation.
- No release was signed off at another thread count.
