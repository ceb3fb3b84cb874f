Release 1.1
===========

Release 1.1 of ``wue`` is commit cb3b9b1, a clock power revision of release
1.0 (commit 59c7071) in the same frozen outline. The clock gates are nested
under a root gate that closes in idle, a lookup gate stands above the bank
gates, and each bank macro is clocked by a gate of its own that opens only in
the macro's access cycles (the Perthite-WUE specification, section Clock
gating and idle; review rows CG-1 to CG-6). ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of cb3b9b1 rebuilt the layout
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off in both
modes at SS, TT and FF with the release bars, and ran every check of the
project's own, in 85 minutes on 8 cores (runs/signoff/make_signoff_cb3b9b1.txt)::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed but one, the timing models' check (``make
check-models``), which failed at two ports (below, R3-3)::

    check-models: cpl_ready hold at ss: layout 209.9 ps, flow's extraction 207.5 ps, model 225.4 ps,
      outside the window of 205.5 to 211.9 ps
    check-models: in_header[5] setup at ss: layout -113.9 ps, flow's extraction -106.5 ps, model -104.0 ps,
      outside the window of -115.9 to -104.5 ps
    check-models: cpl_ready hold at ff: layout 140.3 ps, flow's extraction 138.5 ps, model 147.9 ps,
      outside the window of 136.5 to 142.3 ps

The final DEF has the same checksum as the working build's (14023e42...), and
the views built in the run equal the committed ones, so the flow repeats
exactly at its pinned thread counts.

The figures below are those of that run. The working build of the same
commit, on which runs/signoff.csv was recorded with ``--record`` (SIGNOFF PASS,
29 passed, goals 6 of 6), gave the same figures.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (59c7071)
     - 1.1 (cb3b9b1)
   * - Power, sustained window at TT
     - 146.0 mW
     - 134.1 mW (goal at most 136)
   * - Bank macros, Liberty part
     - 15.9 mW
     - 4.0 mW (target at most 6)
   * - Staging macros, Liberty part
     - 31.2 mW
     - 31.2 mW
   * - Macros, with the specification's 78 mW
     - 125.1 mW
     - 113.2 mW
   * - Standard cells (clock network, registers, logic)
     - 20.9 mW (5.57, 9.13, 6.23)
     - 20.9 mW (6.37, 9.11, 5.41)
   * - Idle ratio, standard cells
     - 8.1% (1.651 of 20.337 mW)
     - 3.9% (0.816 of 20.920 mW)
   * - Clock network in the idle window
     - 1.371 mW
     - 0.571 mW
   * - Bank macro clock running, sustained window
     - 64.2% of the cycles
     - 12.8%
   * - Clock gates
     - 143, side by side on the free clock
     - 153, one to four levels deep
   * - ``clk`` insertion delay at SS, min / mean / max
     - 265.5 / 278.5 / 291.4 ps
     - 326.9 / 340.0 / 358.0 ps
   * - ``clk`` skew at SS / TT / FF
     - 25.9 / 24.0 / 25.0 ps
     - 31.1 / 28.2 / 29.1 ps
   * - Clock slew at registers, TT (limit 60)
     - 26.9 ps
     - 33.6 ps
   * - Port-register skew (limit 47.05)
     - 10.8 ps
     - 19.5 ps
   * - Setup ``func``, SS / TT / FF
     - +94.7 / +241.5 / +296.3 ps
     - +67.3 / +208.5 / +277.1 ps
   * - Hold ``func``, SS / TT / FF
     - +27.9 / +16.8 / +7.5 ps
     - +29.3 / +16.5 / +8.3 ps
   * - Setup ``shift``, SS / TT / FF
     - +6.45 / +6.62 / +6.71 ns
     - +6.27 / +6.51 / +6.64 ns
   * - Hold ``shift``, SS / TT / FF
     - +22.3 / +16.4 / +7.5 ps
     - +17.6 / +12.3 / +8.3 ps
   * - Cells after synthesis, placed
     - 63,011, 75,816
     - 63,037, 74,864
   * - Cell area, die area
     - 12,356 um2, 46,200.4 um2
     - 12,295 um2, 46,200.4 um2
   * - IR drop, ``VDD`` / ``VSS``
     - 1.50% / 1.71%
     - 1.49% / 1.70%
   * - Mutants caught
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Release run time
     - 65 min
     - 86 min (the views step now extracts the layout and resolves four
       constraint files, and the views' check times them)

The power figures are sign-off's power check, the idle figures ``make
idle-ratio``, the bank macro's clock share ``make check-gating``, and the
insertion delay and skew ``make check-clocks``. The worst setup path at SS is
a bank macro's read into L4, +67.3 ps, where 1.0's was the ingress read
pointer into the staging write word. The worst hold at FF in both modes is
+8.3 ps at a tracker entry's scan input.

Findings from the reading of 3c05f96
------------------------------------

R3-1, hand-off constraints. ``make views`` now writes plain SDC for each mode at
SS and FF (views wue_ss.sdc, wue_ff.sdc, wue_shift_ss.sdc, wue_shift_ff.sdc),
with the port budgets resolved against the reference register that sign-off's
helper picks on sign-off's own extraction, which the views step repeats.
``make check-constraints`` reads each file in a plain OpenSTA session with the
hand-off netlist and sign-off's libraries and parasitics. On the 1.1 layout every
endpoint's slack matched sign-off's within 0.0005 ps in all four files (77,474
to 77,582 endpoints), and every input's slack matched the project
constraints' within 0.0010 ps in ``func`` and 0.0098 ps in ``shift`` (1 ps
allowed).
It rejects a file that still sources the helper or calls ``at_mean_arrival``.

R3-2, hold at the macros. The ECO stage gives the macros' clock pins 2 ps more
hold uncertainty in its own session, so it holds their address and data pins
to 10 ps, 2 ps above the other ends (20 hold buffers). Before, in release 1.0,
the worst hold of both modes at FF was +7.5 ps at bank macro ``wd_in[38]``.
After, the worst hold is +8.3 ps at a scan input, and no macro pin is among
the ten worst hold paths of either mode at FF. The bank macros are now clocked
through their own gates, 28 to 37 ps after their bank's registers at FF (CG-4),
which this margin covers.

R3-3, model check windows. Each port of the timing models is now held to its
own window, between that port's sign-off and flow-extraction figures and 2 ps
wider (4.6 ps at the ring ports, whose clock the check's wrapper drives 2.6 ps
late into the model's lumped pin). The bad case, a model 4.9 ps off at
``cpl_ready`` hold at SS, fails as required. On the 1.1 layout the
check found two ports outside their windows, both on the pessimistic side for a
top. The SS model asks 15.5 ps more hold at ``cpl_ready`` than the layout
gives (7.6 ps at FF): the capture path runs through an AO32 with two inputs on
one net, which the layout tool's timer took as switching together, 17 ps
faster than the single-pin arc that sign-off and OpenROAD take. Commit
f7cd0a0, after the release, writes the models with such inputs timed one at a
time; on the same layout the SS model then gives 207.9 ps and the FF model
138.9 ps, both inside their windows, and only ``in_header[5]`` stays outside.
Its SS setup figure is -104.0 ps against -106.5 ps at the flow's extraction
and -113.9 ps at sign-off's, 0.45 ps beyond the window, and its cause was not
traced. It stays open and listed.

Open and listed
---------------

Nothing is open in sign-off, and signoff/pending holds no row. The model check
fails at ``in_header[5]`` as above (and, in the release's own models, at
``cpl_ready``). Listed, none of them a failing check: the free part of the
clock tree still reaches 160 flip-flops on every side of the die (CG-3); two
mutants of the root gate's enable change power alone and are caught only by
the gating check (runs/mutants.rst); the macros have typical views and
estimated power, so power and IR drop are pessimistic estimates; the models'
clock to output arcs carry no derate; the hand-off SPEF is the flow's
extraction, whose mean ``clk`` arrival at SS is 3.8 ps earlier than sign-off's;
four branches and one mutant are out of reach of the testbench; sign-off's RTL
check rests 1,687 of 57,322 compare points on random cycles.
