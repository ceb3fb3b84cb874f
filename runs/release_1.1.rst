Release 1.1
===========

Release 1.1 of ``wue`` is commit d904bcc, a clock power revision of release
1.0 (commit 59c7071) in the same frozen outline. The clock gates are nested
under a root gate that closes in idle, a lookup gate stands above the bank
gates, and each bank macro is clocked by a gate of its own that opens only in
the macro's access cycles (the Perthite-WUE specification, section Clock
gating and idle; review rows CG-1 to CG-6). ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of d904bcc rebuilt the layout
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off in both
modes at SS, TT and FF with the release bars, and ran every check of the
project's own, in 93 minutes on 8 cores, the first ten of them beside a CI
run on the same machine (runs/signoff/make_signoff_d904bcc.txt)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wue: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, the timing models' check among them (``make
check-models``: 3,132 figures of each model compared, none outside its port's
window), and ``make signoff`` ended with status 0. The final DEF has the same
checksum as the working build's (bf4b7d91...), on which runs/signoff.csv was
renewed with ``--record`` at f6797da (SIGNOFF PASS, goals 6 of 6), and the
views built in the run equal the committed ones.

The release run of the commit before, f6797da, gave the same verdict, the same
final DEF, the same views and the same figures, every own check passing, in
104 minutes beside the ``--record`` run (runs/signoff/make_signoff_f6797da.txt).
CI on f6797da failed, however: the equivalence of the placed netlist stopped
when its script took the scan outputs off a copy of the layout, because the
layout now keeps each port's net from repairs and the database refuses to
remove a port on a kept net. d904bcc clears that flag in the script's unsaved
copy and changes nothing else; CI passed on it in 10 minutes.

The first candidate for 1.1, commit cb3b9b1, is described at the end of this
record: its release run also gave SIGNOFF PASS, but the models' check failed
at two ports. d904bcc differs from it in these things, none in the RTL: the
layout keeps each port's buffer beside its pin, the models are written with a
gate's inputs on one net timed one at a time, the models' check gives its ring
clock allowance to every port timed against ``ring_clk``, and the hand-off
SPEF is the layout extracted as sign-off extracts it, and the equivalence
step's netlist script takes the scan outputs off a kept net.

The RTL change of 1.1 is commit 752c5b1, which names the 1.0 power reports as
its reason.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (59c7071)
     - 1.1 (d904bcc)
   * - Power, sustained window at TT
     - 146.0 mW
     - 134.1 mW (goal at most 136)
   * - Bank macros, Liberty part
     - 15.9 mW
     - 4.0 mW (target at most 6)
   * - Staging macros, Liberty part
     - 31.2 mW
     - 31.2 mW (31.15)
   * - Macros, with the specification's 78 mW
     - 125.1 mW
     - 113.2 mW
   * - Standard cells (clock network, registers, logic)
     - 20.9 mW (5.57, 9.13, 6.23)
     - 20.9 mW (6.37, 9.13, 5.42)
   * - Idle ratio, standard cells
     - 8.1% (1.651 of 20.337 mW)
     - 3.9% (0.827 of 20.956 mW)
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
     - 326.8 / 339.7 / 364.2 ps
   * - ``clk`` skew at SS / TT / FF
     - 25.9 / 24.0 / 25.0 ps
     - 37.4 / 34.5 / 34.6 ps
   * - Clock slew at registers, TT (limit 60)
     - 26.9 ps
     - 33.1 ps
   * - Port-register skew (limit 47.05)
     - 10.8 ps
     - 26.8 ps
   * - Setup ``func``, SS / TT / FF
     - +94.7 / +241.5 / +296.3 ps
     - +69.7 / +217.9 / +276.4 ps
   * - Hold ``func``, SS / TT / FF
     - +27.9 / +16.8 / +7.5 ps
     - +23.9 / +15.9 / +8.0 ps
   * - Setup ``shift``, SS / TT / FF
     - +6.45 / +6.62 / +6.71 ns
     - +6.31 / +6.53 / +6.66 ns
   * - Hold ``shift``, SS / TT / FF
     - +22.3 / +16.4 / +7.5 ps
     - +23.4 / +15.9 / +8.0 ps
   * - Cells after synthesis, placed
     - 63,011, 75,816
     - 63,037, 74,802
   * - Cell area, die area
     - 12,356 um2, 46,200.4 um2
     - 12,300 um2, 46,200.4 um2
   * - IR drop, ``VDD`` / ``VSS``
     - 1.50% / 1.71%
     - 1.49% / 1.70%
   * - Mutants caught
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Release run time
     - 65 min
     - 93 min (the views step now extracts the layout and resolves four
       constraint files, and the views' check times them)

The power figures are sign-off's power check, the idle figures ``make
idle-ratio``, the bank macro's clock share ``make check-gating``, and the
insertion delay and skew ``make check-clocks``. The worst setup path at SS is
the ingress read pointer into the staging write word, +69.7 ps, as in 1.0. The
worst hold at FF in both modes is +8.0 ps at a tracker entry's scan input.
The port-register skew rose from 19.5 ps on cb3b9b1 to 26.8 ps, at
``u_egress.out_dest_mask[0]``, within the 47.05 ps limit.

Findings from the reading of 3c05f96
------------------------------------

R3-1, hand-off constraints. ``make views`` now writes plain SDC for each mode at
SS and FF (views wue_ss.sdc, wue_ff.sdc, wue_shift_ss.sdc, wue_shift_ff.sdc),
with the port budgets resolved against the reference register that sign-off's
helper picks on sign-off's own extraction, which the views step repeats.
``make check-constraints`` reads each file in a plain OpenSTA session with the
hand-off netlist and sign-off's libraries and parasitics. In the release run
of d904bcc every endpoint's slack matched sign-off's within 0.0005 ps in all
four files (77,487 to 77,582 endpoints), and every input's slack matched the
project constraints' within 0.0007 ps in ``func`` and 0.0078 ps in ``shift``
(1 ps allowed).
It rejects a file that still sources the helper or calls ``at_mean_arrival``.

R3-2, hold at the macros. The ECO stage gives the macros' clock pins 2 ps more
hold uncertainty in its own session, so it holds their address and data pins
to 10 ps, 2 ps above the other ends (20 hold buffers on the layout of
cb3b9b1). Before, in release 1.0,
the worst hold of both modes at FF was +7.5 ps at bank macro ``wd_in[38]``.
After, the worst hold is +8.0 ps at a scan input, and no macro pin is among
the ten worst hold paths of either mode at FF (release run of d904bcc). The bank macros are now clocked
through their own gates, 28 to 37 ps after their bank's registers at FF (CG-4),
which this margin covers.

R3-3, model check windows. Each port of the timing models is now held to its
own window, between that port's sign-off and flow-extraction figures and 2 ps
wider (4.6 ps at the ports timed against ``ring_clk``, whose clock the check's
wrapper drives 2.6 ps late into the model's lumped pin). The bad case, a model 4.9 ps off at
``cpl_ready`` hold at SS, fails as required. On the layout of cb3b9b1 the
check found two ports outside their windows, both on the pessimistic side for a
top. The SS model asks 15.5 ps more hold at ``cpl_ready`` than the layout
gives (7.6 ps at FF): the capture path runs through an AO32 with two inputs on
one net, which the layout tool's timer took as switching together, 17 ps
faster than the single-pin arc that sign-off and OpenROAD take. Commit
f7cd0a0 writes the models with such inputs timed one at a time; on the same
layout the SS model then gives 207.9 ps and the FF model 138.9 ps, both inside
their windows, and only ``in_header[5]`` stayed outside: its SS setup figure
was -104.0 ps against -106.5 ps at the flow's extraction and -113.9 ps at
sign-off's, 0.45 ps beyond the window. Its cause was in the layout. Setup
repair had taken the port's buffer out for two ``INVx1`` 51 um inside the die,
so the pin drove 6.1 fF of bare wire (6.71 fF at the model's pin, against at
most 3.6 fF at any other input but ``scan_en``). Path reports of the two
sessions show where the figures part: the check's driving cell took 14.2 ps
into the model's lumped 6.71 fF where the layout's took 17.1 ps into the wire,
and the model's setup arc from the pin was 4.6 ps larger than the layout's
path from the pin to the register. One lumped capacitance cannot stand for a
wire of that length. Commit 3d9ad8d keeps each port's buffer beside its pin
through every later repair (1,587 port nets); the buffer now stands 19.5 um
from the pin and the pin's capacitance is 3.74 fF. On that layout the models'
check found one more port 0.1 ps outside, ``scan_out[47]`` clock to output,
2.1 ps (SS) and 2.4 ps (FF) over the flow's timing on both layouts: it is the
ring clock's scan output, timed against ``ring_clk``, which the wrapper drives
2.6 ps late, and the check gave that allowance only to ports named ``ring_*``.
Commit c0d8053 gives it to every port timed against ``ring_clk``. In the
release run of d904bcc every figure of both models lies inside its window.

First candidate, cb3b9b1
------------------------

The first candidate for 1.1 was commit cb3b9b1, on the same RTL. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it gave SIGNOFF PASS (30
passed; rebuilt 4 of 4, goals 6 of 6, record 23 of 23) in 85 minutes on 8
cores, with the final DEF of its working build (14023e42...)
(runs/signoff/make_signoff_cb3b9b1.txt). Every own check passed but the timing
models' check, which failed at two ports, both on the pessimistic side for a
top (R3-3 above)::

    check-models: cpl_ready hold at ss: layout 209.9 ps, flow's extraction 207.5 ps, model 225.4 ps,
      outside the window of 205.5 to 211.9 ps
    check-models: in_header[5] setup at ss: layout -113.9 ps, flow's extraction -106.5 ps, model -104.0 ps,
      outside the window of -115.9 to -104.5 ps
    check-models: cpl_ready hold at ff: layout 140.3 ps, flow's extraction 138.5 ps, model 147.9 ps,
      outside the window of 136.5 to 142.3 ps

Its figures were close to d904bcc's: setup ``func`` +67.3 / +208.5 / +277.1 ps
and hold +29.3 / +16.5 / +8.3 ps at SS / TT / FF, ``shift`` hold +17.6 /
+12.3 / +8.3 ps, 134.1 mW, idle ratio 3.9% (0.816 of 20.920 mW), ``clk``
insertion 326.9 to 358.0 ps and skew 31.1 ps at SS, clock slew 33.6 ps,
port-register skew 19.5 ps, 74,864 placed cells, SLVT 1.3%.

Open and listed
---------------

Nothing is open in sign-off, signoff/pending holds no row, and every own check
passed in the release run. Listed, none of them a failing check: the free part
of the clock tree still reaches 160 flip-flops on every side of the die
(CG-3); two mutants of the root gate's enable change power alone and are
caught only by the gating check (runs/mutants.rst); the macros have typical
views and estimated power, so power and IR drop are pessimistic estimates; the
models' clock to output arcs carry no derate; the timing models are written
from the flow's extraction, whose gaps to sign-off's reach 18.6 ps at a port
(``ring_in[1]`` setup at SS), so a top that wants sign-off's figures at the
ports times the netlist with the hand-off SPEF; four branches and one mutant
are out of reach of the testbench; sign-off's RTL check rests 1,697 of 57,322
compare points on random cycles.
